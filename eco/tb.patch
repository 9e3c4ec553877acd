diff -ru a/tb/eolienne_ndc_tb.sv b/tb/eolienne_ndc_tb.sv
--- a/tb/eolienne_ndc_tb.sv
+++ b/tb/eolienne_ndc_tb.sv
@@ -800,6 +800,11 @@
         report_error($sformatf("px_ready high at clk edge %0d after the rst_n release", clk_since_release));
       if (clk_since_release == 3) core_checks = 1;
 
+      // st_idle around core resets
+      if (clk_cycle > 2 && !rst_n && st_idle !== 1'b0) report_error("st_idle high while rst_n is low");
+      if (!scan_mode && clk_since_release <= 3 && st_idle !== 1'b0)
+        report_error($sformatf("st_idle high at clk edge %0d after the rst_n release", clk_since_release));
+
       // the head FIFO reads empty while it is cleared and until a pixel beat is taken
       if (((core_clear && clk_since_core_assert >= 2) || (head_clear && clk_since_head_assert >= 5)) &&
           st_fifo_empty !== 1'b1)
@@ -1262,7 +1267,7 @@
     settle("bad LINE_BEATS");
     clear_errors();
     send_register(8'h02, 0);
-    send_register(8'h11, 1);
+    send_register(8'h12, 1);
     send_register(8'hff, 1);
     send_lines(1, 0, 16);
     settle("bad register address");
@@ -1863,19 +1868,132 @@
     settle("random end");
   endtask
 
-  initial begin : main
-    $timeformat(-9, 1, " ns", 12);
-    model = new();
-    stimulus = new();
-    scoreboard = new();
-    void'($value$plusargs("seed=%d", seed));
-    if ($value$plusargs("max_errors=%d", error_limit)) ndc_report::limit = error_limit;
-    void'($urandom(seed));
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    scoreboard.verbose = $test$plusargs("verbose");
-    bench_ready = 1;
-    start_run();
-    case (test_name)
+  // head mask
+  task automatic send_masked_lines(logic [31:0] mask, int count, int row, int beats, int mode = ContoneRandom,
+                                   int value = 0);
+    send_register(8'h11, mask);
+    send_lines(count, row, beats, mode, value);
+  endtask
+
+  task automatic test_mask();
+    logic [31:0] zeros[$];
+    int none[$];
+    logic [31:0] values[7] = '{0, 1, 2, 3, 32'h0000_0005, 32'hffff_fffc, 32'hffff_fffe};
+    int boundary[6][2] = '{'{2047, 2048}, '{2046, 2049}, '{2046, 2047}, '{2048, 2049}, '{2047, -1}, '{2048, -1}};
+    configure(CurveReal, 5, TileRandom);
+    send_random_splits();
+    send_register(8'h01, 160);
+    send_register(8'h00, 512);
+    settle("load");
+
+    // each head alone and both, then with bits above [1:0] set
+    foreach (values[i]) send_masked_lines(values[i], 1, i, 512);
+    settle("mask values");
+    if (st_err_range !== 1'b0) report_error("st_err_range set by writes of HEAD_MASK");
+
+    // writes between lines while earlier lines are still in the FIFO
+    ready_percent = 40;
+    send_lines(2, 0, 512);
+    send_masked_lines(2, 2, 2, 512);
+    send_masked_lines(1, 1, 4, 512);
+    send_register(8'h11, 3);
+    send_masked_lines(0, 1, 5, 512);
+    settle("mask between lines");
+    ready_percent = 100;
+
+    // the values would change LINE_BEATS, GAIN, SPLIT0 to SPLIT7 or the error flags if they loaded there
+    push({4'd9, 60'd0}, 1);
+    send_register(8'h00, 3);
+    send_masked_lines(32'h0000_3102, 1, 6, 512);
+    send_masked_lines(32'h0000_ff0c, 1, 7, 512);
+    settle("mask loads alone");
+    clear_errors();
+
+    // other registers written after the mask, with ones in bits [1:0]
+    send_register(8'h11, 1);
+    send_register(8'h01, 32'h0000_0043);
+    send_lines(1, 8, 512);
+    send_register(8'h0a, 32'h0000_fff3);
+    send_register(8'h00, 32'h0000_0102);
+    send_lines(1, 9, 258);
+    send_register(8'h10, 32'hf);
+    send_register(8'h01, 160);
+    send_lines(1, 10, 258);
+    settle("mask kept over other writes");
+
+    // failed columns at the head boundary, each head masked in turn; with identity curves, contone 80 and zero
+    // thresholds every column is at level 0 unless ink reaches it
+    stimulus.load_curves(CurveIdentity);
+    stimulus.load_status(0, none);
+    repeat (256) zeros.push_back(32'd0);
+    send_memory(9, 0, zeros);
+    send_strong_splits();
+    send_register(8'h00, 512);
+    settle("boundary load");
+    foreach (boundary[i]) begin
+      int nozzles[$];
+      nozzles = {boundary[i][0]};
+      if (boundary[i][1] >= 0) nozzles.push_back(boundary[i][1]);
+      set_failed(nozzles, 1);
+      for (int mask = 0; mask < 3; mask++) send_masked_lines(mask, 1, 0, 512, ContoneConstant, 80);
+      send_masked_lines(1 + i % 2, 1, i, 512);
+      set_failed(nozzles, 0);
+    end
+    settle("boundary");
+
+    // head 1 short, then outside the line
+    set_failed('{2046, 2047, 2048}, 1);
+    send_register(8'h00, 258);
+    for (int mask = 0; mask < 4; mask++) send_masked_lines(mask, 1, 0, 258, ContoneConstant, 80);
+    send_register(8'h00, 256);
+    for (int mask = 0; mask < 3; mask++) send_masked_lines(mask, 1, 0, 256, ContoneConstant, 80);
+    // columns 2,047 and 2,048 stay failed for the reset checks
+    set_failed('{2046}, 0);
+    send_register(8'h00, 512);
+    settle("boundary short lines");
+
+    // rst_n clears the mask, and the first packet after the Null packet sets it
+    send_masked_lines(3, 1, 0, 512);
+    settle("mask before core reset");
+    reset_pulse(1, 0);
+    send_null();
+    send_register(8'h11, 2);
+    send_strong_splits();
+    send_lines(1, 0, 512, ContoneConstant, 80);
+    send_lines(1, 1, 512);
+    settle("mask after core reset");
+    reset_pulse(1, 0);
+    send_null();
+    send_strong_splits();
+    send_lines(1, 0, 512, ContoneConstant, 80);
+    settle("mask cleared by core reset");
+
+    // a mask write that ends the packet the block resynchronizes on is dropped
+    reset_pulse(1, 0);
+    send_register(8'h11, 1);
+    send_strong_splits();
+    send_lines(1, 2, 512, ContoneConstant, 80);
+    settle("mask write dropped after core reset");
+
+    // a head reset leaves the mask
+    send_masked_lines(1, 1, 0, 512, ContoneConstant, 80);
+    settle("mask before head reset");
+    reset_pulse(0, 1);
+    send_lines(1, 0, 512, ContoneConstant, 80);
+    send_lines(1, 3, 512);
+    settle("mask kept over a head reset");
+    clear_errors();
+    reset_pulse(0, 1);
+    send_null();
+    send_masked_lines(2, 1, 0, 512, ContoneConstant, 80);
+    send_lines(1, 4, 512);
+    settle("mask after head reset");
+    clear_errors();
+    if (st_err_range !== 1'b0) report_error("st_err_range set by writes of HEAD_MASK");
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "config": test_config();
       "framing": test_framing();
@@ -1887,9 +2005,43 @@
       "reset_both": test_reset_both();
       "sweep": test_sweep();
       "random": test_random();
-      default: report_error($sformatf("unknown test %s", test_name));
+      "mask": test_mask();
+      default: report_error($sformatf("unknown test %s", name));
     endcase
-    settle("end");
+  endtask
+
+  // A run may name several tests, separated by commas, to keep within the number of runs that sign-off allows.
+  // Each test after the first starts again from both resets.
+  function automatic void split_names(string text, ref string names[$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ",") begin
+        names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  initial begin : main
+    string names[$];
+    $timeformat(-9, 1, " ns", 12);
+    model = new();
+    stimulus = new();
+    scoreboard = new();
+    void'($value$plusargs("seed=%d", seed));
+    if ($value$plusargs("max_errors=%d", error_limit)) ndc_report::limit = error_limit;
+    void'($urandom(seed));
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    scoreboard.verbose = $test$plusargs("verbose");
+    bench_ready = 1;
+    split_names(test_name, names);
+    foreach (names[i]) begin
+      ready_percent = 100;
+      gap_percent = 0;
+      start_run();
+      run_test(names[i]);
+      settle($sformatf("end of %s", names[i]));
+    end
     $display("test %s: %0d beats accepted, %0d lines matched, %0d completed with level 0, %0d lost, %0d words",
              test_name, beats_accepted, scoreboard.matched, scoreboard.filled, scoreboard.dropped, words_received);
     if (ndc_report::errors == 0) $display("BENCH PASS");
