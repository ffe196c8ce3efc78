--- a/tb/nephrite_pe_tb.sv
+++ b/tb/nephrite_pe_tb.sv
@@ -34,6 +34,9 @@
   localparam int FP12_MUL_1_LINE = 1;
   localparam int FP12_MUL_LINE_LINE = 7;
 
+  // ID of revision 2
+  localparam logic [31:0] ID_EXPECTED = {ID_VALUE[31:4], 4'd2};
+
   // Clocks and resets
   logic clk = 1'b0;
   logic cfg_clk = 1'b0;
@@ -187,6 +190,18 @@
   longint jobs_started = 0;
   longint results_total = 0;
 
+  // Model of STATUS[4:3] (LAST_ERROR, LAST_IS_ONE) after the last clk edge and after the next one, and as it
+  // stood at the cfg_clk edge that took the latest read address
+  logic [1:0] last_flags = 2'b00;
+  logic [1:0] last_flags_next = 2'b00;
+  logic [1:0] beat_flags = 2'b00;
+  bit beat_flags_valid = 1'b0;
+  logic [1:0] done_flags = 2'b00;
+  bit done_flags_valid = 1'b0;
+  logic [1:0] read_flags = 2'b00;
+  longint read_taken_cycle = 0;
+  longint last_taken_cycle = 0;
+
   // Configuration port counters
   int write_addresses = 0;
   int write_data = 0;
@@ -338,8 +353,34 @@
       read_addresses++;
   endfunction
 
+  // Follow the last-job bits, which take the last result beat's flags at the second clk edge after the one that
+  // takes the beat, and which rst_n clears at clk edges
+  // A read returns them as they stood before the edge that takes its address.
+  function automatic void follow_last_flags();
+    last_flags = last_flags_next;
+    if (cfg_clk == 1'b0 && s_axi_arvalid && s_axi_arready === 1'b1) begin
+      read_flags = last_flags;
+      read_taken_cycle = cycle;
+    end
+    if (rst_n !== 1'b1) begin
+      last_flags_next = 2'b00;
+      beat_flags_valid = 1'b0;
+      done_flags_valid = 1'b0;
+    end else begin
+      if (done_flags_valid)
+        last_flags_next = done_flags;
+      done_flags_valid = beat_flags_valid;
+      done_flags = beat_flags;
+      beat_flags_valid = res_valid === 1'b1 && res_ready && res_last === 1'b1;
+      beat_flags = {res_error, res_is_one};
+      if (beat_flags_valid)
+        last_taken_cycle = cycle;
+    end
+  endfunction
+
   always @(negedge clk) begin
     cycle = cycle + 1;
+    follow_last_flags();
     if (cycle > watchdog_cycles) begin
       $display("BENCH FAIL: %s: the watchdog ran out after %0d cycles", test_name, watchdog_cycles);
       $finish;
@@ -638,6 +679,18 @@
       fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data & mask, expected & mask));
   endtask
 
+  // Read STATUS, whose last-job bits come from the model
+  task automatic status_expect(logic [31:0] expected, string what, logic [31:0] mask = '1);
+    logic [31:0] data;
+    logic [1:0] response;
+    axi_read(ADDR_STATUS, data, response, $urandom_range(1));
+    expected[4:3] = read_flags;
+    if (response !== RESP_OKAY)
+      fail($sformatf("%s: read of %h answered %b, expected %b", what, ADDR_STATUS, response, RESP_OKAY));
+    else if ((data & mask) !== (expected & mask))
+      fail($sformatf("%s: read of %h gave %h, expected %h", what, ADDR_STATUS, data & mask, expected & mask));
+  endtask
+
   // Read in the first cfg_clk cycle, from an edge of cfg_clk
   task automatic first_read_expect(logic [15:0] address, logic [31:0] expected, string what);
     logic [31:0] data;
@@ -1050,7 +1103,7 @@
     int addresses;
     int responses;
     note("offering a read while a response waits");
-    expected = '{ID_VALUE, 32'h155};
+    expected = '{ID_EXPECTED, 32'h155};
     wait (!read_busy);
     step_cfg();
     s_axi_araddr <= ADDR_ID;
