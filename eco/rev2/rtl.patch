--- a/rtl/config_port.sv
+++ b/rtl/config_port.sv
@@ -38,7 +38,8 @@
   output logic [UCODE_ADDR_W-1:0] ucode_write_addr,
   output logic [UCODE_W-1:0]      ucode_write_data,
   input  logic                    job_done,
-  input  logic                    job_done_error
+  input  logic                    job_done_error,
+  input  logic                    job_done_one
 );
 
   // Map the registers
@@ -56,7 +57,7 @@
 
   localparam logic [1:0]  RESP_OKAY   = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
-  localparam logic [31:0] ID_VALUE    = {24'h4E5045, 4'(LANES), 4'h1};
+  localparam logic [31:0] ID_VALUE    = {24'h4E5045, 4'(LANES), 4'h2};
 
   // Keep cfg_clk state
   logic                    awready_q;
@@ -91,6 +92,8 @@
   logic                    job_done_q;
   logic                    job_done_error_q;
   logic                    done_error_q;
+  logic                    last_is_one_q;
+  logic                    last_error_q;
 
   // Connect the crossings
   logic                    request_toggle;
@@ -208,6 +211,8 @@
         read_value[0] = image_valid_q;
         read_value[1] = engine_busy;
         read_value[2] = !rst_n;
+        read_value[3] = last_is_one_q;
+        read_value[4] = last_error_q;
       end
       ADDR_CONTROL: begin
         read_value = '0;
@@ -433,6 +438,19 @@
     .arrived (done_arrived)
   );
 
+  // Keep the is-one and error flags of the last job whose last result beat was taken
+  // They are taken on clk with the held job done pulse, two cycles after the last beat, so that every input of
+  // the capture comes from a register; the job's flags hold until its successor's result starts.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_is_one_q <= 1'b0;
+      last_error_q  <= 1'b0;
+    end else if (job_done_q) begin
+      last_is_one_q <= job_done_one;
+      last_error_q  <= job_done_error_q;
+    end
+  end
+
   // Drive the outputs
   assign s_axi_awready    = awready_q;
   assign s_axi_wready     = wready_q;
--- a/rtl/nephrite_pe.sv
+++ b/rtl/nephrite_pe.sv
@@ -130,6 +130,7 @@
   logic         emit_start;
   logic [6:0]   emit_base;
   logic         emit_done;
+  logic         emit_one;
   logic         packer_read_en;
   logic [6:0]   packer_read_addr;
   logic [383:0] packer_data;
@@ -170,7 +171,8 @@
     .ucode_write_addr (ucode_write_addr),
     .ucode_write_data (ucode_write_data),
     .job_done         (emit_done),
-    .job_done_error   (job_error)
+    .job_done_error   (job_error),
+    .job_done_one     (emit_one)
   );
 
   operand_unpacker u_operand_unpacker (
@@ -386,7 +388,8 @@
     .res_last   (res_last),
     .res_is_one (res_is_one),
     .res_error  (res_error),
-    .emit_done  (emit_done)
+    .emit_done  (emit_done),
+    .emit_one   (emit_one)
   );
 
 endmodule
--- a/rtl/result_packer.sv
+++ b/rtl/result_packer.sv
@@ -17,7 +17,8 @@
   output logic                  res_last,
   output logic                  res_is_one,
   output logic                  res_error,
-  output logic                  emit_done
+  output logic                  emit_done,
+  output logic                  emit_one
 );
 
   localparam int PAIRS     = JOB_BEATS / 3;
@@ -230,4 +231,7 @@
   assign res_error  = res_error_q;
   assign emit_done  = emit_done_q;
 
+  // Give the is-one flag of the last result, which holds until the next emit starts
+  assign emit_one   = one_q && !error_q;
+
 endmodule
