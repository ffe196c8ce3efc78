// Configuration port

module config_port
  import nephrite_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [15:0]             s_axi_awaddr,
  input  logic [2:0]              s_axi_awprot,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  output logic [1:0]              s_axi_bresp,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  input  logic [15:0]             s_axi_araddr,
  input  logic [2:0]              s_axi_arprot,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  output logic                    irq,
  input  logic                    engine_busy,
  input  logic                    job_starting,
  output logic                    image_valid,
  output logic [UCODE_ADDR_W-1:0] entry,
  output logic                    ucode_write_en,
  output logic [UCODE_ADDR_W-1:0] ucode_write_addr,
  output logic [UCODE_W-1:0]      ucode_write_data,
  input  logic                    job_done,
  input  logic                    job_done_error
);

  // Map the registers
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

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE    = {24'h4E5045, 4'(LANES), 4'h1};

  // Keep cfg_clk state
  logic                    awready_q;
  logic                    aw_full_q;
  logic [15:0]             aw_addr_q;
  logic                    wready_q;
  logic                    w_full_q;
  logic [31:0]             w_data_q;
  logic [3:0]              w_strb_q;
  logic                    bvalid_q;
  logic [1:0]              bresp_q;
  logic                    write_step_q;
  logic                    write_refused_q;
  logic                    answer_wait_q;
  logic                    arready_q;
  logic                    rvalid_q;
  logic [1:0]              rresp_q;
  logic [31:0]             rdata_q;
  logic                    image_valid_q;
  logic                    image_valid_out_q;
  logic [UCODE_ADDR_W-1:0] entry_q;
  logic [1:0]              irq_status_q;
  logic [1:0]              irq_enable_q;
  logic                    irq_q;
  logic [UCODE_ADDR_W-1:0] ucode_addr_q;
  logic [UCODE_W-1:0]      staging_q;
  logic                    cfg_rst_n_q;

  // Keep clk state
  logic                    write_en_q;
  logic                    performed_q;
  logic                    job_done_q;
  logic                    job_done_error_q;
  logic                    done_error_q;

  // Connect the crossings
  logic                    request_toggle;
  logic                    request_copy;
  logic                    request_arrived;
  logic                    answer_arrived;
  logic                    done_toggle;
  logic                    done_arrived;

  logic                    aw_take;
  logic                    w_take;
  logic                    b_take;
  logic                    ar_take;
  logic                    r_take;
  logic                    aw_full_d;
  logic                    w_full_d;
  logic                    rvalid_d;
  logic                    write_go;
  logic                    strobe_ok;
  logic                    hit_control;
  logic                    hit_entry;
  logic                    hit_irq_status;
  logic                    hit_irq_enable;
  logic                    hit_ucode_addr;
  logic                    hit_data0;
  logic                    hit_data1;
  logic                    hit_data2;
  logic                    hit_data3;
  logic                    guarded;
  logic                    writable;
  logic                    refused;
  logic                    write_ok;
  logic                    request_send;
  logic                    answer_take;
  logic                    answer_wait_d;
  logic                    image_valid_d;
  logic [1:0]              irq_status_d;
  logic [1:0]              irq_enable_d;
  logic                    perform;
  logic                    written;
  logic [31:0]             read_value;
  logic                    read_hit;

  // Detect channel handshakes
  assign aw_take = s_axi_awvalid && awready_q;
  assign w_take  = s_axi_wvalid && wready_q;
  assign b_take  = bvalid_q && s_axi_bready;
  assign ar_take = s_axi_arvalid && arready_q;
  assign r_take  = rvalid_q && s_axi_rready;

  assign aw_full_d = (aw_full_q || aw_take) && !b_take;
  assign w_full_d  = (w_full_q || w_take) && !b_take;
  assign rvalid_d  = ar_take || (rvalid_q && !r_take);

  // Decode the open write
  assign write_go       = aw_full_q && w_full_q && !write_step_q && !bvalid_q && !answer_wait_q;
  assign strobe_ok      = w_strb_q == 4'hF;
  assign hit_control    = aw_addr_q == ADDR_CONTROL;
  assign hit_entry      = aw_addr_q == ADDR_ENTRY;
  assign hit_irq_status = aw_addr_q == ADDR_IRQ_STATUS;
  assign hit_irq_enable = aw_addr_q == ADDR_IRQ_ENABLE;
  assign hit_ucode_addr = aw_addr_q == ADDR_UCODE_ADDR;
  assign hit_data0      = aw_addr_q == ADDR_UCODE_DATA0;
  assign hit_data1      = aw_addr_q == ADDR_UCODE_DATA1;
  assign hit_data2      = aw_addr_q == ADDR_UCODE_DATA2;
  assign hit_data3      = aw_addr_q == ADDR_UCODE_DATA3;

  assign guarded  = hit_control || hit_entry || hit_ucode_addr || hit_data0 || hit_data1 || hit_data2 || hit_data3;
  assign writable = guarded || hit_irq_status || hit_irq_enable;
  assign refused  = !strobe_ok || !writable || (guarded && (engine_busy || !rst_n));
  assign write_ok = write_step_q && !write_refused_q;

  // Send the word write and take its answer. The answer is taken on the cfg_clk edge that also ends the store write, and
  // scan_en gates that write, so a write that scan_en blocked is answered as refused.
  assign request_send  = write_ok && hit_data3;
  assign written       = performed_q && !scan_en;
  assign answer_take   = answer_wait_q && answer_arrived;
  assign answer_wait_d = request_send || (answer_wait_q && !answer_take);

  // Compute the next register values
  always_comb begin
    image_valid_d = image_valid_q;
    if (write_ok && hit_control && w_data_q[0]) begin
      image_valid_d = 1'b1;
    end
    if (write_ok && (hit_ucode_addr || hit_data0 || hit_data1 || hit_data2)) begin
      image_valid_d = 1'b0;
    end
    if (answer_take && written) begin
      image_valid_d = 1'b0;
    end
  end

  always_comb begin
    irq_status_d = irq_status_q;
    if (write_ok && hit_irq_status) begin
      irq_status_d = irq_status_q & ~w_data_q[1:0];
    end
    if (done_arrived) begin
      irq_status_d = irq_status_d | {done_error_q, 1'b1};
    end
  end

  assign irq_enable_d = (write_ok && hit_irq_enable) ? w_data_q[1:0] : irq_enable_q;

  // Decode the read address
  always_comb begin
    read_value = '0;
    read_hit   = 1'b1;
    case (s_axi_araddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_STATUS: begin
        read_value[0] = image_valid_q;
        read_value[1] = engine_busy;
        read_value[2] = !rst_n;
      end
      ADDR_CONTROL: begin
        read_value = '0;
      end
      ADDR_ENTRY: begin
        read_value[UCODE_ADDR_W-1:0] = entry_q;
      end
      ADDR_IRQ_STATUS: begin
        read_value[1:0] = irq_status_q;
      end
      ADDR_IRQ_ENABLE: begin
        read_value[1:0] = irq_enable_q;
      end
      ADDR_UCODE_ADDR: begin
        read_value[UCODE_ADDR_W-1:0] = ucode_addr_q;
      end
      ADDR_UCODE_DATA0: begin
        read_value = staging_q[31:0];
      end
      ADDR_UCODE_DATA1: begin
        read_value = staging_q[63:32];
      end
      ADDR_UCODE_DATA2: begin
        read_value = staging_q[95:64];
      end
      ADDR_UCODE_DATA3: begin
        read_value = staging_q[127:96];
      end
      default: begin
        read_hit = 1'b0;
      end
    endcase
  end

  // Run the AXI channels
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      awready_q     <= 1'b0;
      aw_full_q     <= 1'b0;
      aw_addr_q     <= '0;
      wready_q      <= 1'b0;
      w_full_q      <= 1'b0;
      w_data_q      <= '0;
      w_strb_q      <= '0;
      bvalid_q        <= 1'b0;
      bresp_q         <= RESP_OKAY;
      write_step_q    <= 1'b0;
      write_refused_q <= 1'b0;
      answer_wait_q   <= 1'b0;
      arready_q     <= 1'b0;
      rvalid_q      <= 1'b0;
      rresp_q       <= RESP_OKAY;
      rdata_q       <= '0;
    end else begin
      aw_full_q     <= aw_full_d;
      awready_q     <= !aw_full_d;
      w_full_q      <= w_full_d;
      wready_q      <= !w_full_d;
      rvalid_q      <= rvalid_d;
      arready_q     <= !rvalid_d;
      answer_wait_q <= answer_wait_d;

      // Hold the address and data of the open write
      if (aw_take) begin
        aw_addr_q <= s_axi_awaddr;
      end
      if (w_take) begin
        w_data_q <= s_axi_wdata;
        w_strb_q <= s_axi_wstrb;
      end

      // Decide on a write, then apply it in the next cycle. Registering the decision keeps rst_n and BUSY off
      // the enables of the register bits.
      write_step_q <= write_go;
      if (write_go) begin
        write_refused_q <= refused;
      end

      // Respond to a write
      if (write_step_q && !request_send) begin
        bvalid_q <= 1'b1;
        bresp_q  <= write_refused_q ? RESP_SLVERR : RESP_OKAY;
      end else if (answer_take) begin
        bvalid_q <= 1'b1;
        bresp_q  <= written ? RESP_OKAY : RESP_SLVERR;
      end else if (b_take) begin
        bvalid_q <= 1'b0;
      end

      // Respond to a read
      if (ar_take) begin
        rdata_q <= read_value;
        rresp_q <= read_hit ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // Update the registers
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      image_valid_q     <= 1'b0;
      image_valid_out_q <= 1'b0;
      entry_q           <= '0;
      irq_status_q      <= '0;
      irq_enable_q      <= '0;
      irq_q             <= 1'b0;
      ucode_addr_q      <= '0;
      staging_q         <= '0;
    end else begin
      image_valid_q <= image_valid_d;
      irq_status_q  <= irq_status_d;
      irq_enable_q  <= irq_enable_d;
      irq_q         <= |(irq_status_d & irq_enable_d);

      // Hide the image from the core while a word write is open. A refused write restores the flag.
      image_valid_out_q <= image_valid_d && !answer_wait_d;

      if (write_ok && hit_entry) begin
        entry_q <= w_data_q[UCODE_ADDR_W-1:0];
      end

      // Stage the microcode word
      if (write_ok && hit_ucode_addr) begin
        ucode_addr_q <= w_data_q[UCODE_ADDR_W-1:0];
      end
      if (write_ok && hit_data0) begin
        staging_q[31:0] <= w_data_q;
      end
      if (write_ok && hit_data1) begin
        staging_q[63:32] <= w_data_q;
      end
      if (write_ok && hit_data2) begin
        staging_q[95:64] <= w_data_q;
      end

      // Commit the word once the core has written it
      if (answer_take && written) begin
        staging_q[127:96] <= w_data_q;
        ucode_addr_q      <= ucode_addr_q + UCODE_ADDR_W'(1);
      end
    end
  end

  // Send the word write toward clk
  toggle_sender u_request_sender (
    .clk    (cfg_clk),
    .rst_n  (cfg_rst_n),
    .send   (request_send),
    .toggle (request_toggle)
  );

  // Give the clk side cfg_rst_n through a cfg_clk register. The 680 ps input delay of cfg_rst_n leaves too little
  // of the next clk cycle, and the register shows the cfg_clk side as its last edge left it, in reset or not.
  always_ff @(posedge cfg_clk) begin
    cfg_rst_n_q <= cfg_rst_n;
  end

  toggle_receiver u_request_receiver (
    .clk     (clk),
    .toggle  (request_toggle),
    .enable  (rst_n && cfg_rst_n_q),
    .copy    (request_copy),
    .arrived (request_arrived)
  );

  // Perform or refuse the word write
  assign perform = request_arrived && !scan_en && !engine_busy && !job_starting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en_q  <= 1'b0;
      performed_q <= 1'b0;
    end else begin
      write_en_q <= perform;
      if (request_arrived) begin
        performed_q <= perform;
      end
    end
  end

  // Take the answer while rst_n is low too, so that a word written just before rst_n falls still gets OKAY.
  // The answer toggle is the clk side's copy of the request toggle, which rst_n never forces.
  toggle_receiver u_answer_receiver (
    .clk     (cfg_clk),
    .toggle  (request_copy),
    .enable  (cfg_rst_n),
    .copy    (),
    .arrived (answer_arrived)
  );

  // Hold the job done pulse for one clk cycle, so that cfg_rst_n_q shows the cfg_clk side as it was at the pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_done_q       <= 1'b0;
      job_done_error_q <= 1'b0;
    end else begin
      job_done_q       <= job_done;
      job_done_error_q <= job_done_error;
    end
  end

  // Send the job done event toward cfg_clk, or drop it when the cfg_clk side was in reset
  toggle_sender u_done_sender (
    .clk    (clk),
    .rst_n  (rst_n),
    .send   (job_done_q && cfg_rst_n_q),
    .toggle (done_toggle)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_error_q <= 1'b0;
    end else if (job_done_q && cfg_rst_n_q) begin
      done_error_q <= job_done_error_q;
    end
  end

  toggle_receiver u_done_receiver (
    .clk     (cfg_clk),
    .toggle  (done_toggle),
    .enable  (cfg_rst_n && rst_n),
    .copy    (),
    .arrived (done_arrived)
  );

  // Drive the outputs
  assign s_axi_awready    = awready_q;
  assign s_axi_wready     = wready_q;
  assign s_axi_bvalid     = bvalid_q;
  assign s_axi_bresp      = bresp_q;
  assign s_axi_arready    = arready_q;
  assign s_axi_rvalid     = rvalid_q;
  assign s_axi_rresp      = rresp_q;
  assign s_axi_rdata      = rdata_q;
  assign irq              = irq_q;
  assign image_valid      = image_valid_out_q;
  assign entry            = entry_q;
  assign ucode_write_addr = ucode_addr_q;
  assign ucode_write_data = {w_data_q, staging_q[95:0]};

  // Gate the write enable after its register, because scan shifting loads that register with any value
  assign ucode_write_en = write_en_q && !scan_en;

endmodule