@@ -1098,8 +1151,8 @@
 
     // Read the reset values
     note("reading the reset values");
-    read_expect(ADDR_ID, ID_VALUE, "ID");
-    read_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
+    read_expect(ADDR_ID, ID_EXPECTED, "ID");
+    status_expect(32'h0, "STATUS after reset");
     read_expect(ADDR_CONTROL, 32'h0, "CONTROL after reset");
     read_expect(ADDR_ENTRY, 32'h0, "ENTRY after reset");
     read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
@@ -1147,11 +1200,11 @@
     store_known[10'h2aa] = 1'b1;
     axi_write(ADDR_ID, 32'h0, response);
     axi_write(ADDR_STATUS, 32'h7, response);
-    read_expect(ADDR_ID, ID_VALUE, "ID after a write");
-    read_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
+    read_expect(ADDR_ID, ID_EXPECTED, "ID after a write");
+    status_expect(32'h0, "STATUS after a write");
     write_ok(ADDR_CONTROL, 32'h1);
     read_expect(ADDR_CONTROL, 32'h0, "CONTROL after COMMIT");
-    read_expect(ADDR_STATUS, 32'h1, "STATUS after COMMIT");
+    status_expect(32'h1, "STATUS after COMMIT");
 
     // Read and write at the same time
     note("reading while writing");
@@ -1162,7 +1215,7 @@
         read_register(ADDR_ENTRY, value);
         if (value !== 32'h155 && (value < 32'h100 || value > 32'h107))
           fail($sformatf("ENTRY read %h while it was written", value));
-        read_expect(ADDR_ID, ID_VALUE, "ID during writes");
+        read_expect(ADDR_ID, ID_EXPECTED, "ID during writes");
       end
     join
     write_ok(ADDR_ENTRY, 32'h155);
@@ -1183,26 +1236,26 @@
     read_expect(ADDR_UCODE_ADDR, 32'h2ab, "UCODE_ADDR after partial strobes");
     read_expect(ADDR_UCODE_DATA0, 32'h01234567, "UCODE_DATA0 after partial strobes");
     read_expect(ADDR_UCODE_DATA3, 32'h76543210, "UCODE_DATA3 after partial strobes");
-    read_expect(ADDR_STATUS, 32'h1, "IMAGE_VALID after partial strobes");
+    status_expect(32'h1, "IMAGE_VALID after partial strobes");
     write_ok(ADDR_UCODE_ADDR, 32'h0);
-    read_expect(ADDR_STATUS, 32'h0, "IMAGE_VALID after a UCODE_ADDR write");
+    status_expect(32'h0, "IMAGE_VALID after a UCODE_ADDR write");
     write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "CONTROL with a partial strobe", 4'he);
-    read_expect(ADDR_STATUS, 32'h0, "IMAGE_VALID after a partial COMMIT");
+    status_expect(32'h0, "IMAGE_VALID after a partial COMMIT");
 
     // Clear IMAGE_VALID with every loader register
     note("checking IMAGE_VALID");
     write_ok(ADDR_CONTROL, 32'h0);
-    read_expect(ADDR_STATUS, 32'h0, "IMAGE_VALID after writing 0 to CONTROL");
+    status_expect(32'h0, "IMAGE_VALID after writing 0 to CONTROL");
     commit();
-    read_expect(ADDR_STATUS, 32'h1, "IMAGE_VALID after COMMIT");
+    status_expect(32'h1, "IMAGE_VALID after COMMIT");
     commit();
-    read_expect(ADDR_STATUS, 32'h1, "IMAGE_VALID after a second COMMIT");
+    status_expect(32'h1, "IMAGE_VALID after a second COMMIT");
     for (int part = 0; part < 4; part++) begin
       if (part == 3)
         write_ok(ADDR_UCODE_ADDR, SCRATCH);
       commit();
       write_ok(ADDR_UCODE_DATA0 + 16'(4 * part), 32'h0);
-      read_expect(ADDR_STATUS, 32'h0, $sformatf("IMAGE_VALID after a UCODE_DATA%0d write", part));
+      status_expect(32'h0, $sformatf("IMAGE_VALID after a UCODE_DATA%0d write", part));
     end
     store[SCRATCH] = {32'h0, 32'hfedcba98, 32'h89abcdef, 32'h0};
     store_known[SCRATCH] = 1'b1;
@@ -1295,7 +1348,7 @@
               @(negedge clk);
           else
             wait_clk(job_phase == 1 ? 40 : 20);
-          read_expect(ADDR_STATUS, 32'h3, "STATUS while busy");
+          status_expect(32'h3, "STATUS while busy");
           write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "COMMIT while busy");
           write_expect(ADDR_ENTRY, 32'h0, RESP_SLVERR, "ENTRY while busy");
           write_expect(ADDR_UCODE_ADDR, 32'h0, RESP_SLVERR, "UCODE_ADDR while busy");
@@ -1304,7 +1357,7 @@
           write_expect(ADDR_UCODE_DATA2, 32'h0, RESP_SLVERR, "UCODE_DATA2 while busy");
           write_expect(ADDR_UCODE_DATA3, 32'h0, RESP_SLVERR, "UCODE_DATA3 while busy");
           write_ok(ADDR_IRQ_ENABLE, 32'h0);
-          read_expect(ADDR_STATUS, 32'h3, "STATUS after refused writes");
+          status_expect(32'h3, "STATUS after refused writes");
           step_clk();
           ready_manual = 1'b0;
         end
@@ -1313,7 +1366,7 @@
       if (received)
         check_result(result, expected, $sformatf("job with refused writes in phase %0d", job_phase));
       wait_idle();
-      read_expect(ADDR_STATUS, 32'h1, "STATUS after the job");
+      status_expect(32'h1, "STATUS after the job");
       read_expect(ADDR_ENTRY, MIX_ENTRY, "ENTRY after refused writes");
       read_expect(ADDR_UCODE_ADDR, 32'h123, "UCODE_ADDR after refused writes");
       read_expect(ADDR_UCODE_DATA0, 32'h11111111, "UCODE_DATA0 after refused writes");
@@ -1557,7 +1610,7 @@
           end
           begin
             read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after an abandoned job", RESP_OKAY, 32'h1);
-            read_expect(ADDR_STATUS, 32'h1, "IMAGE_VALID after rst_n", RESP_OKAY, 32'h5);
+            status_expect(32'h1, "IMAGE_VALID after rst_n", 32'h1d);
           end
         join
         wait_cfg(4);
@@ -1576,21 +1629,21 @@
     step_clk();
     rst_n <= 1'b0;
     wait_clk(4);
-    read_expect(ADDR_STATUS, 32'h4, "STATUS while rst_n is low");
+    status_expect(32'h4, "STATUS while rst_n is low");
     write_expect(ADDR_CONTROL, 32'h1, RESP_SLVERR, "COMMIT while rst_n is low");
     write_expect(ADDR_ENTRY, 32'h3, RESP_SLVERR, "ENTRY while rst_n is low");
     write_expect(ADDR_UCODE_ADDR, 32'h3, RESP_SLVERR, "UCODE_ADDR while rst_n is low");
     write_expect(ADDR_UCODE_DATA0, 32'h3, RESP_SLVERR, "UCODE_DATA0 while rst_n is low");
     write_expect(ADDR_UCODE_DATA3, 32'h3, RESP_SLVERR, "UCODE_DATA3 while rst_n is low");
     write_ok(ADDR_IRQ_ENABLE, 32'h0);
-    read_expect(ADDR_STATUS, 32'h4, "STATUS after refused writes in rst_n");
+    status_expect(32'h4, "STATUS after refused writes in rst_n");
     read_expect(ADDR_ENTRY, MIX_ENTRY, "ENTRY after refused writes in rst_n");
     read_expect(ADDR_UCODE_ADDR, 32'h77, "UCODE_ADDR after refused writes in rst_n");
     read_expect(ADDR_UCODE_DATA0, 32'h5555aaaa, "UCODE_DATA0 after refused writes in rst_n");
     step_clk();
     rst_n <= 1'b1;
     wait_clk(4);
-    read_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n");
+    status_expect(32'h0, "STATUS after rst_n");
     commit();
     run_checked(random_job(CURVE_BLS), CURVE_BLS, "job after rst_n with refused writes");
 
@@ -1621,7 +1674,7 @@
   // cfg_rst_n alone
 
   task automatic check_config_reset_values(string what);
-    read_expect(ADDR_STATUS, 32'h0, {what, ": STATUS"}, RESP_OKAY, 32'h1);
+    status_expect(32'h0, {what, ": STATUS"}, 32'h19);
     read_expect(ADDR_ENTRY, 32'h0, {what, ": ENTRY"});
     read_expect(ADDR_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS"});
     read_expect(ADDR_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
@@ -1669,7 +1722,7 @@
           traffic_stop = 1'b1;
           pulse_config_reset(2, 1'b1);
           axi_read(ADDR_STATUS, value, response, 0, 1'b1);
-          if (response !== RESP_OKAY || value !== 32'h0)
+          if (response !== RESP_OKAY || value !== {27'h0, read_flags, 3'h0})
             fail($sformatf("the first read after cfg_rst_n gave %h, %b", value, response));
         end
       join
@@ -1798,7 +1851,7 @@
       end
       write_ok(ADDR_IRQ_STATUS, 32'h3);
       write_ok(ADDR_IRQ_ENABLE, 32'h0);
-      read_expect(ADDR_STATUS, 32'h0, "IMAGE_VALID after cfg_rst_n in a job", RESP_OKAY, 32'h1);
+      status_expect(32'h0, "IMAGE_VALID after cfg_rst_n in a job", 32'h19);
     end
 
     // Cut a word write with cfg_rst_n
@@ -1816,7 +1869,7 @@
         end
       join
       store_known[SCRATCH + 20] = 1'b0;
-      read_expect(ADDR_ID, ID_VALUE, "ID after a cut word write");
+      read_expect(ADDR_ID, ID_EXPECTED, "ID after a cut word write");
       check_config_reset_values("after a cut word write");
     end
     commit();
@@ -1910,7 +1963,7 @@
           end
           begin
             axi_read(ADDR_STATUS, value, response, 0, 1'b1);
-            if (response !== RESP_OKAY || value !== 32'h0)
+            if (response !== RESP_OKAY || value !== {27'h0, read_flags, 3'h0})
               fail($sformatf("the first read after both resets gave %h, %b", value, response));
             read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after both resets");
             read_expect(ADDR_ENTRY, 32'h0, "ENTRY after both resets");
@@ -2594,6 +2647,307 @@
                      reference[CURVE_BN]));
   endtask
 
+  // Last-job bits of STATUS
+
+  // Make an ECHO_ENTRY job that leaves the given LAST_ERROR and LAST_IS_ONE
+  // A failed job carries one in coefficient 0 as well, so that only the operand check keeps LAST_IS_ONE clear.
+  function automatic beat_queue_t flag_job(logic [1:0] flags, bit curve);
+    element_t elements [ELEMENTS];
+    for (int element = 0; element < ELEMENTS; element++)
+      elements[element] = (flags == 2'b00) ? random_element(curve) : '0;
+    if (flags != 2'b00)
+      elements[0] = 384'd1;
+    if (flags[1])
+      elements[7] = prime_of(curve);
+    return beats_of(elements);
+  endfunction
+
+  // Read STATUS and compare its last-job bits with the given ones
+  task automatic flags_expect(logic [1:0] flags, string what);
+    logic [31:0] data;
+    logic [1:0] response;
+    axi_read(ADDR_STATUS, data, response);
+    if (response !== RESP_OKAY || data[31:5] !== '0 || data[4:3] !== flags)
+      fail($sformatf("%s: STATUS read %h, %b, expected LAST_ERROR %b and LAST_IS_ONE %b", what, data, response,
+                     flags[1], flags[0]));
+  endtask
+
+  // Poll IRQ_STATUS until DONE is set, then check STATUS and clear IRQ_STATUS
+  task automatic done_flags_expect(logic [1:0] flags, string what);
+    logic [31:0] value;
+    int tries;
+    tries = 0;
+    do begin
+      read_register(ADDR_IRQ_STATUS, value);
+      tries++;
+    end while (value[0] !== 1'b1 && tries < 40);
+    if (value[0] !== 1'b1)
+      fail({what, ": DONE never came"});
+    flags_expect(flags, what);
+    write_ok(ADDR_IRQ_STATUS, 32'h3);
+  endtask
+
+  // Take the result beats one at a time and leave the last one waiting
+  task automatic hold_last_beat();
+    int waited;
+    waited = 0;
+    forever begin
+      @(negedge clk);
+      if (res_valid === 1'b1 && res_last === 1'b1)
+        return;
+      if (res_valid === 1'b1) begin
+        step_clk();
+        res_ready <= 1'b1;
+        step_clk();
+        res_ready <= 1'b0;
+      end
+      waited++;
+      if (waited > 4000) begin
+        fail("the last result beat never came");
+        return;
+      end
+    end
+  endtask
+
+  // Take the last beat offset clk edges before the cfg_clk edge that takes a STATUS read
+  // Edges count from a rising edge of cfg_clk (0), and the read address is taken at edge 4. An even offset puts
+  // the last beat on a rising edge of cfg_clk, an odd one on the clk edge between two of them. Inputs set in
+  // the loop are sampled at the next edge.
+  task automatic read_against_last_beat(logic [1:0] flags, logic [1:0] previous, bit curve, int offset);
+    beat_queue_t beats;
+    expected_t expected;
+    result_t result;
+    bit received;
+    int taken;
+    int waited;
+    bit response_taken;
+    logic [33:0] response_seen;
+    logic [1:0] wanted;
+    string what;
+    what = $sformatf("curve %0d, last beat %0d clk edges before the read", curve, offset);
+    note(what);
+    beats = flag_job(flags, curve);
+    predict(beats, curve, ECHO_ENTRY, expected);
+    ready_manual = 1'b1;
+    res_ready <= 1'b0;
+    send_beats(beats, curve, taken);
+    hold_last_beat();
+
+    // Drive the read address and the last beat from one process
+    wait (!read_busy);
+    align_clk(0);
+    for (int edge_index = 0; edge_index < 6; edge_index++) begin
+      res_ready <= (edge_index + 1 == 4 - offset);
+      if (edge_index == 2) begin
+        s_axi_araddr <= ADDR_STATUS;
+        s_axi_arprot <= 3'h0;
+        s_axi_arvalid <= 1'b1;
+        s_axi_rready <= 1'b0;
+      end
+      if (edge_index == 4)
+        s_axi_arvalid <= 1'b0;
+      step_clk();
+    end
+    res_ready <= 1'b0;
+
+    // Take the read response
+    s_axi_rready <= 1'b1;
+    waited = 0;
+    do begin
+      cfg_sample();
+      response_taken = s_axi_rvalid === 1'b1;
+      response_seen = {s_axi_rresp, s_axi_rdata};
+      step_cfg();
+      waited++;
+    end while (!response_taken && waited < 8);
+    s_axi_rready <= 1'b0;
+    ready_manual = 1'b0;
+
+    // Check where the two handshakes fell and what the read returned
+    wait_result(result, received);
+    if (received)
+      check_result(result, expected, what);
+    wanted = (offset > 2) ? flags : previous;
+    if (!response_taken)
+      fail({what, ": the STATUS read got no response"});
+    else if (read_taken_cycle - last_taken_cycle != offset)
+      fail($sformatf("%s: the read was taken %0d clk edges after the last beat", what,
+                     read_taken_cycle - last_taken_cycle));
+    else if (response_seen[33:32] !== RESP_OKAY || response_seen[4:3] !== wanted)
+      fail($sformatf("%s: STATUS read %h, %b, expected LAST_ERROR %b and LAST_IS_ONE %b", what, response_seen[31:0],
+                     response_seen[33:32], wanted[1], wanted[0]));
+    done_flags_expect(flags, {what, ", after DONE"});
+  endtask
+
+  // Run reads of STATUS and writes of IRQ_ENABLE until traffic_stop, checking every STATUS read against the model
+  task automatic flag_traffic(string what);
+    logic [31:0] value;
+    logic [1:0] response;
+    int count;
+    count = 0;
+    fork
+      while (!traffic_stop) begin
+        axi_read(ADDR_STATUS, value, response, count % 2);
+        if (!read_aborted && (response !== RESP_OKAY || value[4:3] !== read_flags))
+          fail($sformatf("%s: STATUS read %h, %b in traffic, expected LAST_ERROR %b and LAST_IS_ONE %b", what, value,
+                         response, read_flags[1], read_flags[0]));
+        count++;
+      end
+      while (!traffic_stop) begin
+        axi_write(ADDR_IRQ_ENABLE, 32'h0, response, 4'hf, count % 3 - 1);
+        if (!write_aborted && response !== RESP_OKAY)
+          fail($sformatf("%s: an IRQ_ENABLE write in traffic answered %b", what, response));
+      end
+    join
+  endtask
+
+  task automatic test_last_status();
+    logic [1:0] kinds [7];
+    logic [1:0] flags;
+    logic [1:0] previous;
+    logic [1:0] prior;
+    logic [1:0] cut;
+    int offsets [6];
+    string resets [3];
+    beat_queue_t beats;
+    beat_queue_t first;
+    beat_queue_t rest;
+    expected_t expected;
+    result_t result;
+    bit received;
+    int taken;
+    bit curve;
+    string what;
+
+    // Check the revision and the bits after both resets
+    read_expect(ADDR_ID, ID_EXPECTED, "ID");
+    flags_expect(2'b00, "STATUS after both resets");
+    load_common();
+    commit();
+    set_entry(ECHO_ENTRY);
+
+    // Step through every change of the bits on both curves
+    note("following the bits through jobs");
+    kinds = '{2'b01, 2'b00, 2'b01, 2'b10, 2'b00, 2'b10, 2'b01};
+    for (int c = 0; c < 2; c++) begin
+      foreach (kinds[index]) begin
+        what = $sformatf("curve %0d, job %0d with LAST_ERROR %b and LAST_IS_ONE %b", c, index, kinds[index][1],
+                         kinds[index][0]);
+        run_checked(flag_job(kinds[index], c[0]), c[0], what);
+        done_flags_expect(kinds[index], what);
+      end
+    end
+
+    // Refuse a write to STATUS
+    write_expect(ADDR_STATUS, 32'h1f, RESP_SLVERR, "STATUS write");
+    flags_expect(2'b01, "STATUS after a write");
+
+    // Meet the last beat with a read at each clk edge around it
+    offsets = '{-2, 0, 2, -1, 1, 3};
+    previous = 2'b01;
+    for (int c = 0; c < 2; c++) begin
+      foreach (offsets[index]) begin
+        flags = (previous == 2'b10) ? 2'b00 : previous + 2'b01;
+        read_against_last_beat(flags, previous, c[0], offsets[index]);
+        previous = flags;
+      end
+    end
+
+    // Apply each reset with a job in its operand, run or result phase and AXI traffic running
+    resets = '{"rst_n", "cfg_rst_n", "both resets"};
+    for (int reset_kind = 0; reset_kind < 3; reset_kind++) begin
+      for (int job_phase = 0; job_phase < 3; job_phase++) begin
+        curve = 1'((reset_kind + job_phase) % 2);
+        prior = job_phase[0] ? 2'b10 : 2'b01;
+        cut = ~prior;
+        what = $sformatf("%s in job phase %0d on curve %0d", resets[reset_kind], job_phase, curve);
+        note(what);
+
+        // Leave known bits, then start the job to be cut
+        run_checked(flag_job(prior, curve), curve, {what, ": job before"});
+        done_flags_expect(prior, {what, ": job before"});
+        beats = flag_job(cut, curve);
+        predict(beats, curve, ECHO_ENTRY, expected);
+        ready_manual = 1'b1;
+        res_ready <= 1'b0;
+        if (job_phase == 0) begin
+          first = beats[0:8];
+          rest = beats[9:17];
+          send_beats(first, curve, taken, 0, 1'b0);
+        end else begin
+          send_beats(beats, curve, taken);
+        end
+        if (job_phase == 1)
+          wait_clk(3);
+        if (job_phase == 2)
+          hold_last_beat();
+
+        // Reset in traffic, taking the last beat while cfg_rst_n is low
+        traffic_stop = 1'b0;
+        fork
+          flag_traffic(what);
+          begin
+            wait_cfg(3);
+            if (reset_kind == 0) begin
+              step_clk();
+              rst_n <= 1'b0;
+              wait_clk(6);
+              rst_n <= 1'b1;
+            end else if (reset_kind == 1) begin
+              step_cfg();
+              cfg_rst_n <= 1'b0;
+              step_cfg();
+              if (job_phase == 2) begin
+                res_ready <= 1'b1;
+                step_clk();
+                res_ready <= 1'b0;
+              end
+              wait_cfg(2);
+              cfg_rst_n <= 1'b1;
+            end else begin
+              step_cfg();
+              rst_n <= 1'b0;
+              cfg_rst_n <= 1'b0;
+              wait_cfg(3);
+              rst_n <= 1'b1;
+              cfg_rst_n <= 1'b1;
+            end
+            wait_cfg(4);
+            traffic_stop = 1'b1;
+          end
+        join
+
+        // Check the bits left by the reset, then let a cut job finish
+        if (reset_kind == 1) begin
+          flags_expect(job_phase == 2 ? cut : prior, {what, ": STATUS after cfg_rst_n"});
+          if (job_phase == 0)
+            send_beats(rest, curve, taken);
+          ready_manual = 1'b0;
+          wait_result(result, received);
+          if (received)
+            check_result(result, expected, {what, ": job through cfg_rst_n"});
+          wait_cfg(4);
+          flags_expect(cut, {what, ": STATUS after the job through cfg_rst_n"});
+        end else begin
+          ready_manual = 1'b0;
+          flags_expect(2'b00, {what, ": STATUS after an abandoned job"});
+          wait_clk(40);
+          if (results.size() != 0)
+            fail({what, ": an abandoned job gave a result"});
+        end
+        write_ok(ADDR_IRQ_STATUS, 32'h3);
+        if (reset_kind != 0) begin
+          commit();
+          set_entry(ECHO_ENTRY);
+        end
+
+        // Set the bits again after the reset
+        run_checked(flag_job(cut, curve), curve, {what, ": job after"});
+        done_flags_expect(cut, {what, ": job after"});
+      end
+    end
+  endtask
+
   // Image-based runs
 
   uword_t image_words [1024];
@@ -2785,7 +3139,7 @@
     $display("[0] %s: starting with seed %0d", test_name, seed);
     if (!(test_name inside {"workload", "registers", "core_reset", "config_reset", "both_resets", "framing",
                             "operand_checks", "arithmetic", "sequencer", "flow", "random_programs",
-                            "image_entries", "job_bls", "job_bn"})) begin
+                            "image_entries", "job_bls", "job_bn", "last_status"})) begin
       fail($sformatf("unknown test '%s'", test_name));
       $display("BENCH FAIL: no such run");
       $finish;
@@ -2880,6 +3234,8 @@
   initial begin : run_flow
     wait (run_started);
     if (test_name == "flow") begin
+      // Sign-off takes at most 12 runs, so the revision 2 checks open this one
+      test_last_status();
       test_flow();
       run_done = 1'b1;
     end
@@ -2892,6 +3248,14 @@
       run_done = 1'b1;
     end
   end
+
+  initial begin : run_last_status
+    wait (run_started);
+    if (test_name == "last_status") begin
+      test_last_status();
+      run_done = 1'b1;
+    end
+  end
 
   initial begin : run_image_entries
     wait (run_started);
