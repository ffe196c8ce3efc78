--- a/rtl/config_port.sv
+++ b/rtl/config_port.sv
@@ -38,7 +38,10 @@
   output logic [UCODE_ADDR_W-1:0] ucode_write_addr,
   output logic [UCODE_W-1:0]      ucode_write_data,
   input  logic                    job_done,
-  input  logic                    job_done_error
+  input  logic                    job_done_error,
+  input  logic                    result_last_taken,
+  input  logic                    result_is_one,
+  input  logic                    result_error
 );
 
   // Map the registers
@@ -56,7 +59,7 @@
 
   localparam logic [1:0]  RESP_OKAY   = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
-  localparam logic [31:0] ID_VALUE    = {24'h4E5045, 4'(LANES), 4'h1};
+  localparam logic [31:0] ID_VALUE    = {24'h4E5045, 4'(LANES), 4'h2};
 
   // Keep cfg_clk state
   logic                    awready_q;
@@ -91,6 +94,8 @@
   logic                    job_done_q;
   logic                    job_done_error_q;
   logic                    done_error_q;
+  logic                    last_is_one_q;
+  logic                    last_error_q;
 
   // Connect the crossings
   logic                    request_toggle;
@@ -208,6 +213,8 @@
         read_value[0] = image_valid_q;
         read_value[1] = engine_busy;
         read_value[2] = !rst_n;
+        read_value[3] = last_is_one_q;
+        read_value[4] = last_error_q;
       end
       ADDR_CONTROL: begin
         read_value = '0;
@@ -433,6 +440,18 @@
     .arrived (done_arrived)
   );
 
+  // Keep the is-one and error flags of the last job whose last result beat was taken. They are taken on clk,
+  // in the cycle of the handshake, and read by the AXI port as the other clk-side STATUS bits are.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_is_one_q <= 1'b0;
+      last_error_q  <= 1'b0;
+    end else if (result_last_taken) begin
+      last_is_one_q <= result_is_one;
+      last_error_q  <= result_error;
+    end
+  end
+
   // Drive the outputs
   assign s_axi_awready    = awready_q;
   assign s_axi_wready     = wready_q;
--- a/rtl/nephrite_pe.sv
+++ b/rtl/nephrite_pe.sv
@@ -170,7 +170,10 @@
     .ucode_write_addr (ucode_write_addr),
     .ucode_write_data (ucode_write_data),
     .job_done         (emit_done),
-    .job_done_error   (job_error)
+    .job_done_error   (job_error),
+    .result_last_taken (res_valid && res_ready && res_last),
+    .result_is_one     (res_is_one),
+    .result_error      (res_error)
   );
 
   operand_unpacker u_operand_unpacker (
