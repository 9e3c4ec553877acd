diff -ru a/rtl/ndc_config.v b/rtl/ndc_config.v
--- a/rtl/ndc_config.v
+++ b/rtl/ndc_config.v
@@ -66,8 +66,10 @@
             line_words <= line_words_written;
     end
 
-    // head mask, bit h set sends level 0 at every column of head h
+    // head mask, bit h set sends level 0 at every column of head h; bit
+    // h + 2 holds the status of head h against status updates
     wire mask_clock;
+    reg  [1:0] head_hold;
 
     ndc_clock_gate u_mask_gate (
         .clk     (clk),
@@ -77,10 +79,13 @@
     );
 
     always @(posedge mask_clock or negedge rst_n) begin
-        if (!rst_n)
+        if (!rst_n) begin
             head_mask <= 2'd0;
-        else
+            head_hold <= 2'd0;
+        end else begin
             head_mask <= command[1:0];
+            head_hold <= command[3:2];
+        end
     end
 
     // memory writes and the status read-modify-write share one write port register set
@@ -200,7 +205,9 @@
             st_err_head <= 1'b0;
         end else begin
             busy <= command_status;
-            merge <= busy;
+            // an update to a held head reads its word and writes nothing;
+            // address bit 8 is nozzle bit 11, the head
+            merge <= busy & !head_hold[address[8]];
             high_pending <= command_data & !(command_data_last & odd_count);
             st_err_frame <= error_frame | st_err_frame & !(error_clear & command[0]);
             st_err_type <= error_type | st_err_type & !(error_clear & command[1]);
