diff -ru a/model/ndc_model.sv b/model/ndc_model.sv
--- a/model/ndc_model.sv
+++ b/model/ndc_model.sv
@@ -2,6 +2,7 @@
 
   localparam int MaxBeats = 512;
   localparam int MaxColumns = 8 * MaxBeats;
+  localparam int HeadColumns = 2048;
 
   typedef enum int {
     PARSE_HEADER,
@@ -40,6 +41,7 @@
     bit [9:0] line_beats;
     bit [7:0] gain;
     bit [15:0] split[8];
+    bit [1:0] head_mask;
 
     // sticky flags
     bit err_frame;
@@ -98,6 +100,7 @@
       line_beats = 10'd512;
       gain = 8'd64;
       foreach (split[k]) split[k] = 16'd0;
+      head_mask = 2'b00;
       err_frame = 0;
       err_type = 0;
       err_range = 0;
@@ -139,6 +142,10 @@
       endcase
     endfunction
 
+    function bit masked(int column);
+      return head_mask[column/HeadColumns];
+    endfunction
+
     function int memory_size(int code);
       if (code < 9) return 512;
       if (code == 9) return 256;
@@ -170,6 +177,7 @@
           if (value[3]) err_head = 0;
           for (int i = 0; i < 4; i++) cleared[i] = value[i];
         end
+        8'h11: head_mask = value[1:0];
         default: err_range = 1;
       endcase
     endfunction
@@ -313,6 +321,7 @@
       bit failed[MaxColumns];
       int select[MaxColumns];
       bit is_blank[MaxColumns];
+      bit is_masked[MaxColumns];
       int levels[MaxColumns];
       ndc_line line = new();
 
@@ -323,6 +332,7 @@
         logic [31:0] knots;
         logic [3:0] nibble;
         is_blank[c] = blank[c/8];
+        is_masked[c] = masked(c);
         value[c] = 0;
         failed[c] = 0;
         select[c] = 0;
@@ -344,10 +354,11 @@
         sum = 0;
         thresholds = tile[8*row+(c%32)/4];
         threshold = thresholds[8*(c%4)+:8];
+        // a masked head lies outside the line for its neighbours
         for (int d = -2; d <= 2; d++) begin
           int n;
           n = c + d;
-          if (d == 0 || n < 0 || n >= columns) continue;
+          if (d == 0 || n < 0 || n >= columns || is_masked[n]) continue;
           if (failed[n]) sum += value[n] * weight(split[select[n]], -d);
         end
         if (failed[c]) y = 0;
@@ -355,8 +366,8 @@
           y = value[c] + ((gain * sum) >> 10);
           if (y > 1023) y = 1023;
         end
-        window[c] = is_blank[c] ? 0 : y;
-        if (is_blank[c]) levels[c] = 0;
+        window[c] = (is_blank[c] || is_masked[c]) ? 0 : y;
+        if (is_blank[c] || is_masked[c]) levels[c] = 0;
         else begin
           if ($isunknown(thresholds[8*(c%4)+:8])) line.unknown = 1;
           levels[c] = level(y, threshold);
diff -ru a/model/ndc_model_test.sv b/model/ndc_model_test.sv
--- a/model/ndc_model_test.sv
+++ b/model/ndc_model_test.sv
@@ -238,6 +238,77 @@
     expect_equal("word past the end received", model.err_range, 1);
     expect_equal("last word kept", model.status[511], 3);
 
+    // head mask: columns 2,047 and 2,048 failed with SPLIT2, gain 64, zero thresholds
+    model = new();
+    load_flat(model);
+    model.accept(register_header(8'h11, 32'hffff_fffe), 1);
+    expect_equal("mask bits", model.head_mask, 2);
+    expect_equal("mask range", model.err_range, 0);
+    model.accept(register_header(8'h01, 32'h43), 1);
+    expect_equal("mask after gain", model.head_mask, 2);
+    expect_equal("gain after mask", model.gain, 32'h43);
+    model.accept(register_header(8'h01, 64), 1);
+    model.accept(register_header(8'h11, 0), 1);
+    model.accept(register_header(8'h00, 258), 1);
+    model.accept(register_header(8'h0a, 32'h4884), 1);
+    model.accept(status_header(2047, 4'b0101), 1);
+    model.accept(status_header(2048, 4'b0101), 1);
+    model.accept(lines_header(1, 0), 0);
+    send_line(model, 258, 128);
+    expect_equal("no mask y(2045)", model.window[2045], 642);
+    expect_equal("no mask y(2046)", model.window[2046], 899);
+    expect_equal("no mask y(2049)", model.window[2049], 899);
+    expect_equal("no mask y(2050)", model.window[2050], 642);
+    line = model.lines.pop_front();
+    expect_equal("no mask words", line.words.size(), 129);
+    expect_equal("no mask word 127", line.words[127], 32'h2555_5555);
+    expect_equal("no mask word 128", line.words[128], 32'h5555_5558);
+
+    // head 1 masked, so column 2,048 sends nothing to columns 2,046 and 2,045
+    model.accept(register_header(8'h11, 2), 1);
+    model.accept(lines_header(1, 0), 0);
+    send_line(model, 258, 128);
+    expect_equal("mask 1 y(2045)", model.window[2045], 642);
+    expect_equal("mask 1 y(2046)", model.window[2046], 771);
+    expect_equal("mask 1 y(2049)", model.window[2049], 0);
+    line = model.lines.pop_front();
+    expect_equal("mask 1 word 0", line.words[0], 32'h5555_5555);
+    expect_equal("mask 1 word 127", line.words[127], 32'h2555_5555);
+    expect_equal("mask 1 word 128", line.words[128], 0);
+
+    // head 0 masked, so column 2,047 sends nothing to columns 2,049 and 2,050
+    model.accept(register_header(8'h11, 1), 1);
+    model.accept(lines_header(1, 0), 0);
+    send_line(model, 258, 128);
+    expect_equal("mask 0 y(2046)", model.window[2046], 0);
+    expect_equal("mask 0 y(2049)", model.window[2049], 771);
+    expect_equal("mask 0 y(2050)", model.window[2050], 642);
+    line = model.lines.pop_front();
+    expect_equal("mask 0 word 0", line.words[0], 0);
+    expect_equal("mask 0 word 127", line.words[127], 0);
+    expect_equal("mask 0 word 128", line.words[128], 32'h5555_5558);
+
+    // both heads masked, and the line keeps its length
+    model.accept(register_header(8'h11, 3), 1);
+    model.accept(lines_header(1, 0), 0);
+    send_line(model, 258, 128);
+    line = model.lines.pop_front();
+    expect_equal("mask both words", line.words.size(), 129);
+    expect_equal("mask both word 0", line.words[0], 0);
+    expect_equal("mask both word 128", line.words[128], 0);
+
+    // with 256 beats head 1 has no column in the line
+    model.accept(register_header(8'h11, 2), 1);
+    model.accept(register_header(8'h00, 256), 1);
+    model.accept(lines_header(1, 0), 0);
+    send_line(model, 256, 128);
+    expect_equal("short y(2046)", model.window[2046], 771);
+    line = model.lines.pop_front();
+    expect_equal("short word 127", line.words[127], 32'h2555_5555);
+    model.reset_core();
+    expect_equal("mask reset", model.head_mask, 0);
+    model.accept(64'd0, 1);
+
     // band open until px_last
     model.accept(register_header(8'h00, 2), 1);
     model.accept(lines_header(1, 0), 0);
