diff -ru a/model/ndc_model.sv b/model/ndc_model.sv
--- a/model/ndc_model.sv
+++ b/model/ndc_model.sv
@@ -42,6 +42,7 @@
     bit [7:0] gain;
     bit [15:0] split[8];
     bit [1:0] head_mask;
+    bit [1:0] head_hold;
 
     // sticky flags
     bit err_frame;
@@ -101,6 +102,7 @@
       gain = 8'd64;
       foreach (split[k]) split[k] = 16'd0;
       head_mask = 2'b00;
+      head_hold = 2'b00;
       err_frame = 0;
       err_type = 0;
       err_range = 0;
@@ -177,12 +179,17 @@
           if (value[3]) err_head = 0;
           for (int i = 0; i < 4; i++) cleared[i] = value[i];
         end
-        8'h11: head_mask = value[1:0];
+        8'h11: begin
+          head_mask = value[1:0];
+          head_hold = value[3:2];
+        end
         default: err_range = 1;
       endcase
     endfunction
 
+    // a held head keeps its status, nozzle bit 11 gives the head
     function void status_update(int nozzle, bit [3:0] value);
+      if (head_hold[nozzle/HeadColumns]) return;
       status[nozzle>>3][4*(nozzle&7)+:4] = value;
     endfunction
 
diff -ru a/model/ndc_model_test.sv b/model/ndc_model_test.sv
--- a/model/ndc_model_test.sv
+++ b/model/ndc_model_test.sv
@@ -309,6 +309,51 @@
     expect_equal("mask reset", model.head_mask, 0);
     model.accept(64'd0, 1);
 
+    // status hold of head 1 with head 0 masked, then the hold alone; column 2,047 failed with SPLIT2
+    model = new();
+    load_flat(model);
+    model.accept(register_header(8'h11, 32'h0000_0009), 1);
+    expect_equal("hold bits", model.head_hold, 2);
+    expect_equal("mask beside hold", model.head_mask, 1);
+    model.accept(register_header(8'h11, 32'hffff_fff8), 1);
+    expect_equal("hold alone", model.head_mask, 0);
+    model.accept(register_header(8'h00, 258), 1);
+    model.accept(register_header(8'h0a, 32'h4884), 1);
+    model.accept(status_header(2047, 4'b0101), 1);
+    model.accept(status_header(2048, 4'b0101), 1);
+    expect_equal("update to head 0", model.status[255], 32'h5000_0000);
+    expect_equal("update to held head 1", model.status[256], 0);
+    expect_equal("held update flags", {model.err_frame, model.err_type, model.err_range}, 0);
+    model.accept(lines_header(1, 0), 0);
+    send_line(model, 258, 128);
+    line = model.lines.pop_front();
+    expect_equal("hold word 127", line.words[127], 32'h2555_5555);
+    expect_equal("hold word 128", line.words[128], 32'h5555_5556);
+
+    // head 0 held, and a memory write still lands
+    model.accept(register_header(8'h11, 4), 1);
+    model.accept(status_header(2047, 0), 1);
+    model.accept(status_header(2048, 4'b0101), 1);
+    expect_equal("update to held head 0", model.status[255], 32'h5000_0000);
+    expect_equal("update to head 1", model.status[256], 5);
+    model.accept(memory_header(8, 255, 1), 0);
+    model.accept(64'd0, 1);
+    expect_equal("memory write while held", model.status[255], 0);
+
+    // held update without px_last
+    model.accept(register_header(8'h11, 32'hc), 1);
+    model.accept(status_header(3, 1), 0);
+    expect_equal("held update without last", model.err_frame, 1);
+    model.accept(64'd0, 1);
+    expect_equal("held update without last, status", model.status[0], 0);
+
+    // a head reset keeps the hold, a core reset clears it
+    model.reset_head(1);
+    expect_equal("hold after head reset", model.head_hold, 3);
+    model.reset_core();
+    expect_equal("hold reset", model.head_hold, 0);
+    model.accept(64'd0, 1);
+
     // band open until px_last
     model.accept(register_header(8'h00, 2), 1);
     model.accept(lines_header(1, 0), 0);
