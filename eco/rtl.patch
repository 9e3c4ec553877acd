diff -ru a/rtl/eolienne_ndc.v b/rtl/eolienne_ndc.v
--- a/rtl/eolienne_ndc.v
+++ b/rtl/eolienne_ndc.v
@@ -94,6 +94,7 @@
     wire        error_head;
     wire        discard;
     wire [7:0]  line_words;
+    wire [1:0]  head_mask;
     wire [5:0]  fifo_used;
     wire        fifo_run;
     wire        head_reset;
@@ -193,6 +194,7 @@
         .status_addr       (status_beat),
         .status_word       (status_word),
         .line_words        (line_words),
+        .head_mask         (head_mask),
         .window_we         (window_we),
         .window_addr       (window_addr),
         .window_data       (window_data),
@@ -264,6 +266,7 @@
         .cfg_we     (window_we),
         .cfg_addr   (window_addr),
         .cfg_data   (window_data),
+        .head_mask  (head_mask),
         .flush      (discard),
         .in_valid   (delay_valid[DELAY]),
         .in_last    (window_stage[15]),
diff -ru a/rtl/ndc_config.v b/rtl/ndc_config.v
--- a/rtl/ndc_config.v
+++ b/rtl/ndc_config.v
@@ -16,6 +16,7 @@
     input  wire [8:0]  status_addr,
     output wire [31:0] status_word,
     output reg  [7:0]  line_words,
+    output reg  [1:0]  head_mask,
     output wire        window_we,
     output wire [7:0]  window_addr,
     output wire [31:0] window_data,
@@ -38,7 +39,8 @@
     wire       split_addr = register_addr[7:3] == 5'd1;
     wire       line_addr = register_addr == 8'h00;
     wire       clear_addr = register_addr == 8'h10;
-    wire       known_addr = line_addr | (register_addr == 8'h01) | split_addr | clear_addr;
+    wire       mask_addr = register_addr == 8'h11;
+    wire       known_addr = line_addr | (register_addr == 8'h01) | split_addr | clear_addr | mask_addr;
     wire       line_valid = !command[0] & (line_pairs != 9'd0) & (!line_pairs[8] | (line_pairs[7:0] == 8'd0));
     wire       register_range = command_register & (!known_addr | line_addr & !line_valid);
     wire       error_clear = command_register & clear_addr;
@@ -64,6 +66,23 @@
             line_words <= line_words_written;
     end
 
+    // head mask, bit h set sends level 0 at every column of head h
+    wire mask_clock;
+
+    ndc_clock_gate u_mask_gate (
+        .clk     (clk),
+        .en      (command_register & mask_addr),
+        .test_en (test_en),
+        .gclk    (mask_clock)
+    );
+
+    always @(posedge mask_clock or negedge rst_n) begin
+        if (!rst_n)
+            head_mask <= 2'd0;
+        else
+            head_mask <= command[1:0];
+    end
+
     // memory writes and the status read-modify-write share one write port register set
     reg  [3:0]  memory_code;
     reg         odd_count;
diff -ru a/rtl/ndc_window.v b/rtl/ndc_window.v
--- a/rtl/ndc_window.v
+++ b/rtl/ndc_window.v
@@ -7,6 +7,7 @@
     input  wire              cfg_we,
     input  wire [7:0]        cfg_addr,
     input  wire [31:0]       cfg_data,
+    input  wire [1:0]        head_mask,
     input  wire              flush,
     input  wire              in_valid,
     input  wire              in_last,
@@ -182,8 +183,14 @@
     reg [111:14]     w1_minus1;
     reg [111:28]     w1_minus2;
 
+    // A masked head's columns count as outside the line: with either head
+    // masked, the last beat of head 0 (beat 255) ends the line here, so that
+    // neither neighbour sum crosses the head boundary. The side band holds
+    // {row, b[1:0], b[8:2]}.
+    wire w0_head_end = (w0_side[8:0] == 9'b11_0111111) & (|head_mask);
+
     always @(posedge w1_clk) begin
-        w1_last   <= w0_last;
+        w1_last   <= w0_last | w0_head_end;
         w1_blank  <= w0_blank;
         w1_side   <= w0_side;
         w1_v      <= w0_v;
@@ -250,7 +257,9 @@
 
     always @(posedge w3_clk) begin
         out_last   <= w2_last;
-        out_blank  <= w2_blank;
+        // a beat of a masked head is sent as blank, level 0 at every column;
+        // side band bit 6 is beat index bit 8, the head
+        out_blank  <= w2_blank | head_mask[w2_side[6]];
         out_side   <= w2_side;
         out_v      <= w2_v;
         out_failed <= w2_failed;
