// Nephrite-PE top-level testbench

`timescale 1ns / 1ps

module nephrite_pe_tb;

  import nephrite_pe_tb_pkg::*;

  typedef struct packed {
    logic [4607:0] data;
    logic is_one;
    logic error;
    logic [31:0] latency;
  } result_t;

  typedef struct packed {
    logic [4607:0] data;
    logic is_one;
    logic error;
  } expected_t;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_OPERANDS = 1;
  localparam int PHASE_RUN = 2;

  // Bench programs
  localparam int PROBE_ENTRY = 0;
  localparam int ECHO_ENTRY = 8;
  localparam int MIX_ENTRY = 16;
  localparam int FIRST_ENTRY = 40;
  localparam int SCRATCH = 900;

  // Lines of ucode_entries.hex
  localparam int FP12_MUL_1_LINE = 1;
  localparam int FP12_MUL_LINE_LINE = 7;

  // Clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Operand port
  logic op_valid = 1'b0;
  logic op_ready;
  logic [255:0] op_data = '0;
  logic op_last = 1'b0;
  logic op_curve = 1'b0;

  // Result port
  logic res_valid;
  logic res_ready = 1'b0;
  logic [255:0] res_data;
  logic res_last;
  logic res_is_one;
  logic res_error;

  // Configuration port
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic irq;

  // Scan
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  nephrite_pe dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .op_last(op_last),
    .op_curve(op_curve),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .res_is_one(res_is_one),
    .res_error(res_error),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  real period_ns = 0.851;
  string test_name = "";
  int seed = 1;
  int max_failures = 5;
  longint watchdog_cycles = 600000;
  longint cycle = 0;
  int failures = 0;

  // Bench state
  int entry_now = 0;
  bit write_aborted = 1'b0;
  bit read_aborted = 1'b0;
  bit ready_manual = 1'b0;
  int ready_percent = 100;
  bit traffic_stop = 1'b0;

  // Generate clk and cfg_clk
  initial begin : clock_generator
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      cfg_clk = ~cfg_clk;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Reporting
  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: cycle %0d, %s: %s", cycle, test_name, message);
    if (failures >= max_failures) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // Results seen at the result port
  result_t results [$];
  bit monitor_on = 1'b0;
  bit core_reset_before = 1'b0;
  bit config_reset_before = 1'b0;
  int phase = PHASE_IDLE;
  longint last_beat_cycle = 0;
  longint first_valid_cycle = 0;
  bit first_valid_seen = 1'b0;
  int result_beat = 0;
  logic [4607:0] result_data = '0;
  bit result_held = 1'b0;
  logic [258:0] held_beat = '0;
  longint accepted_beats = 0;
  longint jobs_started = 0;
  longint results_total = 0;

  // Configuration port counters
  int write_addresses = 0;
  int write_data = 0;
  int write_responses = 0;
  int read_addresses = 0;
  int read_responses = 0;
  bit write_response_held = 1'b0;
  logic [1:0] held_bresp = '0;
  bit read_response_held = 1'b0;
  logic [33:0] held_read = '0;

  // Check the operand and result ports in the middle of a clk cycle
  function automatic void watch_job_ports();
    logic [258:0] beat_now;
    result_t finished;
    beat_now = {res_data, res_last, res_is_one, res_error};

    // Check outputs held in reset
    if (core_reset_before && (op_ready !== 1'b0 || res_valid !== 1'b0))
      fail("op_ready or res_valid is high while rst_n is low");
    if (rst_n !== 1'b1) begin
      core_reset_before = 1'b1;
      phase = PHASE_IDLE;
      result_beat = 0;
      result_held = 1'b0;
      return;
    end
    core_reset_before = 1'b0;

    // Check held result beats
    if (result_held && (res_valid !== 1'b1 || beat_now !== held_beat))
      fail("a result beat changed before it was taken");
    result_held = 1'b0;

    // Follow the operand phase
    if (phase == PHASE_RUN && op_ready !== 1'b0)
      fail("op_ready is high before the last result beat was taken");
    if (phase == PHASE_OPERANDS && op_ready !== 1'b1)
      fail("op_ready fell before op_last was taken");
    if (op_valid && op_ready === 1'b1) begin
      accepted_beats++;
      if (phase == PHASE_IDLE) begin
        phase = PHASE_OPERANDS;
        jobs_started++;
      end
      if (op_last) begin
        phase = PHASE_RUN;
        last_beat_cycle = cycle;
        first_valid_seen = 1'b0;
        result_beat = 0;
      end
    end

    // Hold the flags low outside the last beat
    if (res_valid !== 1'b1 && (res_last !== 1'b0 || res_is_one !== 1'b0 || res_error !== 1'b0))
      fail("res_last, res_is_one or res_error is high while res_valid is low");

    // Collect result beats
    if (res_valid !== 1'b0) begin
      if (phase != PHASE_RUN) begin
        fail("res_valid is high outside a job");
        return;
      end
      if (!first_valid_seen) begin
        first_valid_seen = 1'b1;
        first_valid_cycle = cycle;
      end
      if (res_last !== 1'b1 && (res_is_one !== 1'b0 || res_error !== 1'b0))
        fail($sformatf("res_is_one or res_error is high on result beat %0d", result_beat + 1));
      if (res_ready) begin
        result_data[256 * result_beat +: 256] = res_data;
        if ((res_last === 1'b1) != (result_beat == RESULT_BEATS - 1))
          fail($sformatf("res_last is %b on result beat %0d", res_last, result_beat + 1));
        if (result_beat == RESULT_BEATS - 1) begin
          finished.data = result_data;
          finished.is_one = res_is_one;
          finished.error = res_error;
          finished.latency = 32'(first_valid_cycle - last_beat_cycle);
          results.push_back(finished);
          results_total++;
          phase = PHASE_IDLE;
          result_beat = 0;
        end else begin
          result_beat++;
        end
      end else begin
        result_held = 1'b1;
        held_beat = beat_now;
      end
    end
  endfunction

  // Check the AXI4-Lite port in the middle of the low half of cfg_clk
  function automatic void watch_config_port();
    int complete_writes;

    // Check outputs held in reset
    if (config_reset_before && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
                                s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0 || irq !== 1'b0))
      fail("an AXI ready or valid output or irq is high while cfg_rst_n is low");
    if (cfg_rst_n !== 1'b1) begin
      config_reset_before = 1'b1;
      write_addresses = 0;
      write_data = 0;
      write_responses = 0;
      read_addresses = 0;
      read_responses = 0;
      write_response_held = 1'b0;
      read_response_held = 1'b0;
      return;
    end
    config_reset_before = 1'b0;

    // Check held responses
    if (write_response_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
      fail("a write response changed before it was taken");
    if (read_response_held && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== held_read))
      fail("a read response changed before it was taken");
    write_response_held = 1'b0;
    read_response_held = 1'b0;

    // Match responses to requests
    complete_writes = (write_addresses < write_data) ? write_addresses : write_data;
    if (s_axi_bvalid !== 1'b0) begin
      if (write_responses >= complete_writes)
        fail("a write response came without a write");
      else if (s_axi_bready)
        write_responses++;
      else begin
        write_response_held = 1'b1;
        held_bresp = s_axi_bresp;
      end
    end
    if (s_axi_rvalid !== 1'b0) begin
      if (read_responses >= read_addresses)
        fail("a read response came without a read");
      else if (s_axi_rready)
        read_responses++;
      else begin
        read_response_held = 1'b1;
        held_read = {s_axi_rresp, s_axi_rdata};
      end
    end
    if (s_axi_awvalid && s_axi_awready === 1'b1)
      write_addresses++;
    if (s_axi_wvalid && s_axi_wready === 1'b1)
      write_data++;
    if (s_axi_arvalid && s_axi_arready === 1'b1)
      read_addresses++;
  endfunction

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: %s: the watchdog ran out after %0d cycles", test_name, watchdog_cycles);
      $finish;
    end
    if (monitor_on) begin
      watch_job_ports();
      if (cfg_clk == 1'b0)
        watch_config_port();
    end
  end

  // Timing helpers
  // Inputs change one picosecond after the clock edge, and outputs are sampled at the falling edge of clk.
  // Some simulators let a process woken by an edge update an input before the design has sampled it.
  task automatic step_clk();
    @(posedge clk);
    #(0.001);
  endtask

  task automatic step_cfg();
    @(posedge cfg_clk);
    #(0.001);
  endtask

  // Drive res_ready
  initial forever begin : ready_driver
    step_clk();
    if (!ready_manual)
      res_ready <= (ready_percent >= 100) || ($urandom_range(99) < ready_percent);
  end

  task automatic cfg_sample();
    do @(negedge clk); while (cfg_clk !== 1'b0);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) step_clk();
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) step_cfg();
  endtask

  // Wait for a clk edge with cfg_clk rising (phase 0) or falling (phase 1)
  task automatic align_clk(int clock_phase);
    do step_clk(); while (cfg_clk !== (clock_phase == 0));
  endtask

  // Pulse rst_n and return at the edge before the first one that sees it high
  task automatic pulse_core_reset(int cycles = 4, bit now = 1'b0);
    if (!now)
      step_clk();
    rst_n <= 1'b0;
    repeat (cycles) step_clk();
    rst_n <= 1'b1;
  endtask

  task automatic pulse_config_reset(int cycles = 2, bit now = 1'b0);
    if (!now)
      step_cfg();
    cfg_rst_n <= 1'b0;
    repeat (cycles) step_cfg();
    cfg_rst_n <= 1'b1;
  endtask

  // AXI4-Lite write, with the address after the data for a negative data_delay
  // The response is SLVERR when the transfer was cut by cfg_rst_n.
  task automatic drive_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                             input logic [3:0] strobe, input int data_delay, input int ready_delay, input bit now,
                             input int limit);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    logic [1:0] response_seen;
    int waited;
    int ready_wait;
    if (!now)
      step_cfg();
    s_axi_awaddr <= address;
    s_axi_awprot <= 3'($urandom_range(7));
    s_axi_awvalid <= (data_delay >= 0);
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= (data_delay <= 0);
    s_axi_bready <= (ready_delay == 0);
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    ready_wait = 0;
    response = RESP_SLVERR;
    write_aborted = 1'b0;
    forever begin
      cfg_sample();
      if (cfg_rst_n !== 1'b1) begin
        step_cfg();
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_bready <= 1'b0;
        write_aborted = 1'b1;
        return;
      end
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      response_taken = s_axi_bready && s_axi_bvalid === 1'b1;
      response_seen = s_axi_bresp;
      step_cfg();
      waited++;
      if (response_taken) begin
        if (!address_done || !data_done)
          fail($sformatf("the write response to %h came before its address and data were taken", address));
        response = response_seen;
        s_axi_bready <= 1'b0;
        return;
      end
      if (address_taken) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
        s_axi_awaddr <= 16'($urandom());
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
        s_axi_wdata <= $urandom();
      end
      if (!data_done && !data_taken && waited >= data_delay)
        s_axi_wvalid <= 1'b1;
      if (!address_done && !address_taken && waited >= -data_delay)
        s_axi_awvalid <= 1'b1;
      if (address_done && data_done) begin
        if (ready_wait >= ready_delay)
          s_axi_bready <= 1'b1;
        ready_wait++;
      end
      if (waited > limit) begin
        fail($sformatf("the write to %h got no response", address));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_bready <= 1'b0;
        return;
      end
    end
  endtask

  task automatic drive_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                            input int ready_delay, input bit now, input int limit);
    bit address_done;
    bit address_taken;
    bit response_taken;
    logic [33:0] response_seen;
    int waited;
    int ready_wait;
    if (!now)
      step_cfg();
    s_axi_araddr <= address;
    s_axi_arprot <= 3'($urandom_range(7));
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= (ready_delay == 0);
    address_done = 1'b0;
    waited = 0;
    ready_wait = 0;
    data = '0;
    response = RESP_SLVERR;
    read_aborted = 1'b0;
    forever begin
      cfg_sample();
      if (cfg_rst_n !== 1'b1) begin
        step_cfg();
        s_axi_arvalid <= 1'b0;
        s_axi_rready <= 1'b0;
        read_aborted = 1'b1;
        return;
      end
      address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      response_taken = s_axi_rready && s_axi_rvalid === 1'b1;
      response_seen = {s_axi_rresp, s_axi_rdata};
      step_cfg();
      waited++;
      if (response_taken) begin
        if (!address_done)
          fail($sformatf("the read response from %h came before its address was taken", address));
        {response, data} = response_seen;
        s_axi_rready <= 1'b0;
        return;
      end
      if (address_taken) begin
        address_done = 1'b1;
        s_axi_arvalid <= 1'b0;
        s_axi_araddr <= 16'($urandom());
      end
      if (address_done) begin
        if (ready_wait >= ready_delay)
          s_axi_rready <= 1'b1;
        ready_wait++;
      end
      if (waited > limit) begin
        fail($sformatf("the read from %h got no response", address));
        s_axi_arvalid <= 1'b0;
        s_axi_rready <= 1'b0;
        return;
      end
    end
  endtask

  // Channel servers
  // Every transfer is driven by one process per channel, and the tasks below only pass requests to it.
  // This keeps the bench small when it is compiled, since every call of a task with delays is expanded in place.
  bit write_busy = 1'b0;
  logic [15:0] write_address_request = '0;
  logic [31:0] write_data_request = '0;
  logic [3:0] write_strobe_request = '0;
  int write_delay_request = 0;
  int write_ready_request = 0;
  bit write_now_request = 1'b0;
  int write_limit_request = 0;
  logic [1:0] write_response_result = '0;

  bit read_busy = 1'b0;
  logic [15:0] read_address_request = '0;
  int read_ready_request = 0;
  bit read_now_request = 1'b0;
  int read_limit_request = 0;
  logic [31:0] read_data_result = '0;
  logic [1:0] read_response_result = '0;

  initial forever begin : write_server
    wait (write_busy);
    drive_write(write_address_request, write_data_request, write_response_result, write_strobe_request,
                write_delay_request, write_ready_request, write_now_request, write_limit_request);
    write_busy = 1'b0;
  end

  initial forever begin : read_server
    wait (read_busy);
    drive_read(read_address_request, read_data_result, read_response_result, read_ready_request, read_now_request,
               read_limit_request);
    read_busy = 1'b0;
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hf, input int data_delay = 0, input int ready_delay = 0,
                           input bit now = 1'b0, input int limit = 4000);
    write_address_request = address;
    write_data_request = data;
    write_strobe_request = strobe;
    write_delay_request = data_delay;
    write_ready_request = ready_delay;
    write_now_request = now;
    write_limit_request = limit;
    write_busy = 1'b1;
    wait (!write_busy);
    response = write_response_result;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int ready_delay = 0, input bit now = 1'b0, input int limit = 4000);
    read_address_request = address;
    read_ready_request = ready_delay;
    read_now_request = now;
    read_limit_request = limit;
    read_busy = 1'b1;
    wait (!read_busy);
    data = read_data_result;
    response = read_response_result;
  endtask

  // Register access helpers
  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [1:0] expected, string what,
                              logic [3:0] strobe = 4'hf);
    logic [1:0] response;
    axi_write(address, data, response, strobe, int'($urandom_range(2)) - 1, $urandom_range(1));
    if (response !== expected)
      fail($sformatf("%s: write of %h to %h answered %b, expected %b", what, data, address, response, expected));
  endtask

  task automatic write_ok(logic [15:0] address, logic [31:0] data);
    write_expect(address, data, RESP_OKAY, "configuration write");
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response, $urandom_range(1));
    if (response !== RESP_OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, string what,
                             logic [1:0] expected_response = RESP_OKAY, logic [31:0] mask = '1);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response, $urandom_range(1));
    if (response !== expected_response)
      fail($sformatf("%s: read of %h answered %b, expected %b", what, address, response, expected_response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data & mask, expected & mask));
  endtask

  // Read in the first cfg_clk cycle, from an edge of cfg_clk
  task automatic first_read_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response, 0, 1'b1);
    if (response !== RESP_OKAY || data !== expected)
      fail($sformatf("%s: read of %h gave %h, %b, expected %h", what, address, data, response, expected));
  endtask

  // Wait until STATUS shows the engine idle
  task automatic wait_idle(int limit = 400000);
    logic [31:0] status;
    int tries;
    tries = 0;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[1] === 1'b0)
        return;
      tries++;
      if (tries > limit / 8) begin
        fail("STATUS.BUSY never cleared");
        return;
      end
    end
  endtask

  task automatic commit();
    write_ok(ADDR_CONTROL, 32'h1);
  endtask

  task automatic set_entry(int address);
    wait_idle();
    write_ok(ADDR_ENTRY, address);
    entry_now = address;
  endtask

  // Microcode assembly buffer
  word_queue_t code;
  int code_start = 0;

  function automatic void org(int address);
    code.delete();
    code_start = address;
  endfunction

  function automatic int here();
    return code_start + code.size();
  endfunction

  function automatic void put(uword_t word);
    code.push_back(word);
  endfunction

  function automatic void put_constant(element_t value);
    put(value[127:0]);
    put(value[255:128]);
    put(value[383:256]);
  endfunction

  // Write words into the store over AXI4-Lite
  task automatic load_words(int address, word_queue_t words, bit quiet = 1'b0);
    write_ok(ADDR_UCODE_ADDR, address);
    for (int index = 0; index < words.size(); index++) begin
      write_ok(ADDR_UCODE_DATA0, words[index][31:0]);
      write_ok(ADDR_UCODE_DATA1, words[index][63:32]);
      write_ok(ADDR_UCODE_DATA2, words[index][95:64]);
      write_ok(ADDR_UCODE_DATA3, words[index][127:96]);
      store[(address + index) % 1024] = words[index];
      store_known[(address + index) % 1024] = 1'b1;
      if (!quiet && index % 128 == 127)
        note($sformatf("loaded %0d of %0d words", index + 1, words.size()));
    end
  endtask

  task automatic load_code();
    load_words(code_start, code);
  endtask

  // Operand jobs
  // Offer beats on the operand port and count those taken
  task automatic drive_beats(input beat_queue_t beats, input bit curve, output int taken, input int gap_percent,
                             input bit mark_last, input bit now, input int first_limit);
    int waited;
    taken = 0;
    if (!now)
      step_clk();
    for (int index = 0; index < beats.size(); index++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        op_valid <= 1'b0;
        op_last <= 1'($urandom());
        op_data <= {8{$urandom()}};
        step_clk();
      end
      op_valid <= 1'b1;
      op_data <= beats[index];
      op_last <= mark_last && (index == beats.size() - 1);
      op_curve <= (index == 0) ? curve : 1'($urandom());
      waited = 0;
      forever begin
        @(negedge clk);
        if (op_ready === 1'b1 && rst_n === 1'b1)
          break;
        step_clk();
        waited++;
        if (waited > first_limit) begin
          if (index > 0)
            fail($sformatf("op_ready stayed low for %0d cycles inside a job", waited));
          op_valid <= 1'b0;
          op_last <= 1'b0;
          return;
        end
      end
      step_clk();
      taken++;
    end
    op_valid <= 1'b0;
    op_last <= 1'($urandom());
    op_data <= {8{$urandom()}};
  endtask

  // Operand server
  bit send_busy = 1'b0;
  beat_queue_t send_beats_request;
  bit send_curve_request = 1'b0;
  int send_gap_request = 0;
  bit send_last_request = 1'b0;
  bit send_now_request = 1'b0;
  int send_limit_request = 0;
  int send_taken_result = 0;

  initial forever begin : operand_server
    wait (send_busy);
    drive_beats(send_beats_request, send_curve_request, send_taken_result, send_gap_request, send_last_request,
                send_now_request, send_limit_request);
    send_busy = 1'b0;
  end

  task automatic send_beats(input beat_queue_t beats, input bit curve, output int taken, input int gap_percent = 0,
                            input bit mark_last = 1'b1, input bit now = 1'b0, input int first_limit = 200000);
    send_beats_request = beats;
    send_curve_request = curve;
    send_gap_request = gap_percent;
    send_last_request = mark_last;
    send_now_request = now;
    send_limit_request = first_limit;
    send_busy = 1'b1;
    wait (!send_busy);
    taken = send_taken_result;
  endtask

  task automatic wait_result(output result_t result, output bit received, input int limit = 400000);
    int waited;
    waited = 0;
    received = 1'b0;
    result = '0;
    while (results.size() == 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no result after %0d cycles", limit));
        return;
      end
    end
    result = results.pop_front();
    received = 1'b1;
  endtask

  // Predict a job's result from the bench's own model
  function automatic expected_t model_job(beat_queue_t beats, bit curve, int entry);
    element_t elements [ELEMENTS];
    logic [4607:0] flat;
    expected_t expected;
    bit error;
    flat = '0;
    for (int beat = 0; beat < RESULT_BEATS && beat < beats.size(); beat++)
      flat[256 * beat +: 256] = beats[beat];
    error = (beats.size() != RESULT_BEATS);
    for (int element = 0; element < ELEMENTS; element++) begin
      elements[element] = flat[384 * element +: 384];
      if (elements[element] >= prime_of(curve))
        error = 1'b1;
      if (curve == CURVE_BN && elements[element][383:256] != '0)
        error = 1'b1;
    end
    expected = '0;
    expected.error = error;
    if (error)
      return expected;
    if (!run_model(entry, curve, elements)) begin
      fail({"the bench model stopped: ", model_error});
      return expected;
    end
    for (int element = 0; element < ELEMENTS; element++)
      expected.data[384 * element +: 384] = emitted[element];
    expected.is_one = (emitted[0] == 384'd1);
    for (int element = 1; element < ELEMENTS; element++)
      if (emitted[element] != '0)
        expected.is_one = 1'b0;
    return expected;
  endfunction

  // Model and job servers, for the same reason as the channel servers
  bit predict_busy = 1'b0;
  beat_queue_t predict_beats_request;
  bit predict_curve_request = 1'b0;
  int predict_entry_request = 0;
  expected_t predict_result = '0;

  initial forever begin : model_server
    wait (predict_busy);
    predict_result = model_job(predict_beats_request, predict_curve_request, predict_entry_request);
    predict_busy = 1'b0;
  end

  task automatic predict(input beat_queue_t beats, input bit curve, input int entry, output expected_t expected);
    predict_beats_request = beats;
    predict_curve_request = curve;
    predict_entry_request = entry;
    predict_busy = 1'b1;
    wait (!predict_busy);
    expected = predict_result;
  endtask

  function automatic bit same_result(result_t result, expected_t expected);
    return result.data === expected.data && result.is_one === expected.is_one && result.error === expected.error;
  endfunction

  function automatic void check_result(result_t result, expected_t expected, string what);
    if (result.error !== expected.error)
      fail($sformatf("%s: res_error is %b, expected %b", what, result.error, expected.error));
    if (result.is_one !== expected.is_one)
      fail($sformatf("%s: res_is_one is %b, expected %b", what, result.is_one, expected.is_one));
    for (int element = 0; element < ELEMENTS; element++)
      if (result.data[384 * element +: 384] !== expected.data[384 * element +: 384]) begin
        fail($sformatf("%s: coefficient %0d is %h, expected %h", what, element,
                       result.data[384 * element +: 384], expected.data[384 * element +: 384]));
        return;
      end
  endfunction

  // Run one job from ENTRY and check its result
  bit job_busy = 1'b0;
  beat_queue_t job_beats_request;
  bit job_curve_request = 1'b0;
  string job_what_request = "";
  int job_gap_request = 0;
  result_t job_result = '0;

  initial forever begin : job_server
    expected_t expected;
    int taken;
    bit received;
    wait (job_busy);
    predict(job_beats_request, job_curve_request, entry_now, expected);
    send_beats(job_beats_request, job_curve_request, taken, job_gap_request);
    wait_result(job_result, received);
    if (received)
      check_result(job_result, expected, job_what_request);
    job_busy = 1'b0;
  end

  task automatic run_job(input beat_queue_t beats, input bit curve, input string what, output result_t result,
                         input int gap_percent = 0);
    job_beats_request = beats;
    job_curve_request = curve;
    job_what_request = what;
    job_gap_request = gap_percent;
    job_busy = 1'b1;
    wait (!job_busy);
    result = job_result;
  endtask

  task automatic run_checked(beat_queue_t beats, bit curve, string what);
    result_t result;
    run_job(beats, curve, what, result);
  endtask

  // Common programs
  task automatic load_common();
    note("loading the common programs");
    org(PROBE_ENTRY);
    put(probe_word(1'b0));
    put(emit_word(reg_ref(1)));
    put(end_word());
    load_code();

    org(ECHO_ENTRY);
    put(emit_word(reg_ref(0)));
    put(end_word());
    load_code();

    org(MIX_ENTRY);
    put(op_word(OP_MUL, reg_ref(12), reg_ref(0), reg_ref(1)));
    put(op_word(OP_MUL, reg_ref(13), reg_ref(2), reg_ref(3)));
    put(op_word(OP_MUL, reg_ref(14), reg_ref(4), reg_ref(5)));
    put(op_word(OP_MUL, reg_ref(15), reg_ref(6), reg_ref(7)));
    put(op_word(OP_MUL, reg_ref(16), reg_ref(8), reg_ref(9)));
    put(op_word(OP_ADD, reg_ref(17), reg_ref(10), reg_ref(11)));
    put(op_word(OP_SUB, reg_ref(18), reg_ref(12), reg_ref(13)));
    put(op_word(OP_MUL, reg_ref(19), reg_ref(18), reg_ref(14)));
    put(op_word(OP_RED, reg_ref(20), reg_ref(19), reg_ref(0)));
    put(op_word(OP_ADD, reg_ref(21), reg_ref(15), reg_ref(16)));
    put(op_word(OP_RED, reg_ref(22), reg_ref(21), reg_ref(1)));
    put(op_word(OP_MUL, reg_ref(23), reg_ref(22), reg_ref(20)));
    put(emit_word(reg_ref(12)));
    put(end_word());
    load_code();

    org(FIRST_ENTRY);
    put(op_word(OP_ADD, reg_ref(12), reg_ref(11), reg_ref(10)));
    put(op_word(OP_SUB, reg_ref(13), reg_ref(11), reg_ref(9)));
    put(emit_word(reg_ref(2)));
    put(end_word());
    load_code();
  endtask

  // Start every run from both resets
  task automatic start_up();
    note("resetting");
    rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    wait_clk(8);
    monitor_on = 1'b1;
    wait_clk(8);
    step_cfg();
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    wait_clk(4);
  endtask

  // Store probes, whose result depends on the word at PROBE_ENTRY
  function automatic beat_queue_t probe_job();
    element_t elements [ELEMENTS];
    for (int element = 0; element < ELEMENTS; element++)
      elements[element] = random_element(CURVE_BLS);
    return beats_of(elements);
  endfunction

  // Tell which probe word the store holds (0 old, 1 new, -1 neither)
  task automatic probe_store(output int variant, input string what);
    beat_queue_t beats;
    result_t result;
    expected_t old_result;
    expected_t new_result;
    uword_t kept;
    bit received;
    int taken;
    beats = probe_job();
    kept = store[PROBE_ENTRY];
    store[PROBE_ENTRY] = probe_word(1'b0);
    predict(beats, CURVE_BLS, PROBE_ENTRY, old_result);
    store[PROBE_ENTRY] = probe_word(1'b1);
    predict(beats, CURVE_BLS, PROBE_ENTRY, new_result);
    store[PROBE_ENTRY] = kept;
    send_beats(beats, CURVE_BLS, taken);
    wait_result(result, received);
    variant = -1;
    if (received && same_result(result, old_result))
      variant = 0;
    else if (received && same_result(result, new_result))
      variant = 1;
    else if (received)
      fail($sformatf("%s: the probe result matches neither store word", what));
    if (variant >= 0)
      store[PROBE_ENTRY] = probe_word(variant[0]);
  endtask

  // Put the given probe word into the store and commit
  task automatic restore_probe(bit variant);
    uword_t word;
    word_queue_t words;
    word = probe_word(variant);
    words.push_back(word);
    wait_idle();
    load_words(PROBE_ENTRY, words, 1'b1);
    commit();
  endtask

  // Stage every part of a probe word but the last
  task automatic stage_probe(bit variant);
    uword_t word;
    word = probe_word(variant);
    wait_idle();
    write_ok(ADDR_UCODE_ADDR, PROBE_ENTRY);
    write_ok(ADDR_UCODE_DATA0, word[31:0]);
    write_ok(ADDR_UCODE_DATA1, word[63:32]);
    write_ok(ADDR_UCODE_DATA2, word[95:64]);
    commit();
  endtask

  task automatic wait_ready(int limit = 100);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (op_ready !== 1'b1 && waited < limit);
    if (op_ready !== 1'b1)
      fail("op_ready did not rise with a committed image");
  endtask

  // AXI4-Lite registers and refusals

  // Offer a second read while the first response waits
  task automatic overlapping_reads();
    logic [31:0] expected [2];
    bit address_taken;
    bit response_taken;
    logic [33:0] response_seen;
    int addresses;
    int responses;
    note("offering a read while a response waits");
    expected = '{ID_VALUE, 32'h155};
    wait (!read_busy);
    step_cfg();
    s_axi_araddr <= ADDR_ID;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b0;
    addresses = 0;
    responses = 0;
    for (int step = 0; step < 40 && responses < 2; step++) begin
      cfg_sample();
      address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      response_taken = s_axi_rready && s_axi_rvalid === 1'b1;
      response_seen = {s_axi_rresp, s_axi_rdata};
      step_cfg();
      if (address_taken) begin
        addresses++;
        if (addresses == 1)
          s_axi_araddr <= ADDR_ENTRY;
        else
          s_axi_arvalid <= 1'b0;
      end
      if (response_taken) begin
        if (response_seen !== {RESP_OKAY, expected[responses]})
          fail($sformatf("overlapping read %0d gave %h, expected %h", responses, response_seen, expected[responses]));
        responses++;
      end
      s_axi_rready <= (step >= 8);
    end
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;
    if (responses != 2)
      fail($sformatf("two overlapping reads gave %0d responses", responses));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [1:0] response;
    logic [15:0] unmapped [10];
    logic [3:0] strobes [6];
    beat_queue_t beats;
    result_t result;
    expected_t expected;
    int taken;
    bit received;
    int variant;

    // Read the reset values
    note("reading the reset values");
    read_expect(ADDR_ID, ID_VALUE, "ID");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    read_expect(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    read_expect(ADDR_ENTRY, 32'h0, "ENTRY after reset");
    read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    read_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    read_expect(ADDR_UCODE_ADDR, 32'h0, "UCODE_ADDR after reset");
    read_expect(ADDR_UCODE_DATA0, 32'h0, "UCODE_DATA0 after reset");
    read_expect(ADDR_UCODE_DATA1, 32'h0, "UCODE_DATA1 after reset");
    read_expect(ADDR_UCODE_DATA2, 32'h0, "UCODE_DATA2 after reset");
    read_expect(ADDR_UCODE_DATA3, 32'h0, "UCODE_DATA3 after reset");
    if (irq !== 1'b0)
      fail("irq is high after reset");

    // Refuse unmapped addresses
    note("checking unmapped addresses");
    unmapped = '{16'h0018, 16'h001c, 16'h0080, 16'h00fc, 16'h0114, 16'h0200, 16'h100c, 16'h4014, 16'h8100, 16'hfffc};
    foreach (unmapped[index]) begin
      read_expect(unmapped[index], 32'h0, "unmapped read", RESP_SLVERR);
      write_expect(unmapped[index], 32'h3ff, RESP_SLVERR, "unmapped write");
    end
    read_expect(ADDR_ENTRY, 32'h0, "ENTRY after unmapped writes");
    read_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");
    read_expect(ADDR_UCODE_ADDR, 32'h0, "UCODE_ADDR after unmapped writes");

    // Read back the read-write fields
    note("checking read-write fields");
    write_ok(ADDR_ENTRY, 32'hffffffff);
    read_expect(ADDR_ENTRY, 32'h3ff, "ENTRY field width");
    write_ok(ADDR_ENTRY, 32'h00000155);
    read_expect(ADDR_ENTRY, 32'h155, "ENTRY");
    write_ok(ADDR_IRQ_ENABLE, 32'hffffffff);
    read_expect(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE field width");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    write_ok(ADDR_UCODE_ADDR, 32'hfffffc00 | 32'h2aa);
    read_expect(ADDR_UCODE_ADDR, 32'h2aa, "UCODE_ADDR field width");
    write_ok(ADDR_UCODE_DATA0, 32'h01234567);
    write_ok(ADDR_UCODE_DATA1, 32'h89abcdef);
    write_ok(ADDR_UCODE_DATA2, 32'hfedcba98);
    read_expect(ADDR_UCODE_DATA0, 32'h01234567, "UCODE_DATA0");
    read_expect(ADDR_UCODE_DATA1, 32'h89abcdef, "UCODE_DATA1");
    read_expect(ADDR_UCODE_DATA2, 32'hfedcba98, "UCODE_DATA2");
    write_ok(ADDR_UCODE_DATA3, 32'h76543210);
    read_expect(ADDR_UCODE_DATA3, 32'h76543210, "UCODE_DATA3");
    read_expect(ADDR_UCODE_ADDR, 32'h2ab, "UCODE_ADDR after a word write");
    store[10'h2aa] = 128'h76543210_fedcba98_89abcdef_01234567;
    store_known[10'h2aa] = 1'b1;
    axi_write(ADDR_ID, 32'h0, response);
    axi_write(ADDR_STATUS, 32'h7, response);
    read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    write_ok(ADDR_CONTROL, 32'h1);
    read_expect(ADDR_CONTROL, 32'h0, "CONTROL after COMMIT");
    read_expect(ADDR_STATUS, 32'h1, "STATUS after COMMIT");

    // Read and write at the same time
    note("reading while writing");
    fork
      for (int index = 0; index < 8; index++)
        write_ok(ADDR_ENTRY, 32'h100 + index);
      for (int index = 0; index < 12; index++) begin
        read_register(ADDR_ENTRY, value);
        if (value !== 32'h155 && (value < 32'h100 || value > 32'h107))
          fail($sformatf("ENTRY read %h while it was written", value));
        read_expect(ADDR_ID, ID_VALUE, "ID during writes");
      end
    join
    write_ok(ADDR_ENTRY, 32'h155);
    overlapping_reads();

    // Refuse partial strobes
    note("checking partial strobes");
    strobes = '{4'h0, 4'h1, 4'h7, 4'he, 4'h8, 4'h5};
    foreach (strobes[index]) begin
      write_expect(ADDR_ENTRY, 32'h0aa, RESP_SLVERR, "ENTRY with a partial strobe", strobes[index]);
      write_expect(ADDR_IRQ_ENABLE, 32'h3, RESP_SLVERR, "IRQ_ENABLE with a partial strobe", strobes[index]);
      write_expect(ADDR_UCODE_ADDR, 32'h011, RESP_SLVERR, "UCODE_ADDR with a partial strobe", strobes[index]);
      write_expect(ADDR_UCODE_DATA0, 32'h0, RESP_SLVERR, "UCODE_DATA0 with a partial strobe", strobes[index]);
      write_expect(ADDR_UCODE_DATA3, 32'h0, RESP_SLVERR, "UCODE_DATA3 with a partial strobe", strobes[index]);
    end
    read_expect(ADDR_ENTRY, 32'h155, "ENTRY after partial strobes");
    read_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after partial strobes");
    read_expect(ADDR_UCODE_ADDR, 32'h2ab, "UCODE_ADDR after partial strobes");
    read_expect(ADDR_UCODE_DATA0, 32'h01234567, "UCODE_DATA0 after partial strobes");
    read_expect(ADDR_UCODE_DATA3, 32'h76543210, "UCODE_DATA3 after partial strobes");
    read_expect(ADDR_STATUS, 32'h1, "IMAGE_VALID after partial strobes");
    write_ok(ADDR_UCODE_ADDR, 32'h0);
    read_expect(ADDR_STATUS, 32'h0, "IMAGE_VALID after a UCODE_ADDR write");
    write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "CONTROL with a partial strobe", 4'he);
    read_expect(ADDR_STATUS, 32'h0, "IMAGE_VALID after a partial COMMIT");

    // Clear IMAGE_VALID with every loader register
    note("checking IMAGE_VALID");
    write_ok(ADDR_CONTROL, 32'h0);
    read_expect(ADDR_STATUS, 32'h0, "IMAGE_VALID after writing 0 to CONTROL");
    commit();
    read_expect(ADDR_STATUS, 32'h1, "IMAGE_VALID after COMMIT");
    commit();
    read_expect(ADDR_STATUS, 32'h1, "IMAGE_VALID after a second COMMIT");
    for (int part = 0; part < 4; part++) begin
      if (part == 3)
        write_ok(ADDR_UCODE_ADDR, SCRATCH);
      commit();
      write_ok(ADDR_UCODE_DATA0 + 16'(4 * part), 32'h0);
      read_expect(ADDR_STATUS, 32'h0, $sformatf("IMAGE_VALID after a UCODE_DATA%0d write", part));
    end
    store[SCRATCH] = {32'h0, 32'hfedcba98, 32'h89abcdef, 32'h0};
    store_known[SCRATCH] = 1'b1;

    // Load the programs and leave the image uncommitted
    load_common();
    set_entry(ECHO_ENTRY);

    // Offer a job without an image
    note("offering a job without an image");
    beats = random_job(CURVE_BLS);
    predict(beats, CURVE_BLS, ECHO_ENTRY, expected);
    send_beats(beats, CURVE_BLS, taken, 0, 1'b1, 1'b0, 300);
    if (taken != 0)
      fail("a job was taken without an image");
    fork
      begin
        send_beats(beats, CURVE_BLS, taken);
        wait_result(result, received);
        if (received)
          check_result(result, expected, "job after COMMIT");
      end
      begin
        wait_cfg(20);
        commit();
      end
    join
    wait_idle();

    // Never run a half-loaded image
    note("offering a job on a half-loaded image");
    org(MIX_ENTRY);
    put(op_word(OP_ADD, reg_ref(12), reg_ref(0), reg_ref(1)));
    put(op_word(OP_ADD, reg_ref(13), reg_ref(12), reg_ref(2)));
    write_ok(ADDR_UCODE_ADDR, MIX_ENTRY);
    for (int index = 0; index < 2; index++) begin
      write_ok(ADDR_UCODE_DATA0, code[index][31:0]);
      write_ok(ADDR_UCODE_DATA1, code[index][63:32]);
      write_ok(ADDR_UCODE_DATA2, code[index][95:64]);
      write_ok(ADDR_UCODE_DATA3, code[index][127:96]);
      store[MIX_ENTRY + index] = code[index];
    end
    set_entry(MIX_ENTRY);
    beats = random_job(CURVE_BLS);
    send_beats(beats, CURVE_BLS, taken, 0, 1'b1, 1'b0, 300);
    if (taken != 0)
      fail("a job was taken while the image was half loaded");
    org(MIX_ENTRY + 2);
    for (int index = 0; index < 10; index++)
      put(op_word(OP_ADD, reg_ref(14 + index), reg_ref(13 + index), reg_ref(index)));
    put(emit_word(reg_ref(12)));
    put(end_word());
    load_code();
    commit();
    run_checked(beats, CURVE_BLS, "job after the image was completed");
    load_common();
    commit();

    // Refuse configuration writes while a job is in its operand, run and result phases
    note("checking refusals while busy");
    write_ok(ADDR_UCODE_ADDR, 32'h123);
    write_ok(ADDR_UCODE_DATA0, 32'h11111111);
    write_ok(ADDR_UCODE_DATA1, 32'h22222222);
    write_ok(ADDR_UCODE_DATA2, 32'h33333333);
    commit();
    set_entry(MIX_ENTRY);
    for (int job_phase = 0; job_phase < 3; job_phase++) begin
      beats = random_job(job_phase == 1 ? CURVE_BN : CURVE_BLS);
      predict(beats, job_phase == 1 ? CURVE_BN : CURVE_BLS, MIX_ENTRY, expected);
      ready_manual = 1'b1;
      res_ready <= 1'b0;
      fork
        begin
          beat_queue_t first;
          beat_queue_t rest;
          for (int index = 0; index < RESULT_BEATS; index++)
            if (index < 7)
              first.push_back(beats[index]);
            else
              rest.push_back(beats[index]);
          send_beats(first, job_phase == 1 ? CURVE_BN : CURVE_BLS, taken, 0, 1'b0);
          if (job_phase == 0)
            while (ready_manual)
              step_clk();
          send_beats(rest, 1'($urandom()), taken);
        end
        begin
          if (job_phase == 2)
            while (res_valid !== 1'b1)
              @(negedge clk);
          else
            wait_clk(job_phase == 1 ? 40 : 20);
          read_expect(ADDR_STATUS, 32'h3, "STATUS while busy");
          write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "COMMIT while busy");
          write_expect(ADDR_ENTRY, 32'h0, RESP_SLVERR, "ENTRY while busy");
          write_expect(ADDR_UCODE_ADDR, 32'h0, RESP_SLVERR, "UCODE_ADDR while busy");
          write_expect(ADDR_UCODE_DATA0, 32'h0, RESP_SLVERR, "UCODE_DATA0 while busy");
          write_expect(ADDR_UCODE_DATA1, 32'h0, RESP_SLVERR, "UCODE_DATA1 while busy");
          write_expect(ADDR_UCODE_DATA2, 32'h0, RESP_SLVERR, "UCODE_DATA2 while busy");
          write_expect(ADDR_UCODE_DATA3, 32'h0, RESP_SLVERR, "UCODE_DATA3 while busy");
          write_ok(ADDR_IRQ_ENABLE, 32'h0);
          read_expect(ADDR_STATUS, 32'h3, "STATUS after refused writes");
          step_clk();
          ready_manual = 1'b0;
        end
      join
      wait_result(result, received);
      if (received)
        check_result(result, expected, $sformatf("job with refused writes in phase %0d", job_phase));
      wait_idle();
      read_expect(ADDR_STATUS, 32'h1, "STATUS after the job");
      read_expect(ADDR_ENTRY, MIX_ENTRY, "ENTRY after refused writes");
      read_expect(ADDR_UCODE_ADDR, 32'h123, "UCODE_ADDR after refused writes");
      read_expect(ADDR_UCODE_DATA0, 32'h11111111, "UCODE_DATA0 after refused writes");
      read_expect(ADDR_UCODE_DATA2, 32'h33333333, "UCODE_DATA2 after refused writes");
    end
    run_checked(random_job(CURVE_BLS), CURVE_BLS, "job after the refused writes");

    // Set and clear the interrupt bits
    note("checking IRQ_STATUS and irq");
    wait_cfg(4);
    read_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after good jobs");
    write_ok(ADDR_IRQ_STATUS, 32'h3);
    read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    set_entry(ECHO_ENTRY);
    run_checked(random_job(CURVE_BN), CURVE_BN, "job for DONE");
    wait_cfg(4);
    read_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a good job");
    if (irq !== 1'b0)
      fail("irq is high with IRQ_ENABLE clear");
    write_ok(ADDR_IRQ_STATUS, 32'h0);
    read_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0");
    write_ok(ADDR_IRQ_ENABLE, 32'h2);
    wait_cfg(3);
    if (irq !== 1'b0)
      fail("irq is high with only ERROR enabled and DONE set");
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    wait_cfg(3);
    if (irq !== 1'b1)
      fail("irq is low with DONE set and enabled");
    write_ok(ADDR_IRQ_STATUS, 32'h1);
    wait_cfg(3);
    if (irq !== 1'b0)
      fail("irq stayed high after DONE was cleared");
    read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing DONE");
    beats = random_job(CURVE_BLS);
    beats[5] = '1;
    run_checked(beats, CURVE_BLS, "job with an operand error");
    wait_cfg(4);
    read_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS after an error job");
    write_ok(ADDR_IRQ_ENABLE, 32'h2);
    write_ok(ADDR_IRQ_STATUS, 32'h1);
    wait_cfg(3);
    read_expect(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing DONE alone");
    if (irq !== 1'b1)
      fail("irq is low with ERROR set and enabled");
    write_ok(ADDR_IRQ_STATUS, 32'hffffffff);
    wait_cfg(3);
    read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing all");
    if (irq !== 1'b0)
      fail("irq stayed high after IRQ_STATUS was cleared");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);

    // Meet the DONE event with a clear of IRQ_STATUS
    // DONE must survive a clear answered before the last beat and be gone after a clear sent well after it.
    note("sweeping an IRQ_STATUS clear against DONE");
    set_entry(ECHO_ENTRY);
    for (int offset = 0; offset < 126; offset += (offset >= 56 && offset < 84) ? 1 : 6) begin
      longint results_before;
      longint last_beat_cycle_seen;
      longint clear_start_cycle;
      longint clear_end_cycle;
      logic [31:0] status;
      results_before = results_total;
      last_beat_cycle_seen = 0;
      fork
        run_checked(random_job(CURVE_BLS), CURVE_BLS, "job meeting a clear");
        begin
          while (res_valid !== 1'b1)
            @(negedge clk);
          wait_clk(offset);
          clear_start_cycle = cycle;
          write_ok(ADDR_IRQ_STATUS, 32'h1);
          clear_end_cycle = cycle;
        end
        begin
          while (results_total == results_before)
            @(negedge clk);
          last_beat_cycle_seen = cycle;
        end
      join
      wait_cfg(6);
      read_register(ADDR_IRQ_STATUS, status);
      if (clear_end_cycle < last_beat_cycle_seen && status[0] !== 1'b1)
        fail($sformatf("offset %0d: a clear answered before the last beat removed DONE", offset));
      if (clear_start_cycle > last_beat_cycle_seen + 20 && status[0] !== 1'b0)
        fail($sformatf("offset %0d: a clear sent after DONE left it set", offset));
      write_ok(ADDR_IRQ_STATUS, 32'h3);
    end

    set_entry(PROBE_ENTRY);

    // Meet the first beat of a job with a word write
    note("sweeping a word write against the first beat of a job");
    for (int offset = 0; offset < 14; offset++) begin
      logic [1:0] word_response;
      int job_taken;
      beat_queue_t probe_beats;
      expected_t old_result;
      stage_probe(1'b1);
      wait_ready();
      probe_beats = probe_job();
      predict(probe_beats, CURVE_BLS, PROBE_ENTRY, old_result);
      job_taken = 0;
      fork
        axi_write(ADDR_UCODE_DATA3, probe_word(1'b1) >> 96, word_response);
        begin
          wait_clk(offset);
          send_beats(probe_beats, CURVE_BLS, job_taken, 0, 1'b1, 1'b0, 40);
        end
      join
      if (job_taken > 0) begin
        wait_result(result, received);
        if (received)
          check_result(result, old_result, $sformatf("job meeting a word write at offset %0d", offset));
        if (word_response !== RESP_SLVERR)
          fail($sformatf("offset %0d: a job started and the word write was also answered %b", offset, word_response));
      end else if (word_response !== RESP_OKAY) begin
        fail($sformatf("offset %0d: no job started, yet the word write was refused", offset));
      end
      wait_idle();
      commit();
      probe_store(variant, $sformatf("probe after offset %0d", offset));
      if (variant >= 0 && (variant == 1) != (word_response === RESP_OKAY))
        fail($sformatf("offset %0d: the word write answered %b, yet the store holds word %0d", offset,
                       word_response, variant));
      restore_probe(1'b0);
    end

    // Last, since the stitched netlist leaves no functional state behind it
    scan_en_word_write();
  endtask

  // A word write with scan_en high
  // In the RTL, scan_en blocks the store's write port and the word write is answered SLVERR. In the stitched
  // netlist, scan_en shifts every scan chain instead, the AXI handshake is not defined, and the design holds no
  // functional state until both resets have acted. The two are told apart at the scan outputs, which the RTL ties
  // low and the netlist drives from the chains' last flops: the refusal is checked only where no scan output
  // moved in 64 cycles of scan_en. A netlist whose outputs all stay low takes the RTL's path and fails there. The
  // port monitors rest while scan_en is high and wake with both resets low. Both resets then act, and the store
  // must still hold the old word at PROBE_ENTRY: no word reached it through the write or the shift.
  task automatic scan_en_word_write();
    int variant;
    bit shifted;
    note("checking a word write with scan_en high");
    set_entry(PROBE_ENTRY);
    stage_probe(1'b1);
    step_clk();
    monitor_on = 1'b0;
    scan_en <= 1'b1;
    shifted = 1'b0;
    repeat (64) begin
      @(negedge clk);
      if (scan_out !== '0)
        shifted = 1'b1;
    end
    if (!shifted) begin
      write_expect(ADDR_UCODE_DATA3, probe_word(1'b1) >> 96, RESP_SLVERR, "UCODE_DATA3 with scan_en high");
      step_clk();
      scan_en <= 1'b0;
      wait_clk(4);
      read_expect(ADDR_UCODE_ADDR, PROBE_ENTRY, "UCODE_ADDR after a refused word write");
    end else begin
      note("the scan outputs moved with scan_en high, so the chains shift here; the refusal is the RTL's");
    end
    step_cfg();
    rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    wait_clk(2);
    scan_en <= 1'b0;
    wait_cfg(2);
    wait_clk(4);
    monitor_on = 1'b1;
    wait_clk(8);
    step_cfg();
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    wait_clk(4);
    set_entry(PROBE_ENTRY);
    commit();
    probe_store(variant, "probe after the scan_en case and both resets");
    if (variant != 0)
      fail("a word reached the store with scan_en high");
  endtask

  // rst_n alone

  task automatic test_core_reset();
    beat_queue_t beats;
    beat_queue_t fresh;
    result_t result;
    expected_t expected;
    int taken;
    bit received;
    int variant;

    load_common();
    commit();
    set_entry(MIX_ENTRY);
    write_ok(ADDR_IRQ_ENABLE, 32'h1);

    for (int clock_phase = 0; clock_phase < 2; clock_phase++) begin
      for (int job_phase = 0; job_phase < 3; job_phase++) begin
        note($sformatf("rst_n in job phase %0d, cfg_clk phase %0d", job_phase, clock_phase));
        beats = random_job(CURVE_BLS);
        fresh = random_job(CURVE_BN);
        predict(fresh, CURVE_BN, MIX_ENTRY, expected);

        // Stop the job in its operand, run or result phase
        if (job_phase == 0) begin
          beats = beats[0:8];
          send_beats(beats, CURVE_BLS, taken, 0, 1'b0);
          wait_clk(3);
        end else if (job_phase == 1) begin
          send_beats(beats, CURVE_BLS, taken);
          wait_clk(60);
        end else begin
          ready_manual = 1'b1;
          res_ready <= 1'b0;
          send_beats(beats, CURVE_BLS, taken);
          while (res_valid !== 1'b1)
            @(negedge clk);
          step_clk();
          res_ready <= 1'b1;
          wait_clk(5);
          res_ready <= 1'b0;
        end
        if (results.size() != 0)
          fail("a result came before the reset");

        // Reset and offer the next job in the first cycle after
        align_clk(clock_phase);
        pulse_core_reset(4, 1'b1);
        ready_manual = 1'b0;
        res_ready <= 1'b1;
        fork
          begin
            send_beats(fresh, CURVE_BN, taken, 0, 1'b1, 1'b1);
            wait_result(result, received);
            if (received)
              check_result(result, expected, "job after rst_n");
          end
          begin
            read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after an abandoned job", RESP_OKAY, 32'h1);
            read_expect(ADDR_STATUS, 32'h1, "IMAGE_VALID after rst_n", RESP_OKAY, 32'h5);
          end
        join
        wait_cfg(4);
        read_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after the job that followed rst_n");
        if (irq !== 1'b1)
          fail("irq is low after the job that followed rst_n");
        write_ok(ADDR_IRQ_STATUS, 32'h3);
      end
    end

    // Refuse writes while rst_n is held
    note("checking writes while rst_n is low");
    wait_idle();
    write_ok(ADDR_UCODE_ADDR, 32'h77);
    write_ok(ADDR_UCODE_DATA0, 32'h5555aaaa);
    step_clk();
    rst_n <= 1'b0;
    wait_clk(4);
    read_expect(ADDR_STATUS, 32'h4, "STATUS while rst_n is low");
    write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "COMMIT while rst_n is low");
    write_expect(ADDR_ENTRY, 32'h3, RESP_SLVERR, "ENTRY while rst_n is low");
    write_expect(ADDR_UCODE_ADDR, 32'h3, RESP_SLVERR, "UCODE_ADDR while rst_n is low");
    write_expect(ADDR_UCODE_DATA0, 32'h3, RESP_SLVERR, "UCODE_DATA0 while rst_n is low");
    write_expect(ADDR_UCODE_DATA3, 32'h3, RESP_SLVERR, "UCODE_DATA3 while rst_n is low");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    read_expect(ADDR_STATUS, 32'h4, "STATUS after refused writes in rst_n");
    read_expect(ADDR_ENTRY, MIX_ENTRY, "ENTRY after refused writes in rst_n");
    read_expect(ADDR_UCODE_ADDR, 32'h77, "UCODE_ADDR after refused writes in rst_n");
    read_expect(ADDR_UCODE_DATA0, 32'h5555aaaa, "UCODE_DATA0 after refused writes in rst_n");
    step_clk();
    rst_n <= 1'b1;
    wait_clk(4);
    read_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n");
    commit();
    run_checked(random_job(CURVE_BLS), CURVE_BLS, "job after rst_n with refused writes");

    // Meet a word write with rst_n
    note("sweeping rst_n against a word write");
    set_entry(PROBE_ENTRY);
    for (int offset = 0; offset < 12; offset++) begin
      logic [1:0] word_response;
      stage_probe(1'b1);
      fork
        axi_write(ADDR_UCODE_DATA3, probe_word(1'b1) >> 96, word_response);
        begin
          wait_clk(offset);
          pulse_core_reset(4);
        end
      join
      wait_clk(2);
      wait_idle();
      commit();
      probe_store(variant, $sformatf("probe after rst_n at offset %0d", offset));
      if (variant >= 0 && (variant == 1) != (word_response === RESP_OKAY))
        fail($sformatf("offset %0d: the word write answered %b, yet the store holds word %0d", offset,
                       word_response, variant));
      restore_probe(1'b0);
    end
  endtask

  // cfg_rst_n alone

  task automatic check_config_reset_values(string what);
    read_expect(ADDR_STATUS, 32'h0, {what, ": STATUS"}, RESP_OKAY, 32'h1);
    read_expect(ADDR_ENTRY, 32'h0, {what, ": ENTRY"});
    read_expect(ADDR_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS"});
    read_expect(ADDR_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
    read_expect(ADDR_UCODE_ADDR, 32'h0, {what, ": UCODE_ADDR"});
    read_expect(ADDR_UCODE_DATA0, 32'h0, {what, ": UCODE_DATA0"});
    read_expect(ADDR_UCODE_DATA1, 32'h0, {what, ": UCODE_DATA1"});
    read_expect(ADDR_UCODE_DATA2, 32'h0, {what, ": UCODE_DATA2"});
    read_expect(ADDR_UCODE_DATA3, 32'h0, {what, ": UCODE_DATA3"});
    entry_now = 0;
  endtask

  task automatic test_config_reset();
    beat_queue_t beats;
    result_t result;
    expected_t expected;
    int taken;
    bit received;
    int variant;
    logic [31:0] value;
    logic [1:0] response;

    load_common();
    commit();

    // Cut AXI traffic
    for (int offset = 0; offset < 6; offset++) begin
      note($sformatf("cfg_rst_n during AXI traffic, offset %0d", offset));
      traffic_stop = 1'b0;
      fork
        begin
          int count;
          count = 0;
          while (!traffic_stop) begin
            axi_write(count % 3 == 0 ? ADDR_ENTRY : (count % 3 == 1 ? ADDR_IRQ_ENABLE : ADDR_UCODE_DATA1),
                      32'h5 + count, response, 4'hf, offset % 2, count % 2);
            count++;
          end
        end
        begin
          while (!traffic_stop)
            axi_read(offset % 2 ? ADDR_ID : ADDR_STATUS, value, response, offset % 3);
        end
        begin
          wait_cfg(offset + 1);
          traffic_stop = 1'b1;
          pulse_config_reset(2, 1'b1);
          axi_read(ADDR_STATUS, value, response, 0, 1'b1);
          if (response !== RESP_OKAY || value !== 32'h0)
            fail($sformatf("the first read after cfg_rst_n gave %h, %b", value, response));
        end
      join
      check_config_reset_values("after cfg_rst_n in traffic");
      commit();
      probe_store(variant, "probe after cfg_rst_n in traffic");
      if (variant != 0)
        fail("the store changed under cfg_rst_n");
    end

    // Reset after odd and even numbers of word writes
    for (int writes = 1; writes <= 2; writes++) begin
      for (int gap = 0; gap < 2; gap++) begin
        note($sformatf("cfg_rst_n after %0d word writes, gap %0d", writes, gap));
        org(SCRATCH);
        if (writes == 1) begin
          put(make_word(OP_SUB, reg_ref(12), reg_ref(0), reg_ref(1), CTL_JUMP, PROBE_ENTRY + 1));
        end else begin
          put(op_word(OP_ADD, reg_ref(12), reg_ref(0), reg_ref(1)));
          put(make_word(OP_MUL, reg_ref(12), reg_ref(12), reg_ref(2), CTL_JUMP, PROBE_ENTRY + 1));
        end
        wait_idle();
        load_code();
        wait_cfg(gap);
        pulse_config_reset(2);
        first_read_expect(ADDR_UCODE_ADDR, 32'h0, "first read after cfg_rst_n");
        check_config_reset_values("after cfg_rst_n");
        commit();
        probe_store(variant, "probe after cfg_rst_n");
        if (variant != 0)
          fail("the store changed under cfg_rst_n");
        set_entry(SCRATCH);
        run_checked(probe_job(), CURVE_BLS, "words written before cfg_rst_n");
      end
    end

    // Reset after odd and even numbers of jobs
    for (int jobs = 1; jobs <= 2; jobs++) begin
      for (int clock_phase = 0; clock_phase < 2; clock_phase++) begin
        note($sformatf("cfg_rst_n after %0d jobs, cfg_clk phase %0d", jobs, clock_phase));
        wait_idle();
        commit();
        set_entry(ECHO_ENTRY);
        write_ok(ADDR_IRQ_ENABLE, 32'h3);
        ready_manual = 1'b1;
        res_ready <= 1'b0;
        for (int job = 0; job < jobs; job++) begin
          beats = random_job(CURVE_BLS);
          predict(beats, CURVE_BLS, ECHO_ENTRY, expected);
          send_beats(beats, CURVE_BLS, taken);
          while (res_valid !== 1'b1)
            @(negedge clk);
          align_clk(clock_phase);
          res_ready <= 1'b1;
          wait_result(result, received);
          if (received)
            check_result(result, expected, "job before cfg_rst_n");
          step_clk();
          res_ready <= 1'b0;
        end
        ready_manual = 1'b0;
        wait_cfg(6);
        if (irq !== 1'b1)
          fail("irq is low after a job with DONE enabled");
        pulse_config_reset(2);
        first_read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS in the first cycle after cfg_rst_n");
        write_ok(ADDR_IRQ_ENABLE, 32'h3);
        wait_cfg(40);
        if (irq !== 1'b0)
          fail("irq rose after cfg_rst_n with no job");
        read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after cfg_rst_n with no job");
        write_ok(ADDR_IRQ_ENABLE, 32'h0);
      end
    end

    // Keep a job running through cfg_rst_n
    for (int job_phase = 0; job_phase < 3; job_phase++) begin
      note($sformatf("cfg_rst_n while a job runs, case %0d", job_phase));
      wait_idle();
      commit();
      set_entry(MIX_ENTRY);
      beats = random_job(CURVE_BN);
      predict(beats, CURVE_BN, MIX_ENTRY, expected);
      fork
        begin
          beat_queue_t first;
          beat_queue_t rest;
          first = beats[0:8];
          rest = beats[9:17];
          send_beats(first, CURVE_BN, taken, 0, 1'b0);
          if (job_phase == 0)
            wait_clk(20);
          send_beats(rest, CURVE_BN, taken);
          wait_result(result, received);
          if (received)
            check_result(result, expected, "job through cfg_rst_n");
        end
        begin
          if (job_phase == 0) begin
            wait_clk(8);
            pulse_config_reset(2);
          end else if (job_phase == 1) begin
            wait_clk(80);
            pulse_config_reset(2);
          end else begin
            longint results_before;
            results_before = results_total;
            wait_clk(80);
            step_cfg();
            cfg_rst_n <= 1'b0;
            while (results_total == results_before)
              @(negedge clk);
            wait_cfg(10);
            cfg_rst_n <= 1'b1;
          end
          write_ok(ADDR_IRQ_ENABLE, 32'h1);
        end
      join
      wait_cfg(6);
      if (job_phase < 2) begin
        read_expect(ADDR_IRQ_STATUS, 32'h1, "DONE of a job that outlived cfg_rst_n");
        if (irq !== 1'b1)
          fail("irq is low after a job that outlived cfg_rst_n");
      end else begin
        read_expect(ADDR_IRQ_STATUS, 32'h0, "DONE of a job that ended in cfg_rst_n");
      end
      write_ok(ADDR_IRQ_STATUS, 32'h3);
      write_ok(ADDR_IRQ_ENABLE, 32'h0);
      read_expect(ADDR_STATUS, 32'h0, "IMAGE_VALID after cfg_rst_n in a job", RESP_OKAY, 32'h1);
    end

    // Cut a word write with cfg_rst_n
    for (int offset = 0; offset < 8; offset++) begin
      logic [1:0] word_response;
      note($sformatf("cfg_rst_n against a word write, offset %0d", offset));
      wait_idle();
      write_ok(ADDR_UCODE_ADDR, SCRATCH + 20);
      write_ok(ADDR_UCODE_DATA2, 32'h0);
      fork
        axi_write(ADDR_UCODE_DATA3, 32'h0, word_response);
        begin
          wait_clk(offset);
          pulse_config_reset(2);
        end
      join
      store_known[SCRATCH + 20] = 1'b0;
      read_expect(ADDR_ID, ID_VALUE, "ID after a cut word write");
      check_config_reset_values("after a cut word write");
    end
    commit();
    set_entry(MIX_ENTRY);
    run_checked(random_job(CURVE_BLS), CURVE_BLS, "job after the cut word writes");
  endtask

  // Both resets at their minimum lengths

  task automatic test_both_resets();
    beat_queue_t beats;
    beat_queue_t fresh;
    result_t result;
    expected_t expected;
    int taken;
    bit received;
    int variant;
    logic [31:0] value;
    logic [1:0] response;

    load_common();
    for (int clock_phase = 0; clock_phase < 2; clock_phase++) begin
      for (int activity = 0; activity < 4; activity++) begin
        note($sformatf("both resets, activity %0d, cfg_clk phase %0d", activity, clock_phase));
        wait_idle();
        commit();
        set_entry(MIX_ENTRY);
        write_ok(ADDR_IRQ_ENABLE, 32'h3);
        beats = random_job(CURVE_BLS);
        fresh = probe_job();
        store[PROBE_ENTRY] = probe_word(1'b0);
        predict(fresh, CURVE_BLS, PROBE_ENTRY, expected);

        // Start the activity to be cut
        if (activity == 0) begin
          beats = beats[0:10];
          send_beats(beats, CURVE_BLS, taken, 0, 1'b0);
        end else if (activity == 1) begin
          send_beats(beats, CURVE_BLS, taken);
          wait_clk(50);
        end else if (activity == 2) begin
          ready_manual = 1'b1;
          res_ready <= 1'b0;
          send_beats(beats, CURVE_BLS, taken);
          while (res_valid !== 1'b1)
            @(negedge clk);
          ready_manual = 1'b0;
          wait_clk(3);
        end else begin
          write_ok(ADDR_UCODE_ADDR, SCRATCH + 30);
        end

        fork
          begin
            if (activity == 3)
              axi_write(ADDR_UCODE_DATA3, 32'h0, response);
            else
              axi_read(ADDR_ID, value, response);
          end
          begin
            // Assert both resets
            if (clock_phase == 0) begin
              wait_cfg(1);
              rst_n <= 1'b0;
              cfg_rst_n <= 1'b0;
              wait_clk(4);
              rst_n <= 1'b1;
              cfg_rst_n <= 1'b1;
            end else begin
              wait_cfg(1);
              cfg_rst_n <= 1'b0;
              step_clk();
              rst_n <= 1'b0;
              wait_clk(3);
              cfg_rst_n <= 1'b1;
              step_clk();
              rst_n <= 1'b1;
            end
          end
        join
        store_known[SCRATCH + 30] = 1'b0;
        ready_manual = 1'b0;

        // Access both ports in the first cycle after the resets
        fork
          begin
            send_beats(fresh, CURVE_BLS, taken, 0, 1'b1, 1'b1);
            wait_result(result, received);
            if (received)
              check_result(result, expected, "job after both resets");
          end
          begin
            axi_read(ADDR_STATUS, value, response, 0, 1'b1);
            if (response !== RESP_OKAY || value !== 32'h0)
              fail($sformatf("the first read after both resets gave %h, %b", value, response));
            read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after both resets");
            read_expect(ADDR_ENTRY, 32'h0, "ENTRY after both resets");
            write_ok(ADDR_IRQ_ENABLE, 32'h1);
            wait_cfg(20);
            if (irq !== 1'b0)
              fail("irq rose after both resets with no job");
            commit();
            entry_now = PROBE_ENTRY;
          end
        join
        wait_cfg(6);
        read_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after the first job after both resets");
        write_ok(ADDR_IRQ_STATUS, 32'h3);
      end
    end
  endtask

  // Framing

  task automatic test_framing();
    beat_queue_t beats;
    beat_queue_t good;
    result_t result;
    expected_t expected;
    int taken;
    bit received;
    int lengths [8];
    int reference [2];

    load_common();
    commit();
    set_entry(MIX_ENTRY);

    // Measure good jobs on both curves
    for (int curve = 0; curve < 2; curve++) begin
      run_job(random_job(curve[0]), curve[0], "good job", result);
      reference[curve] = result.latency;
      note($sformatf("curve %0d latency %0d cycles", curve, result.latency));
    end

    // Send jobs of the wrong length
    lengths = '{1, 10, 17, 19, 25, 40, 2, 36};
    foreach (lengths[index]) begin
      bit curve;
      curve = index[0];
      note($sformatf("job of %0d beats", lengths[index]));
      beats.delete();
      for (int beat = 0; beat < lengths[index]; beat++)
        beats.push_back({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                         $urandom()});
      run_job(beats, curve, $sformatf("job of %0d beats", lengths[index]), result, index % 3 == 2 ? 30 : 0);
      if (result.latency != reference[curve])
        fail($sformatf("a job of %0d beats took %0d cycles, a good one %0d", lengths[index], result.latency,
                       reference[curve]));
      if (results.size() != 0)
        fail("a bad job gave more than one result");
      run_checked(random_job(~curve), ~curve, "good job after a bad one");
    end

    // Check the interrupt bits of a bad job
    write_ok(ADDR_IRQ_STATUS, 32'h3);
    beats = random_job(CURVE_BN);
    void'(beats.pop_back());
    run_checked(beats, CURVE_BN, "short job for ERROR");
    wait_cfg(4);
    read_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS after a short job");
    write_ok(ADDR_IRQ_STATUS, 32'h3);

    // Reset in mid-transfer while the sender keeps its beats
    for (int cut = 3; cut < 16; cut += 6) begin
      longint start_count;
      note($sformatf("rst_n at beat %0d with the sender holding on", cut));
      beats = random_job(CURVE_BLS);
      start_count = accepted_beats;
      fork
        send_beats(beats, CURVE_BLS, taken);
        begin
          while (accepted_beats < start_count + cut)
            @(negedge clk);
          step_clk();
          pulse_core_reset(4, 1'b1);
        end
      join
      wait_result(result, received);
      if (received && (result.error !== 1'b1 || result.data !== '0))
        fail("the beats left after rst_n did not give one error result");
      if (results.size() != 0)
        fail("the beats left after rst_n gave more than one result");
      run_checked(random_job(CURVE_BLS), CURVE_BLS, "good job after rst_n in mid-transfer");
    end
  endtask

  // Operand checks and the is-one flag

  task automatic test_operand_checks();
    element_t elements [ELEMENTS];
    element_t bad [6];
    int positions [3];
    result_t result;

    load_common();
    commit();

    // Read the last element in the first word of a program
    set_entry(FIRST_ENTRY);
    for (int job = 0; job < 4; job++)
      run_checked(random_job(job[0]), job[0], "last element read first");

    set_entry(ECHO_ENTRY);
    positions = '{0, 5, 11};

    // Accept the largest elements
    note("elements at p - 1");
    for (int curve = 0; curve < 2; curve++) begin
      elements = '{default: prime_of(curve[0]) - 1};
      run_checked(beats_of(elements), curve[0], "elements at p - 1");
    end

    // Accept high limbs on BLS12-381 and refuse them on BN254
    note("elements with limbs 4 and 5 nonzero");
    for (int element = 0; element < ELEMENTS; element++)
      elements[element] = (random_element(CURVE_BLS) >> 8) | (384'h1 << 256);
    run_checked(beats_of(elements), CURVE_BLS, "BLS12-381 elements with limb 4 set");
    for (int element = 0; element < ELEMENTS; element++)
      elements[element] = (PRIME_BN + element + 1) & {128'h0, {256{1'b1}}};
    run_checked(beats_of(elements), CURVE_BLS, "BLS12-381 elements between the primes");
    run_checked(beats_of(elements), CURVE_BN, "BN254 elements above p");

    // Refuse each bad element at several positions
    for (int curve = 0; curve < 2; curve++) begin
      bit c;
      c = curve[0];
      bad[0] = prime_of(c);
      bad[1] = prime_of(c) + 1;
      bad[2] = '1;
      bad[3] = c ? (384'h1 << 256) : (384'h1 << 381);
      bad[4] = c ? (384'h1 << 383) | 384'h5 : (384'h1 << 383);
      bad[5] = c ? {128'h0, {256{1'b1}}} : prime_of(c) + 384'h12345;
      foreach (bad[kind]) begin
        foreach (positions[index]) begin
          for (int element = 0; element < ELEMENTS; element++)
            elements[element] = random_element(c);
          elements[positions[index]] = bad[kind];
          run_checked(beats_of(elements), c, $sformatf("curve %0d bad element %0d at %0d", curve, kind, positions[index]));
        end
      end
      note($sformatf("curve %0d operand checks done", curve));
    end

    // Raise res_is_one for exactly one
    note("checking res_is_one");
    for (int curve = 0; curve < 2; curve++) begin
      elements = '{default: '0};
      elements[0] = 384'd1;
      run_checked(beats_of(elements), curve[0], "exactly one");
      elements[11] = 384'd1;
      run_checked(beats_of(elements), curve[0], "one with the last coefficient 1");
      elements[11] = 384'h1 << (curve ? 200 : 370);
      run_checked(beats_of(elements), curve[0], "one with a high bit in the last coefficient");
      elements[11] = '0;
      elements[6] = 384'h1 << 64;
      run_checked(beats_of(elements), curve[0], "one with a middle coefficient");
      elements[6] = '0;
      elements[0] = 384'd1 | (384'h1 << 128);
      run_checked(beats_of(elements), curve[0], "one with a high limb");
      elements[0] = 384'd3;
      run_checked(beats_of(elements), curve[0], "three");
      elements[0] = 384'd0;
      run_checked(beats_of(elements), curve[0], "zero");
      elements[0] = 384'd1;
      elements[4] = prime_of(curve[0]);
      run_checked(beats_of(elements), curve[0], "one with an operand error");
    end
  endtask

  // Arithmetic edges

  task automatic test_arithmetic();
    element_t values [2][6];
    int operations [$];
    int table_start;
    int program_start;
    element_t elements [ELEMENTS];

    // Edge values per curve
    for (int curve = 0; curve < 2; curve++) begin
      values[curve][0] = '0;
      values[curve][1] = 384'd1;
      values[curve][2] = prime_of(curve[0]) - 1;
      values[curve][3] = prime_of(curve[0]);
      values[curve][4] = (prime_of(curve[0]) << 1) - 1;
      values[curve][5] = random_element(curve[0]) + prime_of(curve[0]) - 384'h3;
    end

    // Constant table
    table_start = 700;
    org(table_start);
    for (int curve = 0; curve < 2; curve++)
      for (int index = 0; index < 6; index++)
        put_constant(values[curve][index]);
    load_code();

    // Operations coded as op, a and b in decimal digits
    for (int op = OP_MUL; op <= OP_SUB; op++)
      for (int a = 0; a < 6; a++)
        for (int b = 0; b < 6; b++)
          operations.push_back(op * 100 + a * 10 + b);
    for (int a = 0; a < 6; a++)
      operations.push_back(OP_RED * 100 + a * 10 + (5 - a));
    while (operations.size() % 12 != 0)
      operations.push_back(OP_MUL * 100 + 55);

    // One routine per twelve operations
    for (int routine = 0; routine < operations.size() / 12; routine++) begin
      program_start = 100 + 40 * routine;
      org(program_start);
      for (int index = 0; index < 6; index++) begin
        put(ldc_word(reg_ref(12 + index), table_start + 3 * index, PRED_BLS));
        put(ldc_word(reg_ref(12 + index), table_start + 18 + 3 * index, PRED_BN));
      end
      for (int index = 0; index < 12; index++) begin
        int code_value;
        code_value = operations[12 * routine + index];
        put(op_word(4'(code_value / 100), reg_ref(18 + index), reg_ref(12 + (code_value / 10) % 10),
                    reg_ref(12 + code_value % 10)));
      end
      put(emit_word(reg_ref(18)));
      put(end_word());
      load_code();
    end
    commit();

    // Run every routine on both curves
    for (int routine = 0; routine < operations.size() / 12; routine++) begin
      set_entry(100 + 40 * routine);
      for (int curve = 0; curve < 2; curve++) begin
        for (int element = 0; element < ELEMENTS; element++)
          elements[element] = random_element(curve[0]);
        run_checked(beats_of(elements), curve[0], $sformatf("arithmetic routine %0d on curve %0d", routine, curve));
      end
      note($sformatf("arithmetic routine %0d of %0d done", routine + 1, operations.size() / 12));
    end

    // Mix operands and products in one routine
    set_entry(MIX_ENTRY);
    load_common();
    commit();
    for (int curve = 0; curve < 2; curve++)
      run_checked(random_job(curve[0]), curve[0], "mixed products");
  endtask

  // Sequencer: calls, bases, loops, bit tests and predicates

  task automatic put_probe_bit(int index, int select, int accumulator);
    int start;
    start = here();
    put(make_word(OP_ADD, reg_ref(accumulator), reg_ref(accumulator), reg_ref(accumulator), CTL_SETLOOP, 0, index));
    put(ctl_word(CTL_BSET, start + 3, select));
    put(ctl_word(CTL_JUMP, start + 4));
    put(op_word(OP_ADD, reg_ref(accumulator), reg_ref(accumulator), reg_ref(0)));
  endtask

  task automatic test_sequencer();
    element_t elements [ELEMENTS];
    element_t constants [4];
    int entries [5];
    int loop_start;

    // Nested calls with base registers
    org(100);
    put(setbase_word(1, 20));
    put(setbase_word(2, 6, 1'b1, 1));
    put(setbase_word(3, 120));
    put(op_word(OP_ADD, reg_ref(0, 1), reg_ref(0), reg_ref(1)));
    put(make_word(OP_SUB, reg_ref(0, 2), reg_ref(2), reg_ref(3), CTL_CALL, 130));
    put(op_word(OP_ADD, reg_ref(1, 1), reg_ref(10, 3), reg_ref(0, 2)));
    put(op_word(OP_MUL, reg_ref(2, 1), reg_ref(40), reg_ref(41)));
    put(op_word(OP_ADD, reg_ref(35, 3), reg_ref(42), reg_ref(43)));
    put(setbase_word(0, 12, 1'b1, 3));
    put(op_word(OP_ADD, reg_ref(19), reg_ref(0), reg_ref(1)));
    put(op_word(OP_RED, reg_ref(20), reg_ref(40), reg_ref(40)));
    put(op_word(OP_ADD, reg_ref(21), reg_ref(41), reg_ref(42)));
    put(op_word(OP_SUB, reg_ref(24), reg_ref(56), reg_ref(57)));
    put(op_word(OP_ADD, reg_ref(25), reg_ref(58), reg_ref(59)));
    put(op_word(OP_MUL, reg_ref(26), reg_ref(60), reg_ref(61)));
    put(op_word(OP_ADD, reg_ref(27), reg_ref(62), reg_ref(63)));
    put(make_word(OP_ADD, reg_ref(28, 3), reg_ref(16), reg_ref(0), CTL_EMIT));
    put(make_word(OP_MUL, reg_ref(70), reg_ref(0), reg_ref(1), CTL_END));
    load_code();
    org(130);
    put(setbase_word(1, 40));
    put(op_word(OP_ADD, reg_ref(0, 1), reg_ref(6), reg_ref(7)));
    put(make_word(OP_MUL, reg_ref(1, 1), reg_ref(8), reg_ref(9), CTL_CALL, 150));
    put(op_word(OP_ADD, reg_ref(2, 1), reg_ref(40), reg_ref(0, 2)));
    put(op_word(OP_SUB, reg_ref(3, 1), reg_ref(41), reg_ref(42)));
    put(op_word(OP_ADD, reg_ref(4, 1), reg_ref(60), reg_ref(61)));
    put(make_word(OP_RED, reg_ref(5, 1), reg_ref(62), reg_ref(0), CTL_RET));
    load_code();
    org(150);
    put(setbase_word(1, 60));
    put(setbase_word(2, 4, 1'b1, 1));
    put(op_word(OP_ADD, reg_ref(0, 1), reg_ref(10), reg_ref(11)));
    put(make_word(OP_SUB, reg_ref(1, 1), reg_ref(0), reg_ref(5), CTL_CALL, 170));
    put(op_word(OP_ADD, reg_ref(0, 2), reg_ref(62), reg_ref(63)));
    put(make_word(OP_MUL, reg_ref(1, 2), reg_ref(60), reg_ref(61), CTL_RET));
    load_code();
    org(170);
    put(setbase_word(1, 2, 1'b1, 1));
    put(make_word(OP_ADD, reg_ref(0, 1), reg_ref(1), reg_ref(2), CTL_CALL, 180));
    put(make_word(OP_SUB, reg_ref(1, 1), reg_ref(0, 1), reg_ref(3), CTL_RET));
    load_code();
    org(180);
    put(setbase_word(3, 66));
    put(op_word(OP_ADD, reg_ref(0, 3), reg_ref(4), reg_ref(6)));
    put(op_word(OP_MUL, reg_ref(1, 3), reg_ref(5), reg_ref(7)));
    put(make_word(OP_ADD, reg_ref(46), reg_ref(8), reg_ref(9), CTL_RET));
    load_code();

    // Loops, nested through a call, and single bit tests
    org(200);
    put(make_word(OP_RED, reg_ref(12), reg_ref(1), reg_ref(0), CTL_SETLOOP, 0, 5));
    put(make_word(OP_ADD, reg_ref(12), reg_ref(12), reg_ref(0), CTL_LOOP, 201));
    put(op_word(OP_RED, reg_ref(13), reg_ref(2), reg_ref(0)));
    put(make_word(OP_RED, reg_ref(14), reg_ref(3), reg_ref(0), CTL_SETLOOP, 0, 3));
    put(make_word(OP_ADD, reg_ref(14), reg_ref(14), reg_ref(13), CTL_CALL, 230));
    put(make_word(OP_SUB, reg_ref(14), reg_ref(14), reg_ref(4), CTL_LOOP, 204));
    put(make_word(OP_RED, reg_ref(15), reg_ref(5), reg_ref(0), CTL_SETLOOP, 0, 1));
    put(make_word(OP_ADD, reg_ref(15), reg_ref(15), reg_ref(15), CTL_LOOP, 207));
    put(ctl_word(CTL_SETLOOP, 0, 2));
    put(make_word(OP_ADD, reg_ref(16), reg_ref(6), reg_ref(7), CTL_BSET, 211, 3));
    put(op_word(OP_ADD, reg_ref(16), reg_ref(16), reg_ref(0)));
    put(make_word(OP_SUB, reg_ref(17), reg_ref(8), reg_ref(9), CTL_BCLR, 213, 3));
    put(op_word(OP_ADD, reg_ref(17), reg_ref(17), reg_ref(1)));
    put(op_word(OP_ADD, reg_ref(18), reg_ref(10), reg_ref(11)));
    put(op_word(OP_MUL, reg_ref(19), reg_ref(12), reg_ref(13)));
    put(op_word(OP_MUL, reg_ref(20), reg_ref(14), reg_ref(15)));
    put(op_word(OP_MUL, reg_ref(21), reg_ref(16), reg_ref(17)));
    put(op_word(OP_ADD, reg_ref(22), reg_ref(19), reg_ref(20)));
    put(op_word(OP_SUB, reg_ref(23), reg_ref(21), reg_ref(22)));
    put(make_word(OP_MUL, reg_ref(12), reg_ref(12), reg_ref(23), CTL_EMIT));
    put(make_word(OP_ADD, reg_ref(71), reg_ref(0), reg_ref(1), CTL_END));
    load_code();
    org(230);
    put(ctl_word(CTL_SETLOOP, 0, 4));
    put(make_word(OP_ADD, reg_ref(13), reg_ref(13), reg_ref(2), CTL_LOOP, 231));
    put(ctl_word(CTL_RET));
    load_code();

    // Walk the four bit strings
    org(260);
    for (int accumulator = 12; accumulator < 16; accumulator++)
      put(make_word(OP_RED, reg_ref(accumulator), reg_ref(1), reg_ref(0),
                    accumulator == 15 ? CTL_SETLOOP : CTL_NEXT, 0, 70));
    loop_start = here();
    for (int select = 0; select < 4; select++) begin
      put(make_word(OP_ADD, reg_ref(12 + select), reg_ref(12 + select), reg_ref(12 + select), CTL_BCLR, here() + 2,
                    select));
      put(op_word(OP_ADD, reg_ref(12 + select), reg_ref(12 + select), reg_ref(0)));
    end
    put(ctl_word(CTL_LOOP, loop_start));
    for (int select = 0; select < 4; select++) begin
      put(make_word(OP_ADD, reg_ref(12 + select), reg_ref(12 + select), reg_ref(12 + select), CTL_BCLR, here() + 2,
                    select));
      put(op_word(OP_ADD, reg_ref(12 + select), reg_ref(12 + select), reg_ref(0)));
    end
    put(op_word(OP_RED, reg_ref(16), reg_ref(1), reg_ref(0)));
    put(op_word(OP_RED, reg_ref(17), reg_ref(1), reg_ref(0)));
    for (int index = 376; index < 386; index++)
      put_probe_bit(index, 3, 16);
    put_probe_bit(400, 3, 16);
    put_probe_bit(65535, 0, 16);
    for (int index = 62; index < 68; index++)
      put_probe_bit(index, 0, 17);
    put_probe_bit(63, 2, 17);
    put_probe_bit(64, 2, 17);
    put_probe_bit(0, 1, 17);
    put_probe_bit(7, 1, 17);
    for (int index = 18; index < 24; index++)
      put(op_word(OP_RED, reg_ref(index), reg_ref(index - 16), reg_ref(0)));
    put(emit_word(reg_ref(12)));
    put(end_word());
    load_code();

    // Predicates and reserved codes
    constants[0] = random_element(CURVE_BN);
    constants[1] = random_element(CURVE_BN);
    constants[2] = random_element(CURVE_BN);
    constants[3] = random_element(CURVE_BN);
    org(660);
    for (int index = 0; index < 4; index++)
      put_constant(constants[index]);
    load_code();
    org(600);
    for (int index = 13; index < 24; index++)
      put(op_word(OP_RED, reg_ref(index), reg_ref(index - 12), reg_ref(0)));
    put(op_word(OP_ADD, reg_ref(12), reg_ref(0), reg_ref(1), PRED_BLS));
    put(op_word(OP_SUB, reg_ref(12), reg_ref(0), reg_ref(1), PRED_BN));
    put(op_word(OP_ADD, reg_ref(13), reg_ref(2), reg_ref(3), PRED_NEVER));
    put(ctl_word(CTL_JUMP, here() + 4, 0, PRED_NEVER));
    put(op_word(OP_ADD, reg_ref(14), reg_ref(14), reg_ref(0)));
    put(ctl_word(CTL_CALL, 650, 0, PRED_BN));
    put(make_word(OP_ADD, reg_ref(16), reg_ref(16), reg_ref(2), CTL_JUMP, here() + 2, 0, PRED_BLS));
    put(op_word(OP_SUB, reg_ref(16), reg_ref(16), reg_ref(3)));
    put(op_word(4'd5, reg_ref(13), reg_ref(0), reg_ref(1)));
    put(op_word(4'd15, reg_ref(14), reg_ref(0), reg_ref(1)));
    put(op_word(OP_NOP, reg_ref(15), reg_ref(0), reg_ref(1)));
    put(make_word(OP_ADD, reg_ref(17), reg_ref(8), reg_ref(9), 4'd12, 640));
    put(make_word(OP_ADD, reg_ref(18), reg_ref(10), reg_ref(11), 4'd15, 640));
    put(ldc_word(reg_ref(19), 660, PRED_NEVER));
    put(ldc_word(reg_ref(20), 663, PRED_BN));
    put(ldc_word(reg_ref(20), 666, PRED_BLS));
    put(emit_word(reg_ref(0), PRED_NEVER));
    put(end_word(PRED_NEVER));
    put(make_word(OP_RED, reg_ref(21), reg_ref(9), reg_ref(0), CTL_SETLOOP, 0, 3));
    put(ctl_word(CTL_SETLOOP, 0, 7, PRED_NEVER));
    put(make_word(OP_ADD, reg_ref(21), reg_ref(21), reg_ref(0), CTL_LOOP, here()));
    put(setbase_word(1, 10, 1'b0, 0, PRED_NEVER));
    put(setbase_word(2, 11, 1'b0, 0, PRED_BN));
    put(op_word(OP_ADD, reg_ref(22, 1), reg_ref(0), reg_ref(1)));
    put(op_word(OP_ADD, reg_ref(23, 2), reg_ref(2), reg_ref(3)));
    put(ctl_word(CTL_SETLOOP, 0, 16, PRED_BLS));
    put(ctl_word(CTL_BSET, here() + 2, 0));
    put(op_word(OP_ADD, reg_ref(15), reg_ref(15), reg_ref(15)));
    put(emit_word(reg_ref(12)));
    put(end_word());
    load_code();
    org(650);
    put(make_word(OP_ADD, reg_ref(15), reg_ref(15), reg_ref(1), CTL_RET));
    load_code();

    // Constants across store macros, wrapped registers and a wrapped EMIT
    for (int index = 0; index < 4; index++) begin
      org(index == 3 ? 1021 : 254 + 256 * index);
      put_constant(constants[index]);
      load_code();
    end
    org(700);
    put(ldc_word(reg_ref(120), 254));
    put(ldc_word(reg_ref(121), 510));
    put(ldc_word(reg_ref(122), 766));
    put(ldc_word(reg_ref(123), 1021));
    put(setbase_word(1, 100));
    put(op_word(OP_ADD, reg_ref(24, 1), reg_ref(0), reg_ref(1)));
    put(op_word(OP_MUL, reg_ref(25, 1), reg_ref(120), reg_ref(121)));
    put(op_word(OP_SUB, reg_ref(26, 1), reg_ref(122), reg_ref(123)));
    put(op_word(OP_ADD, reg_ref(27, 1), reg_ref(28, 1), reg_ref(2)));
    put(ldc_word(reg_ref(29, 1), 254));
    put(emit_word(reg_ref(120)));
    put(end_word());
    load_code();
    commit();

    // Run each program on both curves
    entries = '{100, 200, 260, 600, 700};
    foreach (entries[index]) begin
      set_entry(entries[index]);
      for (int curve = 0; curve < 2; curve++) begin
        for (int element = 0; element < ELEMENTS; element++)
          elements[element] = random_element(curve[0]);
        elements[0] = 384'd1;
        elements[1] = 384'd0;
        run_checked(beats_of(elements), curve[0], $sformatf("program at %0d on curve %0d", entries[index], curve));
      end
      note($sformatf("program at %0d done", entries[index]));
    end
  endtask

  // Random programs
  // Each program is straight code with short loops, calls and base changes, which stresses the scoreboard,
  // the lanes and the write port. Predicated words only write registers that are already defined.
  bit defined [128];
  logic [6:0] generator_bases [4];

  function automatic int random_defined();
    int address;
    do address = $urandom_range(127); while (!defined[address]);
    return address;
  endfunction

  // Name an absolute register through a random base
  function automatic logic [8:0] through_base(int address);
    int base;
    base = $urandom_range(3);
    return {base[1:0], 7'((address - generator_bases[base]) & 'h7f)};
  endfunction

  function automatic logic [3:0] random_op();
    int pick;
    pick = $urandom_range(99);
    return pick < 35 ? OP_MUL : (pick < 60 ? OP_ADD : (pick < 85 ? OP_SUB : OP_RED));
  endfunction

  task automatic put_random_program(int start, int length, int subroutine, int constants);
    int destination;
    int pick;
    int base;
    logic [1:0] pred;
    org(start);
    for (int address = 0; address < 128; address++)
      defined[address] = (address < ELEMENTS);
    for (int index = 0; index < 4; index++)
      generator_bases[index] = '0;
    for (int step = 0; step < length; step++) begin
      pick = $urandom_range(99);
      destination = 12 + $urandom_range(47);
      if (pick < 60) begin
        put(op_word(random_op(), through_base(destination), through_base(random_defined()),
                    through_base(random_defined())));
        defined[destination] = 1'b1;
      end else if (pick < 68) begin
        pred = 2'($urandom_range(3));
        destination = random_defined();
        if (destination >= ELEMENTS)
          put(op_word(random_op(), through_base(destination), through_base(random_defined()),
                      through_base(random_defined()), pred));
      end else if (pick < 76) begin
        base = 1 + $urandom_range(2);
        if ($urandom_range(1)) begin
          generator_bases[base] = 7'($urandom_range(127));
          put(setbase_word(base, generator_bases[base]));
        end else begin
          pick = $urandom_range(3);
          destination = $urandom_range(127);
          put(setbase_word(base, destination, 1'b1, pick));
          generator_bases[base] = 7'((generator_bases[pick] + destination) & 'h7f);
        end
      end else if (pick < 82) begin
        destination = 60 + $urandom_range(3);
        put(ldc_word(through_base(destination), constants + 3 * $urandom_range(3)));
        defined[destination] = 1'b1;
      end else if (pick < 88) begin
        destination = random_defined();
        if (destination >= ELEMENTS) begin
          put(ctl_word(CTL_SETLOOP, 0, 2 + $urandom_range(3)));
          put(make_word(OP_ADD, through_base(destination), through_base(destination), through_base(random_defined()),
                        CTL_LOOP, here()));
        end
      end else if (pick < 94) begin
        put(make_word(random_op(), through_base(64), through_base(random_defined()), through_base(random_defined()),
                      CTL_CALL, subroutine));
        defined[64] = 1'b1;
        for (int address = 65; address < 68; address++)
          defined[address] = 1'b1;
      end else begin
        put(make_word(4'(5 + $urandom_range(10)), through_base(random_defined()), through_base(random_defined()),
                      through_base(random_defined()), 4'(12 + $urandom_range(3)), $urandom_range(1023)));
      end
    end
    for (int index = 0; index < ELEMENTS; index++)
      put(op_word($urandom_range(1) ? OP_RED : OP_ADD, reg_ref(100 + index), reg_ref(random_defined()),
                  reg_ref(random_defined())));
    put(emit_word(reg_ref(100)));
    put(end_word());
  endtask

  task automatic test_random_programs();
    int programs;
    int subroutine;
    int constants;
    element_t elements [ELEMENTS];

    // Common subroutine and constants
    subroutine = 40;
    constants = 60;
    org(subroutine);
    put(setbase_word(1, 65));
    put(op_word(OP_MUL, reg_ref(0, 1), reg_ref(1), reg_ref(2)));
    put(op_word(OP_SUB, reg_ref(1, 1), reg_ref(3), reg_ref(0, 1)));
    put(make_word(OP_ADD, reg_ref(2, 1), reg_ref(4), reg_ref(5), CTL_RET));
    load_code();
    org(constants);
    for (int index = 0; index < 4; index++)
      put_constant(random_element(CURVE_BN));
    load_code();

    // Load and run the programs in batches of twelve
    programs = 12;
    for (int batch = 0; batch < 2; batch++) begin
      wait_idle();
      for (int program_index = 0; program_index < programs; program_index++) begin
        put_random_program(100 + 64 * program_index, 30 + $urandom_range(10), subroutine, constants);
        if (code.size() > 64)
          fail("a random program is longer than its slot");
        load_code();
      end
      commit();
      note($sformatf("batch %0d of %0d random programs loaded", batch, programs));
      for (int program_index = 0; program_index < programs; program_index++) begin
        set_entry(100 + 64 * program_index);
        for (int curve = 0; curve < 2; curve++) begin
          for (int element = 0; element < ELEMENTS; element++)
            elements[element] = random_element(curve[0]);
          run_checked(beats_of(elements), curve[0], $sformatf("random program %0d.%0d on curve %0d", batch,
                                                                program_index, curve));
        end
      end
    end
    note("random programs done");
  endtask

  // Backpressure and gaps

  task automatic test_flow();
    int reference [2];
    result_t result;
    beat_queue_t beats;
    beat_queue_t second;
    expected_t expected;
    expected_t expected_second;
    int taken;
    bit received;
    bit curve;

    load_common();
    commit();
    set_entry(MIX_ENTRY);

    // Measure jobs without gaps
    for (int c = 0; c < 2; c++) begin
      run_job(random_job(c[0]), c[0], "job without gaps", result);
      reference[c] = result.latency;
      note($sformatf("curve %0d latency %0d cycles", c, result.latency));
    end

    // Random gaps and random res_ready
    for (int job = 0; job < 16; job++) begin
      curve = 1'($urandom());
      ready_percent = 10 + $urandom_range(70);
      run_job(random_job(curve), curve, $sformatf("job %0d with gaps", job), result, 10 + $urandom_range(60));
      if (result.latency != reference[curve])
        fail($sformatf("job %0d with gaps took %0d cycles, expected %0d", job, result.latency, reference[curve]));
    end
    ready_percent = 100;
    set_entry(FIRST_ENTRY);
    for (int job = 0; job < 6; job++)
      run_job(random_job(job[0]), job[0], $sformatf("job %0d reading the last element first", job), result, 40);
    set_entry(MIX_ENTRY);
    note("random gaps done");

    // Hold res_ready low for a long time
    ready_manual = 1'b1;
    res_ready <= 1'b0;
    beats = random_job(CURVE_BN);
    predict(beats, CURVE_BN, MIX_ENTRY, expected);
    send_beats(beats, CURVE_BN, taken);
    while (res_valid !== 1'b1)
      @(negedge clk);
    wait_clk(300);
    for (int beat = 0; beat < RESULT_BEATS; beat++) begin
      step_clk();
      res_ready <= 1'b1;
      step_clk();
      res_ready <= 1'b0;
      wait_clk($urandom_range(20));
    end
    step_clk();
    ready_manual = 1'b0;
    wait_result(result, received);
    if (received)
      check_result(result, expected, "job with res_ready held low");
    if (result.latency != reference[CURVE_BN])
      fail($sformatf("the held job took %0d cycles, expected %0d", result.latency, reference[CURVE_BN]));
    note("held res_ready done");

    // Back-to-back jobs
    beats = random_job(CURVE_BLS);
    second = random_job(CURVE_BN);
    predict(beats, CURVE_BLS, MIX_ENTRY, expected);
    predict(second, CURVE_BN, MIX_ENTRY, expected_second);
    send_beats(beats, CURVE_BLS, taken);
    send_beats(second, CURVE_BN, taken, 0, 1'b1, 1'b1);
    wait_result(result, received);
    if (received)
      check_result(result, expected, "first of two back-to-back jobs");
    wait_result(result, received);
    if (received)
      check_result(result, expected_second, "second of two back-to-back jobs");
    if (result.latency != reference[CURVE_BN])
      fail($sformatf("the second back-to-back job took %0d cycles, expected %0d", result.latency,
                     reference[CURVE_BN]));
  endtask

  // Image-based runs

  uword_t image_words [1024];
  logic [11:0] entry_lines [64];
  beat_t vector_lines [8192];

  // Read the image and the entry list, or stop the run
  task automatic read_image(output bit ready);
    ready = 1'b0;
    if (!file_present("tests/cases/ucode_image.hex") || !file_present("tests/cases/ucode_entries.hex")) begin
      fail("tests/cases/ucode_image.hex or ucode_entries.hex is missing, so this run cannot check anything");
      return;
    end
    for (int index = 0; index < 1024; index++)
      image_words[index] = '0;
    for (int index = 0; index < 64; index++)
      entry_lines[index] = '1;
    $readmemh("tests/cases/ucode_image.hex", image_words);
    $readmemh("tests/cases/ucode_entries.hex", entry_lines);
    ready = 1'b1;
  endtask

  task automatic read_vectors(string path, output bit ready);
    ready = 1'b0;
    if (!file_present(path)) begin
      fail({path, " is missing, so this run cannot check anything"});
      return;
    end
    for (int index = 0; index < 8192; index++)
      vector_lines[index] = '1;
    $readmemh(path, vector_lines);
    ready = 1'b1;
  endtask

  task automatic load_image();
    word_queue_t words;
    for (int index = 0; index < 1024; index++)
      words.push_back(image_words[index]);
    note("loading the microcode image");
    load_words(0, words);
    commit();
  endtask

  // Latencies of the records run so far, by curve and entry index
  int latencies [2][16];

  function automatic void clear_latencies();
    for (int curve = 0; curve < 2; curve++)
      for (int index = 0; index < 16; index++)
        latencies[curve][index] = -1;
  endfunction

  // Run the records of the listed entries from a vector file
  // A limit above zero skips further records of an entry whose first record took longer.
  task automatic run_records(input int wanted [$], input int curve_wanted, input int repeat_limit = 0);
    int line;
    int record;
    int entry_index;
    bit curve;
    beat_queue_t beats;
    expected_t expected;
    result_t result;
    bit received;
    bit selected;
    int taken;
    line = 0;
    record = 0;
    while (line + 37 < 8192 && vector_lines[line] != 256'hff) begin
      entry_index = int'(vector_lines[line][7:4]);
      curve = vector_lines[line][0];
      selected = (wanted.size() == 0);
      foreach (wanted[index])
        if (wanted[index] == entry_index)
          selected = 1'b1;
      if (repeat_limit > 0 && latencies[curve][entry_index] > repeat_limit)
        selected = 1'b0;
      if (selected && (curve_wanted < 0 || curve == curve_wanted[0])) begin
        beats.delete();
        for (int beat = 0; beat < RESULT_BEATS; beat++)
          beats.push_back(vector_lines[line + 1 + beat]);
        for (int beat = 0; beat < RESULT_BEATS; beat++)
          expected.data[256 * beat +: 256] = vector_lines[line + 19 + beat];
        expected.is_one = vector_lines[line + 37][4];
        expected.error = vector_lines[line + 37][0];
        wait_idle();
        set_entry(int'(entry_lines[entry_index][9:0]));
        send_beats(beats, curve, taken);
        wait_result(result, received, 3000000);
        if (received)
          check_result(result, expected, $sformatf("record %0d (entry %0d, curve %0d)", record, entry_index, curve));
        note($sformatf("record %0d, entry %0d, curve %0d: %0d cycles", record, entry_index, curve, result.latency));
        if (latencies[curve][entry_index] >= 0 && latencies[curve][entry_index] != result.latency)
          fail($sformatf("entry %0d on curve %0d took %0d cycles here and %0d before", entry_index, curve,
                         result.latency, latencies[curve][entry_index]));
        latencies[curve][entry_index] = result.latency;
      end
      line += 38;
      record++;
    end
    if (vector_lines[line] != 256'hff)
      fail("the vector file does not end with ff where a record should start");
  endtask

  task automatic test_workload();
    bit ready;
    int wanted [$];
    read_image(ready);
    if (!ready)
      return;
    read_vectors("tests/cases/tests.hex", ready);
    if (!ready)
      return;
    load_image();
    clear_latencies();
    wanted = '{1, 2};
    run_records(wanted, CURVE_BLS);
    if (latencies[CURVE_BLS][1] < 0 || latencies[CURVE_BLS][2] < 0)
      fail("tests.hex holds no BLS12-381 record for test_fp12_mul_1 or test_fp12_mul_9");
    else
      $display("FIGURE fp12_mul_cycles %0d", (latencies[CURVE_BLS][2] - latencies[CURVE_BLS][1]) / 8);
  endtask

  // Every other test entry of the image, on both curves
  task automatic test_image_entries();
    bit ready;
    int wanted [$];
    read_image(ready);
    if (!ready)
      return;
    read_vectors("tests/cases/tests.hex", ready);
    if (!ready)
      return;
    load_image();
    clear_latencies();
    wanted = '{1, 2};
    run_records(wanted, CURVE_BN);
    wanted = '{FP12_MUL_1_LINE};
    run_records(wanted, CURVE_BLS);
    wanted.delete();
    for (int index = 3; index < 16; index++)
      if (entry_lines[index] != '1)
        wanted.push_back(index);
    if (wanted.size() == 0)
      fail("ucode_entries.hex lists no test entry after test_fp12_mul_9");
    run_records(wanted, -1, 20000);

    // Check that the product by a line ran on both curves and beat the general product
    for (int curve = 0; curve < 2; curve++) begin
      if (latencies[curve][FP12_MUL_LINE_LINE] < 0 || latencies[curve][FP12_MUL_1_LINE] < 0)
        fail($sformatf("tests.hex holds no record of test_fp12_mul_line or test_fp12_mul_1 on curve %0d", curve));
      else if (latencies[curve][FP12_MUL_LINE_LINE] >= latencies[curve][FP12_MUL_1_LINE])
        fail($sformatf("test_fp12_mul_line took %0d cycles on curve %0d, not fewer than the %0d of test_fp12_mul_1",
                       latencies[curve][FP12_MUL_LINE_LINE], curve, latencies[curve][FP12_MUL_1_LINE]));
      else
        note($sformatf("test_fp12_mul_line: %0d cycles on curve %0d, test_fp12_mul_1 %0d",
                       latencies[curve][FP12_MUL_LINE_LINE], curve, latencies[curve][FP12_MUL_1_LINE]));
    end
  endtask

  task automatic test_job(string path);
    bit ready;
    int wanted [$];
    read_image(ready);
    if (!ready)
      return;
    read_vectors(path, ready);
    if (!ready)
      return;
    load_image();
    clear_latencies();
    wanted = '{0};
    run_records(wanted, -1);
  endtask

  // Each run has a process of its own, which keeps the compiled processes small
  bit run_started = 1'b0;
  bit run_done = 1'b0;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($urandom(seed));
    clear_store();
    if (test_name inside {"job_bls", "job_bn"})
      watchdog_cycles = 20000000;
    if (test_name == "image_entries")
      watchdog_cycles = 2000000;
    $display("[0] %s: starting with seed %0d", test_name, seed);
    if (!(test_name inside {"workload", "registers", "core_reset", "config_reset", "both_resets", "framing",
                            "operand_checks", "arithmetic", "sequencer", "flow", "random_programs",
                            "image_entries", "job_bls", "job_bn"})) begin
      fail($sformatf("unknown test '%s'", test_name));
      $display("BENCH FAIL: no such run");
      $finish;
    end
    start_up();
    run_started = 1'b1;
    wait (run_done);
    wait_clk(20);
    if (results.size() != 0)
      fail($sformatf("%0d results were left unchecked", results.size()));
    if (failures == 0) begin
      note($sformatf("done after %0d cycles", cycle));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

  initial begin : run_workload
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_done = 1'b1;
    end
  end

  initial begin : run_registers
    wait (run_started);
    if (test_name == "registers") begin
      test_registers();
      run_done = 1'b1;
    end
  end

  initial begin : run_core_reset
    wait (run_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      run_done = 1'b1;
    end
  end

  initial begin : run_config_reset
    wait (run_started);
    if (test_name == "config_reset") begin
      test_config_reset();
      run_done = 1'b1;
    end
  end

  initial begin : run_both_resets
    wait (run_started);
    if (test_name == "both_resets") begin
      test_both_resets();
      run_done = 1'b1;
    end
  end

  initial begin : run_framing
    wait (run_started);
    if (test_name == "framing") begin
      test_framing();
      run_done = 1'b1;
    end
  end

  initial begin : run_operand_checks
    wait (run_started);
    if (test_name == "operand_checks") begin
      test_operand_checks();
      run_done = 1'b1;
    end
  end

  initial begin : run_arithmetic
    wait (run_started);
    if (test_name == "arithmetic") begin
      test_arithmetic();
      run_done = 1'b1;
    end
  end

  initial begin : run_sequencer
    wait (run_started);
    if (test_name == "sequencer") begin
      test_sequencer();
      run_done = 1'b1;
    end
  end

  initial begin : run_flow
    wait (run_started);
    if (test_name == "flow") begin
      test_flow();
      run_done = 1'b1;
    end
  end

  initial begin : run_random_programs
    wait (run_started);
    if (test_name == "random_programs") begin
      test_random_programs();
      run_done = 1'b1;
    end
  end

  initial begin : run_image_entries
    wait (run_started);
    if (test_name == "image_entries") begin
      test_image_entries();
      run_done = 1'b1;
    end
  end

  initial begin : run_job_bls
    wait (run_started);
    if (test_name == "job_bls") begin
      test_job("tests/cases/jobs_bls.hex");
      run_done = 1'b1;
    end
  end

  initial begin : run_job_bn
    wait (run_started);
    if (test_name == "job_bn") begin
      test_job("tests/cases/jobs_bn.hex");
      run_done = 1'b1;
    end
  end

endmodule
