// Configuration port testbench

`timescale 1ns/1ps

module config_port_tb;
  import nephrite_pkg::*;

  localparam int LANES = 4;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL     = 16'h0008;
  localparam logic [15:0] ADDR_ENTRY       = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_ENABLE  = 16'h0014;
  localparam logic [15:0] ADDR_UCODE_ADDR  = 16'h0100;
  localparam logic [15:0] ADDR_UCODE_DATA0 = 16'h0104;
  localparam logic [15:0] ADDR_UCODE_DATA1 = 16'h0108;
  localparam logic [15:0] ADDR_UCODE_DATA2 = 16'h010C;
  localparam logic [15:0] ADDR_UCODE_DATA3 = 16'h0110;

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam int STORE_WORDS = 1 << UCODE_ADDR_W;

  // Make both clocks in one process, cfg_clk rising with every second clk edge
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  // Drive the inputs
  logic                    cfg_rst_n = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    scan_en = 1'b0;
  logic                    engine_busy = 1'b0;
  logic                    job_starting = 1'b0;
  logic                    job_done = 1'b0;
  logic                    job_done_error = 1'b0;

  logic [15:0]             master_awaddr = '0;
  logic                    master_awvalid = 1'b0;
  logic [31:0]             master_wdata = '0;
  logic [3:0]              master_wstrb = '0;
  logic                    master_wvalid = 1'b0;
  logic                    master_bready = 1'b0;
  logic [15:0]             master_araddr = '0;
  logic                    master_arvalid = 1'b0;
  logic                    master_rready = 1'b0;

  // Connect the outputs
  logic                    s_axi_awvalid;
  logic                    s_axi_awready;
  logic                    s_axi_wvalid;
  logic                    s_axi_wready;
  logic [1:0]              s_axi_bresp;
  logic                    s_axi_bvalid;
  logic                    s_axi_arvalid;
  logic                    s_axi_arready;
  logic [31:0]             s_axi_rdata;
  logic [1:0]              s_axi_rresp;
  logic                    s_axi_rvalid;
  logic                    irq;
  logic                    image_valid;
  logic [UCODE_ADDR_W-1:0] entry;
  logic                    ucode_write_en;
  logic [UCODE_ADDR_W-1:0] ucode_write_addr;
  logic [UCODE_W-1:0]      ucode_write_data;

  // Drop the master's valids as soon as its reset is asserted
  assign s_axi_awvalid = master_awvalid && cfg_rst_n;
  assign s_axi_wvalid  = master_wvalid && cfg_rst_n;
  assign s_axi_arvalid = master_arvalid && cfg_rst_n;

  config_port #(
    .LANES (LANES)
  ) dut (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .s_axi_awaddr     (master_awaddr),
    .s_axi_awprot     (3'b000),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (master_wdata),
    .s_axi_wstrb      (master_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (master_bready),
    .s_axi_araddr     (master_araddr),
    .s_axi_arprot     (3'b000),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (master_rready),
    .irq              (irq),
    .engine_busy      (engine_busy),
    .job_starting     (job_starting),
    .image_valid      (image_valid),
    .entry            (entry),
    .ucode_write_en   (ucode_write_en),
    .ucode_write_addr (ucode_write_addr),
    .ucode_write_data (ucode_write_data),
    .job_done         (job_done),
    .job_done_error   (job_done_error)
  );

  // Track the bench state
  int           errors = 0;
  int           passed = 0;
  int           failed = 0;
  int           clk_cycle = 0;
  int           bready_percent = 70;
  int           rready_percent = 70;
  logic [127:0] store[STORE_WORDS];
  int           store_writes = 0;
  int           done_events = 0;
  bit           check_outputs = 1'b0;

  // Model the registers
  bit           model_image_valid;
  logic [9:0]   model_entry;
  logic [1:0]   model_irq_status;
  logic [1:0]   model_irq_enable;
  logic [9:0]   model_ucode_addr;
  logic [127:0] model_staging;
  logic [127:0] model_store[STORE_WORDS];
  int           model_store_writes = 0;

  // Step to just past a clock edge. Verilator lets a process that wakes on an edge drive flops on that edge,
  // so every drive is made a little later and lands on the following edge.
  task automatic tick_clk();
    @(posedge clk);
    #0.1;
  endtask

  task automatic tick_cfg();
    @(posedge cfg_clk);
    #0.1;
  endtask

  // Move to the first half of a cfg_clk cycle, where the master drives and then samples at the falling edge
  realtime last_cfg_rise = 0.0;

  always @(posedge cfg_clk) begin
    last_cfg_rise = $realtime;
  end

  task automatic align_cfg();
    if ($realtime - last_cfg_rise < 0.05 || $realtime - last_cfg_rise > 0.9) begin
      tick_cfg();
    end
  endtask

  task automatic fail(input string message);
    errors++;
    $display("  error at clk cycle %0d: %s", clk_cycle, message);
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Record the reset levels and job done pulses of each clk edge
  localparam int RING = 1024;
  bit rst_ring[RING];
  bit cfg_ring[RING];
  int last_sent_cycle = 0;

  always @(posedge clk) begin
    clk_cycle++;
    rst_ring[clk_cycle % RING] = rst_n;
    cfg_ring[clk_cycle % RING] = cfg_rst_n;
    if (job_done) begin
      last_sent_cycle = clk_cycle;
    end
  end

  // Stand in for the microcode store
  always @(posedge clk) begin
    if (check_outputs && $isunknown(ucode_write_en)) begin
      fail("store write enable unknown");
    end
    if (ucode_write_en && $isunknown({ucode_write_addr, ucode_write_data})) begin
      fail("store write with unknown address or data");
    end
    if (scan_en && ucode_write_en) begin
      fail("store write enable high while scan_en is high");
    end
    if (ucode_write_en) begin
      store[ucode_write_addr] <= ucode_write_data;
      store_writes++;
      if (image_valid && check_outputs) begin
        fail("store written while image_valid is high");
      end
    end
  end

  // Record the conditions on the clk edge where a word write arrives
  int request_arrivals = 0;
  bit request_performable;

  always @(posedge clk) begin
    if (dut.request_arrived) begin
      request_arrivals++;
      request_performable = rst_n && cfg_rst_n && !scan_en && !engine_busy && !job_starting;
    end
  end

  // Count the job done events and IRQ_STATUS clears on the cfg side
  int cfg_cycle = 0;
  int last_arrival_cycle = 0;
  int last_clear_cycle = 0;
  bit decision_rst_n;
  bit decision_busy;

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (dut.u_done_receiver.arrived) begin
      done_events++;
      last_arrival_cycle = cfg_cycle;
    end
    if (dut.write_ok && dut.hit_irq_status) begin
      last_clear_cycle = cfg_cycle;
    end
    if (dut.write_go) begin
      decision_rst_n = rst_n;
      decision_busy  = engine_busy;
    end
  end

  // Check the AXI protocol
  bit         prev_cfg_rst_n = 1'b1;
  bit         prev_bvalid = 1'b0;
  bit         prev_bready = 1'b0;
  logic [1:0] prev_bresp;
  bit         prev_rvalid = 1'b0;
  bit         prev_rready = 1'b0;
  logic [1:0] prev_rresp;
  logic [31:0] prev_rdata;
  int         aw_count = 0;
  int         w_count = 0;
  int         w_total = 0;
  int         b_count = 0;
  int         ar_count = 0;
  int         r_count = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (!prev_cfg_rst_n && check_outputs) begin
        if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid) begin
          fail("AXI ready or valid high while cfg_rst_n is low");
        end
        if (irq) begin
          fail("irq high while cfg_rst_n is low");
        end
      end
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      prev_bvalid = 1'b0;
      prev_rvalid = 1'b0;
    end else begin
      if (check_outputs && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                                       s_axi_rvalid, s_axi_rresp, s_axi_rdata, irq, image_valid, entry})) begin
        fail("cfg_clk output unknown");
      end
      if (check_outputs && prev_bvalid && !prev_bready && (!s_axi_bvalid || s_axi_bresp !== prev_bresp)) begin
        fail("write response changed before it was taken");
      end
      if (check_outputs && prev_rvalid && !prev_rready && (!s_axi_rvalid || s_axi_rresp !== prev_rresp || s_axi_rdata !== prev_rdata)) begin
        fail("read response changed before it was taken");
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_count++;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_count++;
        w_total++;
      end
      if (s_axi_bvalid && master_bready) begin
        b_count++;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_count++;
      end
      if (s_axi_rvalid && master_rready) begin
        r_count++;
      end
      if (check_outputs && (b_count > aw_count || b_count > w_count || aw_count > b_count + 1 || w_count > b_count + 1)) begin
        fail("write channels out of step: more than one write open or a response without a write");
      end
      if (check_outputs && (r_count > ar_count || ar_count > r_count + 1)) begin
        fail("read channels out of step");
      end
      prev_bvalid = s_axi_bvalid;
      prev_bready = master_bready;
      prev_bresp  = s_axi_bresp;
      prev_rvalid = s_axi_rvalid;
      prev_rready = master_rready;
      prev_rresp  = s_axi_rresp;
      prev_rdata  = s_axi_rdata;
    end
    prev_cfg_rst_n = cfg_rst_n;
  end

  // Act as the AXI master. Order 0 sends address and data together, 1 the address first and 2 the data first.
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, output logic [1:0] resp, output bit completed);
    bit         aw_done = 1'b0;
    bit         w_done = 1'b0;
    bit         in_reset;
    bit         aw_take;
    bit         w_take;
    bit         b_take;
    logic [1:0] taken_resp;
    int aw_wait;
    int w_wait;
    int waited = 0;
    aw_wait   = (order == 2) ? $urandom_range(3, 1) : 0;
    w_wait    = (order == 1) ? $urandom_range(3, 1) : 0;
    completed = 1'b0;
    resp      = 2'bxx;
    align_cfg();
    forever begin
      master_awaddr  <= addr;
      master_awvalid <= !aw_done && (aw_wait == 0);
      master_wdata   <= data;
      master_wstrb   <= strb;
      master_wvalid  <= !w_done && (w_wait == 0);
      master_bready  <= aw_done && w_done && ($urandom_range(99) < bready_percent);

      // Sample between edges, where every cfg_clk signal is settled
      @(negedge cfg_clk);
      in_reset   = !cfg_rst_n;
      aw_take    = s_axi_awvalid && s_axi_awready;
      w_take     = s_axi_wvalid && s_axi_wready;
      b_take     = s_axi_bvalid && master_bready;
      taken_resp = s_axi_bresp;
      tick_cfg();
      if (in_reset) begin
        master_awvalid <= 1'b0;
        master_wvalid  <= 1'b0;
        master_bready  <= 1'b0;
        return;
      end
      if (aw_take) begin
        aw_done = 1'b1;
      end
      if (w_take) begin
        w_done = 1'b1;
      end
      if (b_take) begin
        resp      = taken_resp;
        completed = 1'b1;
        master_awvalid <= 1'b0;
        master_wvalid  <= 1'b0;
        master_bready  <= 1'b0;
        return;
      end
      if (aw_wait > 0) begin
        aw_wait--;
      end
      if (w_wait > 0) begin
        w_wait--;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("write to %h got no response", addr));
        master_awvalid <= 1'b0;
        master_wvalid  <= 1'b0;
        master_bready  <= 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit completed);
    bit          ar_done = 1'b0;
    bit          in_reset;
    bit          ar_take;
    bit          r_take;
    logic [31:0] taken_data;
    logic [1:0]  taken_resp;
    int          waited = 0;
    completed = 1'b0;
    data      = 'x;
    resp      = 2'bxx;
    align_cfg();
    forever begin
      master_araddr  <= addr;
      master_arvalid <= !ar_done;
      master_rready  <= ar_done && ($urandom_range(99) < rready_percent);
      @(negedge cfg_clk);
      in_reset   = !cfg_rst_n;
      ar_take    = s_axi_arvalid && s_axi_arready;
      r_take     = s_axi_rvalid && master_rready;
      taken_data = s_axi_rdata;
      taken_resp = s_axi_rresp;
      tick_cfg();
      if (in_reset) begin
        master_arvalid <= 1'b0;
        master_rready  <= 1'b0;
        return;
      end
      if (ar_take) begin
        ar_done = 1'b1;
      end
      if (r_take) begin
        data      = taken_data;
        resp      = taken_resp;
        completed = 1'b1;
        master_arvalid <= 1'b0;
        master_rready  <= 1'b0;
        return;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("read of %h got no response", addr));
        master_arvalid <= 1'b0;
        master_rready  <= 1'b0;
        return;
      end
    end
  endtask

  // Model a write under steady conditions, with rst_n and BUSY as the port saw them at its decision
  function automatic bit guarded_address(input logic [15:0] addr);
    return addr == ADDR_CONTROL || addr == ADDR_ENTRY || addr == ADDR_UCODE_ADDR || addr == ADDR_UCODE_DATA0
        || addr == ADDR_UCODE_DATA1 || addr == ADDR_UCODE_DATA2 || addr == ADDR_UCODE_DATA3;
  endfunction

  function automatic bit writable_address(input logic [15:0] addr);
    return guarded_address(addr) || addr == ADDR_IRQ_STATUS || addr == ADDR_IRQ_ENABLE;
  endfunction

  task automatic model_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             output logic [1:0] resp);
    resp = OKAY;
    if (strb != 4'hF || !writable_address(addr) || (guarded_address(addr) && (decision_busy || !decision_rst_n))) begin
      resp = SLVERR;
    end else if (addr == ADDR_UCODE_DATA3 && scan_en) begin
      resp = SLVERR;
    end
    if (resp == OKAY) begin
      case (addr)
        ADDR_CONTROL: begin
          if (data[0]) begin
            model_image_valid = 1'b1;
          end
        end
        ADDR_ENTRY: begin
          model_entry = data[9:0];
        end
        ADDR_IRQ_STATUS: begin
          model_irq_status = model_irq_status & ~data[1:0];
        end
        ADDR_IRQ_ENABLE: begin
          model_irq_enable = data[1:0];
        end
        ADDR_UCODE_ADDR: begin
          model_ucode_addr  = data[9:0];
          model_image_valid = 1'b0;
        end
        ADDR_UCODE_DATA0: begin
          model_staging[31:0] = data;
          model_image_valid   = 1'b0;
        end
        ADDR_UCODE_DATA1: begin
          model_staging[63:32] = data;
          model_image_valid    = 1'b0;
        end
        ADDR_UCODE_DATA2: begin
          model_staging[95:64] = data;
          model_image_valid    = 1'b0;
        end
        default: begin
          model_staging[127:96]         = data;
          model_store[model_ucode_addr] = model_staging;
          model_store_writes++;
          model_ucode_addr++;
          model_image_valid = 1'b0;
        end
      endcase
    end
  endtask

  task automatic model_cfg_reset();
    model_image_valid = 1'b0;
    model_entry       = '0;
    model_irq_status  = '0;
    model_irq_enable  = '0;
    model_ucode_addr  = '0;
    model_staging     = '0;
  endtask

  // Access and check
  task automatic write_checked(input logic [15:0] addr, input logic [31:0] data,
                               input logic [3:0] strb = 4'hF);
    logic [1:0] expected;
    logic [1:0] resp;
    bit         completed;
    axi_write(addr, data, strb, $urandom_range(2), resp, completed);
    model_write(addr, data, strb, expected);
    if (!completed) begin
      fail($sformatf("write to %h did not complete", addr));
    end else if (resp !== expected) begin
      fail($sformatf("write to %h with strobe %h answered %b, expected %b", addr, strb, resp, expected));
    end
  endtask

  task automatic read_checked(input logic [15:0] addr, input logic [31:0] expected_data,
                              input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          completed;
    axi_read(addr, data, resp, completed);
    if (!completed) begin
      fail($sformatf("read of %h did not complete", addr));
    end else if (resp !== expected_resp || data !== expected_data) begin
      fail($sformatf("read of %h gave %h/%b, expected %h/%b", addr, data, resp, expected_data, expected_resp));
    end
  endtask

  task automatic check_registers(input string where);
    int mark;
    mark = errors;
    read_checked(ADDR_ID, {24'h4E5045, 4'(LANES), 4'h1}, OKAY);
    read_checked(ADDR_STATUS, {29'b0, !rst_n, engine_busy, model_image_valid}, OKAY);
    read_checked(ADDR_CONTROL, '0, OKAY);
    read_checked(ADDR_ENTRY, {22'b0, model_entry}, OKAY);
    read_checked(ADDR_IRQ_STATUS, {30'b0, model_irq_status}, OKAY);
    read_checked(ADDR_IRQ_ENABLE, {30'b0, model_irq_enable}, OKAY);
    read_checked(ADDR_UCODE_ADDR, {22'b0, model_ucode_addr}, OKAY);
    read_checked(ADDR_UCODE_DATA0, model_staging[31:0], OKAY);
    read_checked(ADDR_UCODE_DATA1, model_staging[63:32], OKAY);
    read_checked(ADDR_UCODE_DATA2, model_staging[95:64], OKAY);
    read_checked(ADDR_UCODE_DATA3, model_staging[127:96], OKAY);
    if (image_valid !== model_image_valid) begin
      fail($sformatf("image_valid output is %b, expected %b", image_valid, model_image_valid));
    end
    if (entry !== model_entry) begin
      fail($sformatf("entry output is %h, expected %h", entry, model_entry));
    end
    if (irq !== |(model_irq_status & model_irq_enable)) begin
      fail($sformatf("irq is %b with status %b and enable %b", irq, model_irq_status, model_irq_enable));
    end
    if (store_writes != model_store_writes) begin
      fail($sformatf("%0d store writes, expected %0d", store_writes, model_store_writes));
    end
    for (int a = 0; a < STORE_WORDS; a++) begin
      if (store[a] !== model_store[a]) begin
        fail($sformatf("store word %0d is %h, expected %h", a, store[a], model_store[a]));
        break;
      end
    end
    if (errors != mark) begin
      $display("  (register check %s)", where);
    end
  endtask

  // Make clk side events
  task automatic clk_edges(input int count);
    repeat (count) tick_clk();
  endtask

  task automatic align_phase(input bit on_cfg_edge);
    tick_clk();
    while (cfg_clk !== on_cfg_edge) begin
      tick_clk();
    end
  endtask

  task automatic pulse_done(input bit error);
    job_done       <= 1'b1;
    job_done_error <= error;
    tick_clk();
    job_done       <= 1'b0;
    job_done_error <= 1'b0;
  endtask

  task automatic core_reset(input int length);
    rst_n <= 1'b0;
    repeat (length) tick_clk();
    rst_n <= 1'b1;
  endtask

  task automatic config_reset(input int length);
    cfg_rst_n <= 1'b0;
    repeat (length) tick_cfg();
    cfg_rst_n <= 1'b1;
  endtask

  // Load words and commit them
  task automatic load_words(input logic [9:0] start, input int count);
    logic [127:0] word;
    write_checked(ADDR_UCODE_ADDR, 32'(start));
    for (int i = 0; i < count; i++) begin
      word = random_word();
      write_checked(ADDR_UCODE_DATA0, word[31:0]);
      write_checked(ADDR_UCODE_DATA1, word[63:32]);
      write_checked(ADDR_UCODE_DATA2, word[95:64]);
      write_checked(ADDR_UCODE_DATA3, word[127:96]);
    end
    write_checked(ADDR_CONTROL, 32'h1);
  endtask

  task automatic finish_test(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_before);
    end
  endtask

  // Race a word write with a reset or a clk side event, offset clk edges after its data was taken
  typedef enum {
    DISTURB_CORE_RESET,
    DISTURB_CONFIG_RESET,
    DISTURB_BOTH_RESETS,
    DISTURB_JOB_START,
    DISTURB_BUSY,
    DISTURB_SCAN
  } disturb_t;

  task automatic raced_word_write(input disturb_t kind, input int offset, output int outcome);
    logic [127:0] word;
    logic [9:0]   addr;
    logic [1:0]   resp;
    bit           completed;
    int           writes_before;
    int           w_before;
    int           arrivals;
    bit           image_before;
    logic [31:0]  data3_before;

    // Prepare a staged word and a committed image
    word = random_word();
    addr = 10'($urandom());
    write_checked(ADDR_UCODE_ADDR, 32'(addr));
    write_checked(ADDR_UCODE_DATA0, word[31:0]);
    write_checked(ADDR_UCODE_DATA1, word[63:32]);
    write_checked(ADDR_UCODE_DATA2, word[95:64]);
    write_checked(ADDR_CONTROL, 32'h1);
    writes_before = store_writes;
    arrivals      = request_arrivals;
    w_before      = w_total;
    image_before  = model_image_valid;
    data3_before  = model_staging[127:96];

    // Send the write and the disturbance together
    fork
      axi_write(ADDR_UCODE_DATA3, word[127:96], 4'hF, 0, resp, completed);
      begin
        @(negedge clk);
        while (w_total == w_before) begin
          @(negedge clk);
        end
        clk_edges(offset);
        case (kind)
          DISTURB_CORE_RESET: begin
            core_reset(4);
          end
          DISTURB_CONFIG_RESET: begin
            tick_cfg();
            config_reset(2);
          end
          DISTURB_BOTH_RESETS: begin
            tick_cfg();
            fork
              core_reset(4);
              config_reset(2);
            join
          end
          DISTURB_JOB_START: begin
            job_starting <= 1'b1;
            tick_clk();
            job_starting <= 1'b0;
            engine_busy  <= 1'b1;
            clk_edges(6);
            engine_busy  <= 1'b0;
          end
          DISTURB_BUSY: begin
            engine_busy <= 1'b1;
            clk_edges(6);
            engine_busy <= 1'b0;
          end
          default: begin
            scan_en <= 1'b1;
            clk_edges(6);
            scan_en <= 1'b0;
          end
        endcase
      end
    join
    clk_edges(8);

    // Judge the answer against the conditions on arrival
    if (request_arrivals > arrivals + 1) begin
      fail("one word write arrived more than once");
    end
    if (completed && request_arrivals == arrivals + 1 && kind != DISTURB_SCAN
        && resp !== (request_performable ? OKAY : SLVERR)) begin
      fail($sformatf("word write answered %b although the core %s perform it", resp,
                     request_performable ? "could" : "could not"));
    end

    // Judge the outcome against the store
    if (!completed) begin
      if (kind != DISTURB_CONFIG_RESET && kind != DISTURB_BOTH_RESETS) begin
        fail("word write got no response without a cfg_rst_n");
      end
      if (store_writes > writes_before + 1) begin
        fail("more than one store write for one word");
      end
      if (store_writes == writes_before + 1) begin
        model_store[addr] = {word[127:96], word[95:0]};
        model_store_writes++;
      end
      model_cfg_reset();
      outcome = 2 + (store_writes - writes_before);
    end else if (resp == OKAY) begin
      if (store_writes != writes_before + 1 || store[addr] !== word) begin
        fail("word write answered OKAY but the store was not written once with the word");
      end
      model_staging[127:96] = word[127:96];
      model_store[addr]     = word;
      model_store_writes++;
      model_ucode_addr  = addr + 10'd1;
      model_image_valid = 1'b0;
      if (kind == DISTURB_CONFIG_RESET || kind == DISTURB_BOTH_RESETS) begin
        model_cfg_reset();
      end
      outcome = 1;
    end else begin
      if (store_writes != writes_before) begin
        fail("word write answered SLVERR but the store was written");
      end
      if (model_staging[127:96] !== data3_before || model_image_valid !== image_before) begin
        fail("model changed by a refused write");
      end
      if (kind == DISTURB_CONFIG_RESET || kind == DISTURB_BOTH_RESETS) begin
        model_cfg_reset();
      end
      outcome = 0;
    end
    check_registers($sformatf("after raced word write, disturbance %0d offset %0d", kind, offset));
  endtask

  // Race a register write with rst_n, offset clk edges after its data was taken
  task automatic raced_register_write(input int offset, output bit accepted);
    logic [31:0] value;
    logic [1:0]  resp;
    bit          completed;
    int          w_before;
    value    = $urandom();
    w_before = w_total;
    fork
      axi_write(ADDR_ENTRY, value, 4'hF, 0, resp, completed);
      begin
        @(negedge clk);
        while (w_total == w_before) begin
          @(negedge clk);
        end
        clk_edges(offset);
        core_reset(4);
      end
    join
    clk_edges(8);
    accepted = completed && resp == OKAY;
    if (!completed) begin
      fail("ENTRY write got no response");
    end else if (resp !== (decision_rst_n ? OKAY : SLVERR)) begin
      fail($sformatf("ENTRY write answered %b with rst_n %b at its decision", resp, decision_rst_n));
    end
    if (accepted) begin
      model_entry = value[9:0];
    end
    check_registers($sformatf("after an ENTRY write raced by rst_n, offset %0d", offset));
  endtask

  // Race a job done event with a reset, offset clk edges from the start of the reset
  task automatic raced_done(input bit config_side, input bit core_side, input int offset, input bit phase,
                            input bit error);
    int events_before;
    int sent;
    int delivered;
    bit send_high;
    bit levels_high;

    events_before = done_events;
    align_phase(phase);
    fork
      begin
        if (offset < 0) begin
          clk_edges(-offset);
        end
        if (config_side) begin
          if (cfg_clk !== 1'b1) begin
            tick_cfg();
          end
          config_reset(2);
        end
        if (core_side) begin
          core_reset(4);
        end
      end
      begin
        if (offset > 0) begin
          clk_edges(offset);
        end
        pulse_done(error);
      end
    join
    clk_edges(8);

    // Expect the pulse sampled at sent to be sent one edge later and to reach the cfg side on one of the two
    // edges after that. The clk side sees cfg_rst_n as the last cfg_clk edge took it, so the edge before counts.
    sent        = last_sent_cycle;
    send_high   = rst_ring[sent % RING] && cfg_ring[sent % RING];
    levels_high = send_high;
    for (int k = -1; k <= 3; k++) begin
      levels_high = levels_high && rst_ring[(sent + k) % RING] && cfg_ring[(sent + k) % RING];
    end
    delivered = done_events - events_before;
    if (delivered > 1) begin
      fail("job done event acted on more than once");
    end
    if (!send_high && delivered != 0) begin
      fail("job done event sent while a reset was low was delivered");
    end
    if (levels_high && delivered != 1) begin
      fail("job done event lost with both resets high");
    end

    // Keep an event that came after a cfg_rst_n, and expect one before it to be cleared
    if (config_side) begin
      model_cfg_reset();
      if (delivered == 0 && dut.irq_status_q != 2'b00) begin
        fail("IRQ_STATUS set without an event");
      end
      if (delivered == 1 && dut.irq_status_q != 2'b00 && dut.irq_status_q != {error, 1'b1}) begin
        fail("IRQ_STATUS does not match the event");
      end
      model_irq_status = dut.irq_status_q;
    end else if (delivered == 1) begin
      model_irq_status = model_irq_status | {error, 1'b1};
    end
  endtask

  // Run the tests
  initial begin
    int          mark;
    logic [1:0]  resp;
    logic [31:0] data;
    bit          completed;
    int          outcome;
    int          outcomes[4];
    int          events_before;
    int          start_order;

    $display("config port bench");
    for (int a = 0; a < STORE_WORDS; a++) begin
      model_store[a] = 'x;
      store[a]       = 'x;
    end

    // Reset at the minimum lengths from the random start state, together or one after the other
    mark = errors;
    if (!$value$plusargs("start_order=%d", start_order)) begin
      start_order = 0;
    end
    $display("  start order %0d", start_order);
    case (start_order)
      1: begin
        rst_n = 1'b1;
        repeat (2) tick_cfg();
        cfg_rst_n = 1'b1;
        rst_n     = 1'b0;
        repeat (4) tick_clk();
        rst_n = 1'b1;
      end
      2: begin
        cfg_rst_n = 1'b1;
        repeat (4) tick_clk();
        rst_n = 1'b1;
        align_phase(1'b1);
        cfg_rst_n = 1'b0;
        repeat (2) tick_cfg();
        cfg_rst_n = 1'b1;
      end
      default: begin
        fork
          begin
            repeat (4) tick_clk();
            rst_n = 1'b1;
          end
          begin
            repeat (2) tick_cfg();
            cfg_rst_n = 1'b1;
          end
        join
      end
    endcase
    check_outputs = 1'b1;
    store_writes  = 0;
    events_before = done_events;
    model_cfg_reset();
    clk_edges(20);
    if (store_writes != 0) begin
      fail("store written after the resets");
    end
    if (done_events != events_before) begin
      fail("job done event after the resets");
    end
    for (int a = 0; a < STORE_WORDS; a++) begin
      model_store[a] = store[a];
    end
    check_registers("after the first reset");
    finish_test("resets at minimum length from a random state", mark);

    // Access every register in every channel order
    mark = errors;
    for (int i = 0; i < 12; i++) begin
      write_checked(ADDR_ENTRY, $urandom());
      write_checked(ADDR_IRQ_ENABLE, $urandom());
      write_checked(ADDR_UCODE_ADDR, $urandom());
      write_checked(ADDR_UCODE_DATA0, $urandom());
      write_checked(ADDR_UCODE_DATA1, $urandom());
      write_checked(ADDR_UCODE_DATA2, $urandom());
      write_checked(ADDR_CONTROL, 32'($urandom_range(1)));
      write_checked(ADDR_CONTROL, 32'h1);
      bready_percent = 20 + 10 * (i % 8);
      rready_percent = 90 - 10 * (i % 8);
      check_registers("register access");
    end
    bready_percent = 70;
    rready_percent = 70;
    finish_test("register writes and reads, AW and W in any order", mark);

    // Load microcode
    mark = errors;
    load_words(10'd1000, 30);
    check_registers("after a wrapping load");
    load_words(10'd0, 40);
    check_registers("after a load");
    finish_test("microcode load, UCODE_ADDR increments and wraps", mark);

    // Read and write together
    mark = errors;
    for (int i = 0; i < 10; i++) begin
      fork
        write_checked(ADDR_ENTRY, $urandom());
        read_checked(ADDR_ID, {24'h4E5045, 4'(LANES), 4'h1}, OKAY);
      join
    end
    check_registers("after concurrent access");
    finish_test("read and write channels served together", mark);

    // Write with partial strobes
    mark = errors;
    foreach (outcomes[i]) begin
      outcomes[i] = 0;
    end
    for (int i = 0; i < 15; i++) begin
      write_checked(ADDR_CONTROL, 32'h1, 4'(i));
      write_checked(ADDR_ENTRY, $urandom(), 4'(i));
      write_checked(ADDR_IRQ_STATUS, 32'h3, 4'(i));
      write_checked(ADDR_IRQ_ENABLE, $urandom(), 4'(i));
      write_checked(ADDR_UCODE_ADDR, $urandom(), 4'(i));
      write_checked(ADDR_UCODE_DATA0, $urandom(), 4'(i));
      write_checked(ADDR_UCODE_DATA3, $urandom(), 4'(i));
    end
    check_registers("after partial strobes");
    finish_test("partial strobes refused with no effect", mark);

    // Access unmapped addresses
    mark = errors;
    for (int i = 0; i < 10; i++) begin
      logic [15:0] addr;
      case (i)
        0: addr = 16'h0002;
        1: addr = 16'h0006;
        2: addr = 16'h0018;
        3: addr = 16'h00FC;
        4: addr = 16'h0101;
        5: addr = 16'h0114;
        6: addr = 16'h0200;
        7: addr = 16'h1104;
        8: addr = 16'h8000;
        default: addr = 16'hFFFC;
      endcase
      write_checked(addr, $urandom());
      read_checked(addr, '0, SLVERR);
    end
    write_checked(ADDR_ID, $urandom());
    write_checked(ADDR_STATUS, $urandom());
    check_registers("after unmapped accesses");
    finish_test("unmapped addresses answer SLVERR and read 0", mark);

    // Write while busy and while rst_n is low
    mark = errors;
    load_words(10'd200, 2);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) begin
        engine_busy <= 1'b1;
      end else begin
        rst_n <= 1'b0;
      end
      clk_edges(4);
      write_checked(ADDR_CONTROL, 32'h1);
      write_checked(ADDR_ENTRY, $urandom());
      write_checked(ADDR_UCODE_ADDR, $urandom());
      write_checked(ADDR_UCODE_DATA0, $urandom());
      write_checked(ADDR_UCODE_DATA1, $urandom());
      write_checked(ADDR_UCODE_DATA2, $urandom());
      write_checked(ADDR_UCODE_DATA3, $urandom());
      write_checked(ADDR_IRQ_ENABLE, 32'h3);
      write_checked(ADDR_IRQ_STATUS, 32'h3);
      check_registers(pass == 0 ? "while busy" : "while rst_n is low");
      engine_busy <= 1'b0;
      rst_n       <= 1'b1;
      clk_edges(4);
    end
    check_registers("after the refusals");
    finish_test("writes refused while busy and while rst_n is low", mark);

    // Refuse word writes that the core cannot perform
    mark = errors;
    scan_en <= 1'b1;
    clk_edges(2);
    write_checked(ADDR_UCODE_DATA3, $urandom());
    scan_en <= 1'b0;
    clk_edges(2);
    foreach (outcomes[i]) begin
      outcomes[i] = 0;
    end
    for (int offset = 0; offset < 10; offset++) begin
      raced_word_write(DISTURB_JOB_START, offset, outcome);
      outcomes[outcome]++;
      raced_word_write(DISTURB_BUSY, offset, outcome);
      outcomes[outcome]++;
    end
    $display("  job start and busy races: %0d refused, %0d written", outcomes[0], outcomes[1]);
    if (outcomes[0] == 0 || outcomes[1] == 0) begin
      fail("job start and busy races did not reach both outcomes");
    end
    finish_test("word write refused on a job start, busy or scan_en", mark);

    // Raise interrupts
    mark = errors;
    write_checked(ADDR_IRQ_STATUS, 32'h3);
    write_checked(ADDR_IRQ_ENABLE, 32'h0);
    for (int i = 0; i < 8; i++) begin
      align_phase(1'(i % 2));
      pulse_done(1'(i / 4));
      clk_edges(6);
      model_irq_status = model_irq_status | {1'(i / 4), 1'b1};
      check_registers("after a job done event");
      write_checked(ADDR_IRQ_ENABLE, 32'(i % 4));
      check_registers("after an enable");
      if (i % 3 == 2) begin
        write_checked(ADDR_IRQ_STATUS, 32'(i % 4));
        check_registers("after a clear");
      end
    end
    finish_test("job done events set IRQ_STATUS and irq in both cfg_clk phases", mark);

    // Meet a clear with a new event
    mark = errors;
    write_checked(ADDR_IRQ_ENABLE, 32'h3);
    outcome = 0;
    bready_percent = 100;
    for (int offset = 0; offset < 14; offset++) begin
      pulse_done(1'b1);
      clk_edges(6);
      model_irq_status = 2'b11;
      fork
        axi_write(ADDR_IRQ_STATUS, 32'h3, 4'hF, 0, resp, completed);
        begin
          clk_edges(offset);
          pulse_done(1'b0);
        end
      join
      clk_edges(6);
      if (last_arrival_cycle == last_clear_cycle) begin
        outcome++;
      end
      model_irq_status = {1'b0, last_arrival_cycle >= last_clear_cycle};
      check_registers($sformatf("after a clear and an event, offset %0d", offset));
    end
    bready_percent = 70;
    if (outcome == 0) begin
      fail("no event met the clear in the same cycle");
    end
    finish_test("IRQ_STATUS clear meeting a new event", mark);

    // Reset after odd and even counts of transfers
    mark = errors;
    for (int count = 1; count <= 4; count++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int phase = 0; phase < 2; phase++) begin
          int writes_before;
          load_words(10'($urandom()), count);
          for (int j = 0; j < count; j++) begin
            pulse_done(1'b0);
            clk_edges(3);
          end
          clk_edges(6);
          model_irq_status = model_irq_status | 2'b01;
          check_registers("before a reset");
          writes_before = store_writes;
          events_before = done_events;
          align_phase(1'(phase));
          case (kind)
            0: begin
              core_reset(4);
            end
            1: begin
              if (cfg_clk !== 1'b1) begin
                tick_cfg();
              end
              config_reset(2);
              model_cfg_reset();
            end
            default: begin
              if (cfg_clk !== 1'b1) begin
                tick_cfg();
              end
              fork
                core_reset(4);
                config_reset(2);
              join
              model_cfg_reset();
            end
          endcase

          // Access both sides in the first cycle after the reset ends. The cfg_clk side leaves its reset on the
          // first edge that samples cfg_rst_n high, one clk edge after the release.
          fork
            load_words(10'($urandom()), 1);
            begin
              if (kind != 0) begin
                tick_clk();
              end
              pulse_done(1'b1);
            end
          join
          clk_edges(20);
          if (store_writes != writes_before + 1) begin
            fail($sformatf("%0d store writes after a reset and one word, %0d transfers before",
                           store_writes - writes_before, count));
          end
          if (done_events != events_before + 1) begin
            fail($sformatf("%0d job done events after a reset and one pulse, %0d transfers before",
                           done_events - events_before, count));
          end
          model_irq_status = model_irq_status | 2'b11;
          check_registers($sformatf("after reset %0d, %0d transfers, phase %0d and a first access", kind, count,
                                    phase));
          write_checked(ADDR_IRQ_STATUS, 32'h3);
        end
      end
    end
    finish_test("each reset alone and both, after odd and even transfer counts, in both phases", mark);

    // Reset in mid-transfer of a word write
    mark = errors;
    foreach (outcomes[i]) begin
      outcomes[i] = 0;
    end
    for (int offset = 0; offset < 10; offset++) begin
      raced_word_write(DISTURB_CORE_RESET, offset, outcome);
      outcomes[outcome]++;
      write_checked(ADDR_UCODE_DATA3, $urandom());
      raced_word_write(DISTURB_CONFIG_RESET, offset, outcome);
      outcomes[outcome]++;
      write_checked(ADDR_UCODE_DATA3, $urandom());
      raced_word_write(DISTURB_BOTH_RESETS, offset, outcome);
      outcomes[outcome]++;
      write_checked(ADDR_UCODE_DATA3, $urandom());
      check_registers("after a first access following a raced reset");
    end
    $display("  reset races: %0d refused, %0d written, %0d dropped, %0d dropped after the write",
             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0) begin
      fail("reset races did not reach every outcome");
    end
    finish_test("each reset in mid-transfer of a word write", mark);

    // Race register writes with rst_n
    mark = errors;
    foreach (outcomes[i]) begin
      outcomes[i] = 0;
    end
    for (int offset = 0; offset < 8; offset++) begin
      bit accepted;
      raced_register_write(offset, accepted);
      outcomes[accepted]++;
    end
    $display("  register write races: %0d refused, %0d accepted", outcomes[0], outcomes[1]);
    if (outcomes[0] == 0 || outcomes[1] == 0) begin
      fail("register write races did not reach both outcomes");
    end
    finish_test("rst_n meeting a register write", mark);

    // Race job done events with resets
    mark = errors;
    write_checked(ADDR_IRQ_ENABLE, 32'h3);
    for (int offset = -6; offset <= 6; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        raced_done(1'b1, 1'b0, offset, 1'(phase), 1'b1);
        check_registers($sformatf("after cfg_rst_n raced a done event, offset %0d", offset));
        raced_done(1'b0, 1'b1, offset, 1'(phase), 1'b0);
        check_registers($sformatf("after rst_n raced a done event, offset %0d", offset));
        write_checked(ADDR_IRQ_STATUS, 32'h3);
        write_checked(ADDR_IRQ_ENABLE, 32'h3);
      end
    end
    finish_test("each reset racing a job done event in both phases", mark);

    // Raise scan_en over a word write
    mark = errors;
    for (int offset = 0; offset < 10; offset++) begin
      raced_word_write(DISTURB_SCAN, offset, outcome);
    end
    finish_test("scan_en holds the store write enable low", mark);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #5000000;
    $display("FAIL watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
