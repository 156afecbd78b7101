diff --git a/rtl/nlss_histogram.v b/rtl/nlss_histogram.v
index 7722e50..33d9ae0 100644
--- a/rtl/nlss_histogram.v
+++ b/rtl/nlss_histogram.v
@@ -9,6 +9,7 @@ module nlss_histogram (
   input  wire [2:0]  load_camera,
   input  wire [9:0]  load_width,
   input  wire [8:0]  load_height,
+  input  wire [3:0]  load_percentile,
   input  wire        k_write,
   input  wire [2:0]  k_write_camera,
   input  wire [5:0]  k_write_bin,
@@ -69,7 +70,7 @@ module nlss_histogram (
   reg         test_scan;
   reg         test_last;
 
-  // 10 * C(b) - 7 * N, negative until the percentile bin, in two halves of eleven bits; the upper
+  // 10 * C(b) - P * N, negative until the percentile bin, in two halves of eleven bits; the upper
   // half takes its part of each step one cycle later, with the carries of the lower half
   reg  [10:0] balance_low;
   reg  [1:0]  balance_carry;
@@ -267,13 +268,13 @@ module nlss_histogram (
     .gated_clk   (balance_clk)
   );
 
-  // lower half: minus 7 for a sample, plus 10 * count for a bin
+  // lower half: minus P for a sample, plus 10 * count for a bin
   always @(posedge balance_clk) begin
     if (frame_load) begin
       balance_low <= 11'd0;
       balance_carry <= 2'd0;
     end else if (sample) begin
-      {balance_carry, balance_low} <= {2'd0, balance_low} + 13'h7f9;
+      {balance_carry, balance_low} <= {2'd0, balance_low} + {2'd0, 7'h7f, 4'd0 - load_percentile};
     end else begin
       {balance_carry, balance_low} <= {2'd0, balance_low} + {2'd0, sum_count[7:0], 3'd0} + {2'd0, sum_count[9:0], 1'b0};
     end
diff --git a/rtl/nlss_regs.v b/rtl/nlss_regs.v
index 5564275..b9d0d16 100644
--- a/rtl/nlss_regs.v
+++ b/rtl/nlss_regs.v
@@ -34,6 +34,7 @@ module nlss_regs (
   output reg  [5:0]  k_bin,
   output reg  [30:0] det_threshold,
   output reg  [4:0]  det_shift,
+  output reg  [3:0]  percentile,
 
   input  wire        ack_toggle,
   input  wire [5:0]  error_counts,
@@ -57,6 +58,7 @@ module nlss_regs (
   localparam [9:0] WORD_DESC3 = 10'h00B;
   localparam [9:0] WORD_DET_THRESHOLD = 10'h00C;
   localparam [9:0] WORD_DET_SHIFT = 10'h00D;
+  localparam [9:0] WORD_PERCENTILE = 10'h00E;
   localparam [9:0] WORD_K_CAM0 = 10'h010;
   localparam [9:0] WORD_K_CAM5 = 10'h015;
   localparam [31:0] ID_VALUE = 32'h4E4C5353;
@@ -65,7 +67,7 @@ module nlss_regs (
   function automatic mapped(input [9:0] word);
     begin
       mapped = (word <= WORD_ERROR_INFO)
-             | (word >= WORD_DESC0 && word <= WORD_DET_SHIFT)
+             | (word >= WORD_DESC0 && word <= WORD_PERCENTILE)
              | (word >= WORD_K_CAM0 && word <= WORD_K_CAM5);
     end
   endfunction
@@ -142,6 +144,10 @@ module nlss_regs (
 
   wire [31:0] write_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
 
+  // the balance of the histogram holds P up to 9 at the largest frame
+  wire percentile_write = (write_word == WORD_PERCENTILE) & w_strb[0];
+  wire percentile_valid = (w_data[3:0] != 4'd0) & (w_data[3:0] <= 4'd9);
+
   // events from the core arrive as counts and are compared with the last counts seen
   reg  [1:0] done_seen;
   reg  [5:0] error_seen;
@@ -199,7 +205,7 @@ module nlss_regs (
 
       // a descriptor push or k write that the core has not taken before its reset is lost
       if (state_write_accept)
-        bresp_error <= ~mapped(write_word) | (write_request & ~core_alive);
+        bresp_error <= ~mapped(write_word) | (write_request & ~core_alive) | (percentile_write & ~percentile_valid);
       else if (state_write_wait)
         bresp_error <= ~core_alive | error_event[2];
     end
@@ -222,6 +228,7 @@ module nlss_regs (
   wire control_clk;
   wire threshold_clk;
   wire shift_clk;
+  wire percentile_clk;
   wire request_clk;
 
   genvar n;
@@ -257,6 +264,13 @@ module nlss_regs (
     .gated_clk   (shift_clk)
   );
 
+  nlss_clock_gate u_percentile_gate (
+    .clk         (reg_clk),
+    .enable      ((write_execute & percentile_write & percentile_valid) | ~reg_reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (percentile_clk)
+  );
+
   // the core takes these by the reg_clk edge after the request toggles, so a register-port reset that opens
   // the gate cannot change them first
   nlss_clock_gate u_request_gate (
@@ -315,6 +329,13 @@ module nlss_regs (
       det_shift <= w_data[4:0];
   end
 
+  always @(posedge percentile_clk) begin
+    if (!reg_reset_n)
+      percentile <= 4'd7;
+    else
+      percentile <= w_data[3:0];
+  end
+
   always @(posedge request_clk) begin
     request_push <= write_word == WORD_DESC3;
     k_camera <= write_word[2:0];
@@ -374,6 +395,7 @@ module nlss_regs (
       WORD_DESC3: read_value = desc3;
       WORD_DET_THRESHOLD: read_value = {1'b0, det_threshold};
       WORD_DET_SHIFT: read_value = {27'd0, det_shift};
+      WORD_PERCENTILE: read_value = {28'd0, percentile};
       default: read_value = k_word(read_word) ? {18'd0, camera_view[11:6], 2'd0, camera_view[5:0]} : 32'd0;
     endcase
   end
diff --git a/rtl/nlss_sequencer.v b/rtl/nlss_sequencer.v
index e08e76f..ac11c6c 100644
--- a/rtl/nlss_sequencer.v
+++ b/rtl/nlss_sequencer.v
@@ -11,6 +11,7 @@ module nlss_sequencer (
   input  wire [31:0] desc3,
   input  wire [30:0] det_threshold,
   input  wire [4:0]  det_shift,
+  input  wire [3:0]  percentile,
   output reg         ack_toggle,
   output reg  [5:0]  error_counts,
   output reg  [15:0] pass_count,
@@ -34,6 +35,7 @@ module nlss_sequencer (
   output reg  [5:0]  load_frame_count,
   output reg  [30:0] load_threshold,
   output reg  [4:0]  load_shift,
+  output reg  [3:0]  load_percentile,
   output reg  [15:0] cfg_inv_k2,
 
   input  wire [15:0] histogram_inv_k2,
@@ -203,6 +205,7 @@ module nlss_sequencer (
     load_step <= head_step;
     load_threshold <= det_threshold;
     load_shift <= det_shift;
+    load_percentile <= percentile;
   end
 
   nlss_clock_gate u_frame_gate (
diff --git a/rtl/nlss_top.v b/rtl/nlss_top.v
index 72e039b..e98d07e 100644
--- a/rtl/nlss_top.v
+++ b/rtl/nlss_top.v
@@ -72,6 +72,8 @@ module nlss_top (
   wire [5:0]  k_bin;
   wire [30:0] det_threshold;
   wire [4:0]  det_shift;
+  wire [3:0]  percentile;
+  wire [3:0]  load_percentile;
   wire        ack_toggle;
   wire [5:0]  error_counts;
   wire [15:0] pass_count;
@@ -183,6 +185,7 @@ module nlss_top (
     .k_bin                 (k_bin),
     .det_threshold         (det_threshold),
     .det_shift             (det_shift),
+    .percentile            (percentile),
     .ack_toggle            (ack_toggle),
     .error_counts          (error_counts),
     .pass_count            (pass_count),
@@ -205,6 +208,7 @@ module nlss_top (
     .desc3            (desc3),
     .det_threshold    (det_threshold),
     .det_shift        (det_shift),
+    .percentile       (percentile),
     .ack_toggle       (ack_toggle),
     .error_counts     (error_counts),
     .pass_count       (pass_count),
@@ -227,6 +231,7 @@ module nlss_top (
     .load_frame_count (load_frame_count),
     .load_threshold   (load_threshold),
     .load_shift       (load_shift),
+    .load_percentile  (load_percentile),
     .cfg_inv_k2       (cfg_inv_k2),
     .histogram_inv_k2 (histogram_inv_k2),
     .histogram_busy   (histogram_busy),
@@ -286,6 +291,7 @@ module nlss_top (
     .load_camera      (load_camera),
     .load_width       (load_width),
     .load_height      (load_height),
+    .load_percentile  (load_percentile),
     .k_write          (k_write),
     .k_write_camera   (k_camera),
     .k_write_bin      (k_bin),
