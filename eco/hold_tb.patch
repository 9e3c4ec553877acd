diff -ru a/tb/eolienne_ndc_tb.sv b/tb/eolienne_ndc_tb.sv
--- a/tb/eolienne_ndc_tb.sv
+++ b/tb/eolienne_ndc_tb.sv
@@ -1992,6 +1992,225 @@
     if (st_err_range !== 1'b0) report_error("st_err_range set by writes of HEAD_MASK");
   endtask
 
+  // status hold
+  // Identity curves, contone 80, zero thresholds and strong splits leave a column at level 0 unless ink of a failed
+  // neighbour reaches it, so each line shows which nozzles are failed and with which split. Each group of checks
+  // starts from a fresh status memory, so that a status word left wrong by one group does not fail the rest.
+  function automatic void send_probe(int beats = 258);
+    send_lines(1, 0, beats, ContoneConstant, 80);
+  endfunction
+
+  task automatic check_no_errors(string label);
+    if ({st_err_frame, st_err_type, st_err_range, st_err_head} !== 4'b0000)
+      report_error($sformatf("%s: st_err_frame, st_err_type, st_err_range, st_err_head %b%b%b%b, expected 0000", label,
+                             st_err_frame, st_err_type, st_err_range, st_err_head));
+  endtask
+
+  task automatic test_hold();
+    logic [31:0] words[$];
+    int none[$];
+    for (int lane = 0; lane < 8; lane++) begin
+      words.delete();
+      repeat (258) words.push_back(curve_word(CurveIdentity));
+      send_memory(lane, 0, words);
+    end
+    words.delete();
+    repeat (256) words.push_back(32'd0);
+    send_memory(9, 0, words);
+    stimulus.load_status(0, none);
+    send_strong_splits();
+    send_register(8'h00, 258);
+    settle("load");
+
+    // each head held, both, then neither, with nozzles 2,047 and 2,048 on either side of the boundary
+    send_register(8'h11, 4);
+    set_failed('{100, 2047}, 1);
+    set_failed('{2048, 2055}, 1);
+    send_probe();
+    send_register(8'h11, 8);
+    set_failed('{100, 2047}, 1);
+    set_failed('{2048, 2055}, 0);
+    send_probe();
+    send_register(8'h11, 12);
+    set_failed('{100, 2047, 2048, 2055}, 0);
+    send_probe();
+    send_register(8'h11, 0);
+    set_failed('{100, 2047, 2048}, 0);
+    send_probe();
+    settle("hold by head");
+    check_no_errors("hold by head");
+
+    // a hold written directly after an update leaves it, one written directly before drops it
+    stimulus.load_status(0, none);
+    set_failed('{2049}, 1);
+    send_register(8'h11, 8);
+    set_failed('{2052}, 1);
+    send_register(8'h11, 0);
+    set_failed('{2053}, 1);
+    send_probe();
+    set_failed('{2045}, 1);
+    send_register(8'h11, 4);
+    set_failed('{2044}, 1);
+    send_register(8'h11, 0);
+    send_probe();
+
+    // two updates to one word back to back, under the other head's hold and then under its own
+    stimulus.load_status(0, none);
+    send_register(8'h11, 8);
+    set_failed('{97, 98}, 1);
+    set_failed('{2056, 2057}, 1);
+    send_probe();
+    send_register(8'h11, 4);
+    set_failed('{97, 98}, 0);
+    set_failed('{2056, 2057}, 1);
+    send_probe();
+
+    // a held update between two that land, all to one word
+    send_register(8'h11, 0);
+    set_failed('{97}, 0);
+    send_register(8'h11, 4);
+    set_failed('{98}, 0);
+    send_register(8'h11, 0);
+    set_failed('{99}, 1);
+    send_probe();
+    settle("hold ordering");
+    check_no_errors("hold ordering");
+
+    // the mask cleared with the hold still set, then the hold cleared, on each head
+    stimulus.load_status(0, none);
+    send_register(8'h11, 32'ha);
+    send_probe();
+    set_failed('{2058}, 1);
+    send_register(8'h11, 8);
+    send_probe();
+    set_failed('{2058}, 1);
+    send_probe();
+    send_register(8'h11, 0);
+    set_failed('{2058}, 1);
+    send_probe();
+    send_register(8'h11, 5);
+    set_failed('{300}, 1);
+    send_register(8'h11, 4);
+    send_probe();
+    set_failed('{300}, 1);
+    send_probe();
+    send_register(8'h11, 0);
+    set_failed('{300}, 1);
+    send_probe();
+
+    // the mask alone holds nothing
+    stimulus.load_status(0, none);
+    send_register(8'h11, 3);
+    set_failed('{301, 2059}, 1);
+    send_register(8'h11, 0);
+    send_probe();
+    settle("hold and mask");
+    check_no_errors("hold and mask");
+
+    // with 256 beats head 1 has no column in the line, and its hold still acts
+    stimulus.load_status(0, none);
+    send_register(8'h00, 256);
+    send_register(8'h11, 8);
+    set_failed('{400, 2060}, 1);
+    send_probe(256);
+    send_register(8'h00, 258);
+    send_probe();
+    send_register(8'h00, 256);
+    send_register(8'h11, 0);
+    set_failed('{2060}, 1);
+    send_register(8'h00, 258);
+    send_probe();
+    settle("hold at 256 beats");
+    check_no_errors("hold at 256 beats");
+
+    // the far ends of the heads, nozzles 0 and 4,095, in lines of 512 beats, with the curves of nozzles 2,064 to
+    // 4,095 loaded too
+    for (int lane = 0; lane < 8; lane++) begin
+      words.delete();
+      repeat (254) words.push_back(curve_word(CurveIdentity));
+      send_memory(lane, 258, words);
+    end
+    stimulus.load_status(0, none);
+    send_register(8'h00, 512);
+    send_register(8'h11, 4);
+    set_failed('{0, 2047, 2048, 4095}, 1);
+    send_probe(512);
+    send_register(8'h11, 8);
+    set_failed('{0, 2047}, 1);
+    set_failed('{2048, 4095}, 0);
+    send_probe(512);
+    send_register(8'h11, 0);
+    set_failed('{2048, 4095}, 0);
+    send_probe(512);
+    send_register(8'h00, 258);
+    settle("hold at the head ends");
+    check_no_errors("hold at the head ends");
+
+    // a held update without px_last is consumed as before
+    stimulus.load_status(0, none);
+    send_register(8'h11, 8);
+    push(status_header(2061, 1), 0);
+    push(64'd0, 1);
+    send_probe();
+    settle("held update without px_last");
+    clear_errors();
+
+    // memory writes land in a held head
+    stimulus.load_status(0, none);
+    send_register(8'h11, 12);
+    send_memory(8, 12, '{32'h0000_0d00});
+    send_memory(8, 256, '{32'h3050_00b0});
+    send_probe();
+    set_failed('{98, 2049}, 0);
+    send_probe();
+    settle("memory write while held");
+    check_no_errors("memory write while held");
+
+    // a head reset keeps the hold of both heads, set above
+    stimulus.load_status(0, none);
+    settle("hold before head reset");
+    reset_pulse(0, 1);
+    clear_errors();
+    set_failed('{500, 2062}, 1);
+    send_probe();
+    settle("hold kept over a head reset");
+    check_no_errors("hold kept over a head reset");
+
+    // A core reset at any point of a held update, up to the cycle after its write would have been made, leaves its
+    // word, although the reset clears the hold.
+    stimulus.load_status(0, none);
+    for (int step = 0; step < 12; step++) begin
+      longint count;
+      realtime when;
+      send_register(8'h11, 8);
+      settle("hold before a core reset");
+      count = status_header_count;
+      send_status(2050 + step % 4, {3'($urandom), 1'b1});
+      wait (status_header_count != count);
+      when = status_header_time + step * clk_period / 3.0 + 0.25;
+      if (when > $realtime) #(when - $realtime);
+      assert_resets(1, 0);
+      #(minimum_reset());
+      release_resets(1, 0);
+      send_null();
+      send_strong_splits();
+      send_register(8'h00, 258);
+      send_probe();
+      settle($sformatf("core reset in a held update %0d", step));
+    end
+
+    // a core reset clears it
+    reset_pulse(1, 0);
+    send_null();
+    stimulus.load_status(0, none);
+    send_strong_splits();
+    send_register(8'h00, 258);
+    set_failed('{501, 2063}, 1);
+    send_probe();
+    settle("hold cleared by core reset");
+    check_no_errors("hold cleared by core reset");
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": test_workload();
@@ -2006,6 +2225,7 @@
       "sweep": test_sweep();
       "random": test_random();
       "mask": test_mask();
+      "hold": test_hold();
       default: report_error($sformatf("unknown test %s", name));
     endcase
   endtask
