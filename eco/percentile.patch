diff --git a/model/README.rst b/model/README.rst
index 682afe3..962a9be 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -5,7 +5,10 @@ Reference model
 specification states it: the partition step, the router's bypass and
 decimation, the contrast-factor histogram with pending and active k per
 camera, the detector with its marker word, descriptor rejection and the
-``K_CAM<n>`` register values. It works on whole images with numpy and keeps
+``K_CAM<n>`` register values. From release 1.1 the pending k of a
+frame-start pass is the first bin b with ``10 * C(b) >= P * N``, with P the
+value of ``PERCENTILE`` when the pass is run (7 after reset, and a write of
+0 or 10 to 15 is ignored). It works on whole images with numpy and keeps
 one function per unit. ``Engine.run_pass`` takes the four descriptor words and
 the input words of a pass and returns the output words, the candidate words
 and the ``K_CAM`` values after the pass.
@@ -25,8 +28,9 @@ every machine. All cases take about one second.
 
 ``--check`` writes nothing and exits with 1 when a file differs from what the
 model gives. For every frame-start pass the generator also compares the
-histogram's k with the exact 70th percentile of ``grad_sq`` and stops when
-they differ by more than one bin.
+histogram's k with the exact percentile of ``grad_sq`` at its P and stops
+when they differ by more than one bin, or when the histogram's balance
+(from ``-P * N`` to ``(10 - P) * N``) would leave its 22 bits.
 
 .. list-table::
    :header-rows: 1
@@ -70,6 +74,23 @@ they differ by more than one bin.
      - 32
      - 32 passes at 32x8 with ``u_diffusion0`` only, for descriptor writes on
        both phases of ``clk``
+   * - ``percentile``
+     - 10
+     - release 1.1: frame-start passes of camera 0 at P = 1, 5, 7, 9 and 3
+       on one 32x16 image on which every P from 1 to 9 gives another bin
+       (8, 9, 10, 11, 12, 28, 41, 48, 54), so each pass shows the k of the
+       one before in its output. Then frame starts of cameras 1 and 2 at
+       P = 6 and 8, a pass of camera 1 at P = 4 that leaves k alone, and the
+       next frame start of camera 1 at P = 2.
+   * - ``percentile_load``
+     - 2
+     - release 1.1: one frame-start pass of camera 3 from k bin 40, at
+       P = 1 (bin 8) and at P = 9 (bin 54), with the same output
+   * - ``percentile_large``
+     - 1
+     - release 1.1: a frame-start pass of camera 4 at 512x384 and P = 9 on a
+       generated ramp, with all but 1,203 samples in bins 56 to 59
+       (k bin 59; 58 at P = 7). The balance reaches -1,769,472.
 
 File format
 -----------
@@ -99,7 +120,19 @@ Every file holds one hexadecimal word a line, read with ``$readmemh``.
    * - ``regs.hex``
      - register writes before the first pass as address and data pairs,
        ended by address ``FFF``
+   * - ``percentile.hex``
+     - P of each pass, written by the testbench ahead of it (1.1 cases
+       only)
+   * - ``image.hex``
+     - in place of ``input.hex``, the ramp of a one-pass case: slope,
+       slope step and band shift. Pixel (r, c) is ``L = (slope + step * (r
+       >> shift)) * c`` in the 20 bits of L, with g 0.
+   * - ``checksum.hex``
+     - in place of ``output.hex``: the checksum of the output words and
+       their count. The checksum starts at ``811C9DC5`` and takes each word
+       w as ``(h XOR w) * 01000193`` modulo 2^32.
 
+A 1.1 case without candidates has no ``cand.hex``.
 ``tuser`` and ``tlast`` are implied: ``tuser`` on the first beat of a pass and
 ``tlast`` on the last beat of each output row. Every case starts from a core
 reset, so the frame count in the marker word counts from the case's first
diff --git a/model/make_cases.py b/model/make_cases.py
index d6fd4f2..e0c00c7 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -11,12 +11,14 @@ os.environ.setdefault("OMP_NUM_THREADS", "1")
 
 import numpy as np
 
-from nlss_model import (ADDRESS_DET_SHIFT, ADDRESS_DET_THRESHOLD, ADDRESS_K_CAM, Engine, descriptor_words,
-                        histogram_bin, raw_frame_words)
+from nlss_model import (ADDRESS_DET_SHIFT, ADDRESS_DET_THRESHOLD, ADDRESS_K_CAM, ADDRESS_PERCENTILE, BALANCE_BITS,
+                        Descriptor, Engine, balance_extremes, descriptor_words, histogram_bin, raw_frame_words)
 
 FED_STEPS = tuple(int(round(value * 4096)) for value in (0.167, 1.069, 0.129, 0.303))
 ALL = 0xF
 END_ADDRESS = 0xFFF
+CHECKSUM_START = 0x811C9DC5
+CHECKSUM_PRIME = 0x01000193
 
 
 # test images
@@ -64,6 +66,20 @@ def raw(width, height, seed, contrast=100):
     return raw_frame_words(scene(width, height, seed, contrast))
 
 
+def ramp(width, height, slope, slope_step, band_shift):
+    # a level ramp along each row that wraps in the 20 bits of L, steeper in each band of rows, so nearly every
+    # grad_sq lands in the top bins; the testbench makes the same words from these three numbers
+    rows, columns = np.indices((height, width), dtype=np.int64)
+    return ((slope + slope_step * (rows >> band_shift)) * columns & 0xFFFFF).reshape(-1)
+
+
+def checksum(words):
+    value = CHECKSUM_START
+    for word in np.asarray(words, dtype=np.int64).tolist():
+        value = ((value ^ word) * CHECKSUM_PRIME) & 0xFFFFFFFF
+    return value
+
+
 def fractional(width, height, seed, contrast=100):
     # levels with all six fraction bits, as a pass's output carries them, and g zero
     random = np.random.RandomState(seed + 1)
@@ -73,8 +89,11 @@ def fractional(width, height, seed, contrast=100):
 # case assembly
 
 class Case:
-    def __init__(self, name, threshold, shift, k_writes=()):
+    def __init__(self, name, threshold, shift, k_writes=(), percentile_file=False):
         self.name = name
+        self.percentile_file = percentile_file
+        self.percentiles = []
+        self.generated = None
         self.engine = Engine()
         self.registers = []
         self.passes = []
@@ -95,7 +114,12 @@ class Case:
         self.engine.write_register(address, data)
         self.registers.append((address, data))
 
+    # P is written by the testbench ahead of each pass, so it goes to percentile.hex and not to regs.hex
+    def set_percentile(self, percentile):
+        self.engine.write_register(ADDRESS_PERCENTILE, percentile)
+
     def run(self, words, input_words=None):
+        self.percentiles.append(self.engine.percentile)
         result = self.engine.run_pass(words, input_words)
         accepted = result.rejection is None
         if accepted:
@@ -114,16 +138,26 @@ class Case:
         return result
 
     def check_percentile(self, result):
-        # the histogram's k must match the exact 70th percentile of grad_sq to one bin
+        # the histogram's k must match the exact percentile of grad_sq to one bin, and its balance fit its bits
+        percentile = result.percentile
         values = np.sort(result.grad_sq.reshape(-1))
-        nearest = int(values[math.ceil(0.7 * len(values)) - 1])
-        linear = float(np.percentile(values, 70))
+        nearest = int(values[math.ceil(percentile / 10 * len(values)) - 1])
+        linear = float(np.percentile(values, 10 * percentile))
+        lowest, highest = balance_extremes(values, percentile)
+        if lowest < -(1 << (BALANCE_BITS - 1)) or highest >= 1 << (BALANCE_BITS - 1):
+            raise SystemExit("%s: balance from %d to %d leaves %d bits" % (self.name, lowest, highest, BALANCE_BITS))
         model_bin = result.k_cam[result.descriptor.camera] & 0x3F
         exact_bins = (int(histogram_bin(nearest)), int(histogram_bin(int(linear))))
         if max(abs(model_bin - exact) for exact in exact_bins) > 1:
             raise SystemExit("%s: k bin %d against exact percentile bins %s" % (self.name, model_bin, exact_bins))
         self.percentile_checks.append((len(self.passes) - 1, result.descriptor.camera, nearest, linear, exact_bins,
-                                       model_bin))
+                                       model_bin, percentile))
+
+    # a generated image stands for the input, and a checksum for the output
+    def run_generated(self, words, parameters):
+        result = self.run(words, ramp(Descriptor(words).width, Descriptor(words).height, *parameters))
+        self.generated = (parameters, checksum(result.output), len(result.output))
+        return result
 
     def files(self):
         passes = [word for entry in self.passes for word in entry]
@@ -140,6 +174,13 @@ class Case:
             "kbins.hex": ["%08X" % word for entry in self.kbins for word in entry],
             "regs.hex": registers,
         }
+        if self.percentile_file:
+            files["percentile.hex"] = ["%08X" % value for value in self.percentiles]
+        if self.generated is not None:
+            parameters, value, count = self.generated
+            del files["input.hex"], files["output.hex"]
+            files["image.hex"] = ["%08X" % word for word in parameters]
+            files["checksum.hex"] = ["%08X" % value, "%08X" % count]
 
         # a case without the detector has no candidate file, which the bench then does not read
         if not self.candidates:
@@ -263,8 +304,51 @@ def crossing():
     return case
 
 
+# P of each pass is written ahead of it. Every bin from P = 1 to 9 differs on this image, so a pass run with
+# another P shows in K_CAM<n>, and the next frame-start pass of the camera shows the k in its output.
+PERCENTILE_IMAGE = (32, 16, 105, 150)
+
+
+def percentile():
+    case = Case("percentile", threshold=60, shift=2, percentile_file=True)
+    width, height, seed, contrast = PERCENTILE_IMAGE
+    words = raw(width, height, seed, contrast)
+    plan = [
+        (0, True, 1), (0, True, 5), (0, True, 7), (0, True, 9), (0, True, 3),
+        (1, True, 6), (2, True, 8), (1, False, 4), (1, True, 2), (2, False, 2),
+    ]
+    for camera, frame_start, value in plan:
+        case.set_percentile(value)
+        case.run(descriptor_words(width, height, camera=camera, steps=FED_STEPS, bypass=0xE, recompute=0x1,
+                                  frame_start=frame_start, detector=not frame_start, level_number=camera), words)
+    return case
+
+
+# one frame-start pass of camera 3 from k bin 40, at P = 1 and at P = 9: the same output, two pending bins
+def percentile_load():
+    case = Case("percentile_load", threshold=60, shift=2, k_writes=[(3, 40)], percentile_file=True)
+    width, height, seed, contrast = PERCENTILE_IMAGE
+    words = raw(width, height, seed, contrast)
+    for value in (1, 9):
+        case.engine.write_register(ADDRESS_K_CAM + 4 * 3, 40)
+        case.set_percentile(value)
+        case.run(descriptor_words(width, height, camera=3, steps=FED_STEPS, bypass=0xE, recompute=0x1,
+                                  frame_start=True), words)
+    return case
+
+
+# the largest frame at the largest P, every sample but the borders and the wraps in bins 56 to 59
+def percentile_large():
+    case = Case("percentile_large", threshold=60, shift=2, percentile_file=True)
+    case.set_percentile(9)
+    case.run_generated(descriptor_words(512, 384, camera=4, steps=FED_STEPS, recompute=ALL, frame_start=True),
+                       (12000, 800, 6))
+    return case
+
+
 CASES = {"workload": workload, "frame": frame, "bypass": bypass, "bypass_wide": bypass_wide, "sizes": sizes,
-         "cameras": cameras, "crossing": crossing}
+         "cameras": cameras, "crossing": crossing, "percentile": percentile, "percentile_load": percentile_load,
+         "percentile_large": percentile_large}
 
 
 # output
@@ -284,9 +368,9 @@ def report(case):
           (case.name, len(case.passes), case.input_words, case.output_words, case.candidate_words))
     for index, text in enumerate(counts):
         print("  pass %d: %s" % (index, text))
-    for index, camera, nearest, linear, exact_bins, model_bin in case.percentile_checks:
-        print("  pass %d camera %d: k bin %d, exact 70th percentile %d (bin %d), interpolated %.1f (bin %d)" %
-              (index, camera, model_bin, nearest, exact_bins[0], linear, exact_bins[1]))
+    for index, camera, nearest, linear, exact_bins, model_bin, percentile in case.percentile_checks:
+        print("  pass %d camera %d: k bin %d, exact %dth percentile %d (bin %d), interpolated %.1f (bin %d)" %
+              (index, camera, model_bin, 10 * percentile, nearest, exact_bins[0], linear, exact_bins[1]))
 
 
 def write(directory, files):
diff --git a/model/nlss_model.py b/model/nlss_model.py
index 5183c53..07ba297 100644
--- a/model/nlss_model.py
+++ b/model/nlss_model.py
@@ -8,9 +8,14 @@ Q_MAX = (1 << 31) - 1
 CAMERAS = 6
 PARTITIONS = 4
 K_RESET_BIN = 40
+PERCENTILE_RESET = 7
+PERCENTILE_MIN = 1
+PERCENTILE_MAX = 9
+BALANCE_BITS = 22
 
 ADDRESS_DET_THRESHOLD = 0x030
 ADDRESS_DET_SHIFT = 0x034
+ADDRESS_PERCENTILE = 0x038
 ADDRESS_K_CAM = 0x040
 
 BINOMIAL = np.array([1, 4, 6, 4, 1], dtype=np.int64)
@@ -107,13 +112,23 @@ def histogram_bin(value):
     return np.where(value < 4, value, 4 * (lead - 1) + mantissa)
 
 
-def percentile_bin(grad_sq):
+def percentile_bin(grad_sq, percentile=PERCENTILE_RESET):
     counts = np.bincount(histogram_bin(grad_sq).reshape(-1), minlength=64)
     total = int(counts.sum())
     if total == 0:
         return None
     cumulative = np.cumsum(counts)
-    return int(np.argmax(10 * cumulative >= 7 * total))
+    return int(np.argmax(10 * cumulative >= percentile * total))
+
+
+def balance_extremes(grad_sq, percentile=PERCENTILE_RESET):
+    # 10 * C(b) - P * N falls to -P * N over the samples and rises to (10 - P) * N over the bins
+    total = int(np.asarray(grad_sq).size)
+    return -percentile * total, (10 - percentile) * total
+
+
+def percentile_taken(data):
+    return PERCENTILE_MIN <= data & 0xF <= PERCENTILE_MAX
 
 
 def k_squared(bin_number):
@@ -205,6 +220,7 @@ class PassResult:
         self.candidates = []
         self.grad_sq = None
         self.k_cam = []
+        self.percentile = PERCENTILE_RESET
 
 
 # engine
@@ -216,12 +232,16 @@ class Engine:
         self.frame_count = 0
         self.threshold = 0
         self.shift = 0
+        self.percentile = PERCENTILE_RESET
 
     def write_register(self, address, data):
         if address == ADDRESS_DET_THRESHOLD:
             self.threshold = data & Q_MAX
         elif address == ADDRESS_DET_SHIFT:
             self.shift = data & 0x1F
+        elif address == ADDRESS_PERCENTILE:
+            if percentile_taken(data):
+                self.percentile = data & 0xF
         elif ADDRESS_K_CAM <= address < ADDRESS_K_CAM + 4 * CAMERAS and address % 4 == 0:
             self.pending[(address - ADDRESS_K_CAM) // 4] = data & 0x3F
 
@@ -231,6 +251,7 @@ class Engine:
     def run_pass(self, words, input_words=None):
         descriptor = Descriptor(words)
         result = PassResult(descriptor, descriptor.rejection())
+        result.percentile = self.percentile
         if result.rejection is not None:
             result.k_cam = self.k_cam_registers()
             return result
@@ -263,7 +284,7 @@ class Engine:
         result.output = pack_words(level, conductance)
 
         if descriptor.frame_start:
-            bin_number = percentile_bin(result.grad_sq)
+            bin_number = percentile_bin(result.grad_sq, result.percentile)
             if bin_number is not None:
                 self.pending[camera] = bin_number
         result.k_cam = self.k_cam_registers()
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
diff --git a/tb/nlss_tb.sv b/tb/nlss_tb.sv
index c24cc61..aab0de5 100644
--- a/tb/nlss_tb.sv
+++ b/tb/nlss_tb.sv
@@ -22,16 +22,21 @@ module nlss_tb;
   localparam logic [11:0] ADDRESS_DESC3 = 12'h02C;
   localparam logic [11:0] ADDRESS_DET_THRESHOLD = 12'h030;
   localparam logic [11:0] ADDRESS_DET_SHIFT = 12'h034;
+  localparam logic [11:0] ADDRESS_PERCENTILE = 12'h038;
   localparam logic [11:0] ADDRESS_K_CAM0 = 12'h040;
   localparam logic [11:0] ADDRESS_UNMAPPED = 12'h0F0;
   localparam logic [31:0] ID_VALUE = 32'h4E4C5353;
   localparam logic [31:0] K_CAM_RESET = 32'h0000_2828;
+  localparam logic [31:0] PERCENTILE_RESET = 32'h0000_0007;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
   localparam int KIND_CASE = 0;
   localparam int KIND_SYNTHETIC = 1;
   localparam int KIND_DROP = 2;
+  localparam int KIND_GENERATED = 3;
+  localparam logic [31:0] CHECKSUM_START = 32'h811C_9DC5;
+  localparam logic [31:0] CHECKSUM_PRIME = 32'h0100_0193;
 
   typedef struct packed {
     int kind;
@@ -121,6 +126,10 @@ module nlss_tb;
   logic [33:0] case_cand [0:CAND_WORDS-1];
   logic [31:0] case_kbins [0:6*MAX_PASSES-1];
   logic [31:0] case_regs [0:REG_WORDS-1];
+  logic [31:0] case_percentile [0:MAX_PASSES-1];
+  logic [31:0] case_image [0:2];
+  logic [31:0] case_checksum [0:1];
+  bit          case_generated = 1'b0;
   int          case_pass_count = 0;
   int          case_input_total = 0;
   int          case_cand_base [0:MAX_PASSES-1];
@@ -146,6 +155,7 @@ module nlss_tb;
   int          m_tuser_count = 0;
   int          m_passes_done = 0;
   int          cand_fire_count = 0;
+  logic [31:0] output_checksum = CHECKSUM_START;
   longint      first_input_cycle [0:MAX_PASSES-1];
   longint      last_output_cycle [0:MAX_PASSES-1];
   realtime     first_input_time [0:MAX_PASSES-1];
@@ -236,6 +246,7 @@ module nlss_tb;
   typedef struct {
     logic [11:0] address;
     logic [3:0]  strobe;
+    logic [31:0] data;
     realtime     accept_time;
   } access_t;
 
@@ -369,9 +380,22 @@ module nlss_tb;
       return (height << 16) | width;
     endfunction
 
+    // the model's ramp: L along each row from the slope of its band of rows, wrapped in 20 bits, g zero
+    static function automatic logic [31:0] generated_word(int width, int index);
+      int unsigned row;
+      int unsigned column;
+      int unsigned slope;
+      row = index / width;
+      column = index % width;
+      slope = case_image[0] + case_image[1] * (row >> case_image[2]);
+      return (slope * column) & 32'h000F_FFFF;
+    endfunction
+
     static function automatic logic [31:0] feed_word(job_t job, int index);
       if (job.kind == KIND_CASE)
         return case_input[job.base + index];
+      if (job.kind == KIND_GENERATED)
+        return generated_word(job.width, index);
       return synthetic_word(job.base, index);
     endfunction
 
@@ -400,15 +424,26 @@ module nlss_tb;
       expected = output_word(job, out_index);
       expected_last = ((out_index + 1) % job.width) == 0;
       expected_user = out_index == 0;
-      if (out_index == 0 && job.kind == KIND_CASE && job.tag < MAX_PASSES)
+      if (out_index == 0 && (job.kind == KIND_CASE || job.kind == KIND_GENERATED) && job.tag < MAX_PASSES)
         first_output_time[job.tag] = $realtime;
+
+      // a generated pass is checked by the checksum of its words
+      if (job.kind == KIND_GENERATED) begin
+        if (out_index == 0)
+          output_checksum = CHECKSUM_START;
+        output_checksum = (output_checksum ^ m_axis_tdata) * CHECKSUM_PRIME;
+        expected = m_axis_tdata;
+      end
       if (m_axis_tdata !== expected || m_axis_tlast !== expected_last || m_axis_tuser !== expected_user)
         error($sformatf("m_axis pass %0d beat %0d (row %0d column %0d): expected %h last %b user %b, got %h last %b user %b",
                         job.tag, out_index, out_index / job.width, out_index % job.width, expected, expected_last,
                         expected_user, m_axis_tdata, m_axis_tlast, m_axis_tuser));
       out_index = out_index + 1;
       if (out_index == job.count) begin
-        if (job.kind == KIND_CASE && job.tag < MAX_PASSES) begin
+        if (job.kind == KIND_GENERATED && output_checksum !== case_checksum[0])
+          error($sformatf("m_axis pass %0d: checksum %h of %0d words, expected %h", job.tag, output_checksum, job.count,
+                          case_checksum[0]));
+        if ((job.kind == KIND_CASE || job.kind == KIND_GENERATED) && job.tag < MAX_PASSES) begin
           last_output_cycle[job.tag] = cycle;
           last_output_time[job.tag] = $realtime;
         end
@@ -469,7 +504,7 @@ module nlss_tb;
 
     static function automatic bit word_mapped(logic [11:0] address);
       return address[11:2] <= ADDRESS_ERROR_INFO[11:2] ||
-             (address[11:2] >= ADDRESS_DESC0[11:2] && address[11:2] <= ADDRESS_DET_SHIFT[11:2]) ||
+             (address[11:2] >= ADDRESS_DESC0[11:2] && address[11:2] <= ADDRESS_PERCENTILE[11:2]) ||
              (address[11:2] >= ADDRESS_K_CAM0[11:2] && address[11:2] <= ADDRESS_K_CAM0[11:2] + 10'd5);
     endfunction
 
@@ -509,8 +544,16 @@ module nlss_tb;
       return when - core_release_times[last] > 2.0 * period * LEAVE_RESET_REG_CYCLES ? 0 : 1;
     endfunction
 
+    static function automatic bit percentile_taken(logic [31:0] data);
+      return data[3:0] >= 4'd1 && data[3:0] <= 4'd9;
+    endfunction
+
     static function automatic void check_write_response(access_t access, logic [1:0] response, realtime rise_time);
-      if (access.address[11:2] == ADDRESS_DESC3[11:2] || (word_k_cam(access.address) && access.strobe[0])) begin
+      if (access.address[11:2] == ADDRESS_PERCENTILE[11:2]) begin
+        if (response !== ((access.strobe[0] && !percentile_taken(access.data)) ? SLVERR : OKAY))
+          error($sformatf("write of %h to PERCENTILE with strobes %b accepted at %0t: response %b", access.data,
+                          access.strobe, access.accept_time, response));
+      end else if (access.address[11:2] == ADDRESS_DESC3[11:2] || (word_k_cam(access.address) && access.strobe[0])) begin
         if (core_reset_before(access.accept_time, rise_time) == 2) begin
           late_writes_checked = late_writes_checked + 1;
           if (response !== SLVERR)
@@ -544,6 +587,11 @@ module nlss_tb;
         end
         ADDRESS_PASS_COUNT[11:2]: mask = state == 2 ? 32'h0000_FFFF : 32'h0;
         ADDRESS_ERROR_INFO[11:2]: mask = state == 2 ? 32'hFFFF_0000 : 32'h0;
+        ADDRESS_PERCENTILE[11:2]: begin
+          if (!percentile_taken(data))
+            error($sformatf("PERCENTILE read %h", data));
+          mask = 32'hFFFF_FFF0;
+        end
         default: begin
           if (word_k_cam(access.address) && state == 2) begin
             mask = 32'h3F3F;
@@ -551,9 +599,10 @@ module nlss_tb;
           end
         end
       endcase
-      if (state == 1 && access.address[11:2] != ADDRESS_ID[11:2])
+      if (state == 1 && access.address[11:2] != ADDRESS_ID[11:2] && access.address[11:2] != ADDRESS_PERCENTILE[11:2])
         mask = 32'h0;
-      if (state == 2 && mask != 32'h0 && access.address[11:2] != ADDRESS_ID[11:2])
+      if (state == 2 && mask != 32'h0 && access.address[11:2] != ADDRESS_ID[11:2] &&
+          access.address[11:2] != ADDRESS_PERCENTILE[11:2])
         reset_value_reads = reset_value_reads + 1;
       if ((data & mask) !== (expected & mask))
         error($sformatf("read of %h with rvalid rising at %0t (core %s): %h, expected %h under mask %h",
@@ -713,6 +762,14 @@ module nlss_tb;
 
     // case files
 
+    static function automatic bit file_exists(string path);
+      int handle;
+      handle = $fopen(path, "r");
+      if (handle != 0)
+        $fclose(handle);
+      return handle != 0;
+    endfunction
+
     static function automatic bit file_present(string path);
       int handle;
       handle = $fopen(path, "r");
@@ -750,6 +807,11 @@ module nlss_tb;
       for (int index = 0; index < REG_WORDS; index++)
         case_regs[index] = 32'hFFF;
       $readmemh({directory, "/regs.hex"}, case_regs);
+      for (int index = 0; index < MAX_PASSES; index++)
+        case_percentile[index] = PERCENTILE_RESET;
+      if (file_exists({directory, "/percentile.hex"}))
+        $readmemh({directory, "/percentile.hex"}, case_percentile, 0, case_pass_count - 1);
+      case_generated = file_exists({directory, "/image.hex"});
 
       // totals and consistency with the specification's rules
       input_total = 0;
@@ -782,7 +844,18 @@ module nlss_tb;
         fatal($sformatf("case %s too large for the bench", name));
         return;
       end
-      if (input_total > 0 && file_present({directory, "/input.hex"}) && file_present({directory, "/output.hex"})) begin
+      if (case_generated) begin
+        if (case_pass_count != 1 || !file_present({directory, "/checksum.hex"})) begin
+          fatal($sformatf("case %s: a generated image needs one pass and a checksum", name));
+          return;
+        end
+        $readmemh({directory, "/image.hex"}, case_image);
+        $readmemh({directory, "/checksum.hex"}, case_checksum);
+        if (int'(case_checksum[1]) != output_total) begin
+          fatal($sformatf("case %s: checksum of %0d words for %0d output words", name, case_checksum[1], output_total));
+          return;
+        end
+      end else if (input_total > 0 && file_present({directory, "/input.hex"}) && file_present({directory, "/output.hex"})) begin
         $readmemh({directory, "/input.hex"}, case_input, 0, input_total - 1);
         $readmemh({directory, "/output.hex"}, case_output, 0, output_total - 1);
       end
@@ -857,7 +930,7 @@ module nlss_tb;
       logic [31:0] desc1;
       desc0 = pass_word(pass, 0);
       desc1 = pass_word(pass, 1);
-      out_jobs.push_back('{KIND_CASE, int'(pass_word(pass, 5)), int'(pass_word(pass, 6)), desc_out_width(desc0, desc1),
+      out_jobs.push_back('{case_generated ? KIND_GENERATED : KIND_CASE, int'(pass_word(pass, 5)), int'(pass_word(pass, 6)), desc_out_width(desc0, desc1),
                            pass});
       if (pass_word(pass, 7) != 0)
         cand_jobs.push_back('{KIND_CASE, case_cand_base[pass], int'(pass_word(pass, 7)), 1, pass});
@@ -866,7 +939,8 @@ module nlss_tb;
     static function automatic void feed_case_pass(int pass);
       logic [31:0] desc0;
       desc0 = pass_word(pass, 0);
-      feed_jobs.push_back('{KIND_CASE, int'(pass_word(pass, 4)), desc_width(desc0) * desc_height(desc0),
+      feed_jobs.push_back('{case_generated ? KIND_GENERATED : KIND_CASE, int'(pass_word(pass, 4)),
+                            desc_width(desc0) * desc_height(desc0),
                             desc_width(desc0), pass});
     endfunction
 
@@ -1248,6 +1322,7 @@ module nlss_tb;
         m_ready_percent = 100;
         cand_ready_percent = 100;
       end
+      percentile_after_sizes();
     endtask
 
     static task automatic test_cameras();
@@ -1255,6 +1330,7 @@ module nlss_tb;
       watchdog_cycles = 200000;
       apply_case_registers(1'b0);
       run_case_passes(0, case_pass_count - 1);
+      percentile_after_cameras();
     endtask
 
     // register map checks ahead of the crossing run
@@ -1596,6 +1672,7 @@ module nlss_tb;
       reg_expect(ADDRESS_STATUS, 32'h0, 32'h0001_1F03);
 
       irq_clear_meets_error();
+      percentile_registers();
     endtask
 
     // reset runs: mid-pass with six descriptors queued, in register traffic, in each cycle of a push
@@ -1955,6 +2032,254 @@ module nlss_tb;
         error("no request was answered across a core reset");
     endtask
 
+
+    // PERCENTILE: register rules, P of each pass, a write at the load of a frame-start pass, the largest frame
+
+    static task automatic percentile_write(input logic [31:0] data, input logic [3:0] strobe,
+                                           input logic [1:0] expected_response, input logic [31:0] expected);
+      logic [1:0] response;
+      bit         completed;
+      reg_write_strobe(ADDRESS_PERCENTILE, data, strobe, response, completed);
+      if (!completed || response !== expected_response)
+        error($sformatf("PERCENTILE write of %h with strobes %b: completed %b response %b, expected %b", data, strobe,
+                        completed, response, expected_response));
+      reg_expect(ADDRESS_PERCENTILE, expected, 32'hFFFF_FFFF);
+    endtask
+
+    static task automatic percentile_registers();
+      logic [31:0] data;
+
+      // reset value and every value taken
+      reg_expect(ADDRESS_PERCENTILE, PERCENTILE_RESET, 32'hFFFF_FFFF);
+      for (int value = 9; value >= 1; value--)
+        percentile_write(value, 4'hF, OKAY, value);
+
+      // out of range: ignored with SLVERR
+      percentile_write(32'h4, 4'hF, OKAY, 32'h4);
+      percentile_write(32'h0, 4'hF, SLVERR, 32'h4);
+      percentile_write(32'hA, 4'hF, SLVERR, 32'h4);
+      percentile_write(32'hF, 4'hF, SLVERR, 32'h4);
+      percentile_write(32'h0000_0010, 4'hF, SLVERR, 32'h4);
+
+      // bits 31:4 ignored, and only wstrb[0] counts
+      percentile_write(32'hFFFF_FFF2, 4'hF, OKAY, 32'h2);
+      percentile_write(32'h0000_0013, 4'hF, OKAY, 32'h3);
+      percentile_write(32'h0000_0005, 4'b1110, OKAY, 32'h3);
+      percentile_write(32'h0000_0000, 4'b1110, OKAY, 32'h3);
+      percentile_write(32'hFFFF_FFFF, 4'b0000, OKAY, 32'h3);
+      percentile_write(32'hFFFF_FF06, 4'b0001, OKAY, 32'h6);
+      percentile_write(32'hFFFF_FF0C, 4'b0001, SLVERR, 32'h6);
+
+      // a read beside a write sees the new value, or the old one when the write is ignored
+      reg_write_read_together(ADDRESS_PERCENTILE, 32'h8, data);
+      if (data !== 32'h8)
+        error($sformatf("PERCENTILE read beside a write of 8 returned %h", data));
+      reg_write_read_together(ADDRESS_PERCENTILE, 32'hB, data);
+      if (data !== 32'h8)
+        error($sformatf("PERCENTILE read beside an ignored write of B returned %h, expected 8", data));
+
+      // the register-port reset sets 7, and a core reset alone leaves P
+      reg_write(ADDRESS_PERCENTILE, 32'h2);
+      reset_pulse(1'b0, 1'b1);
+      reg_expect(ADDRESS_PERCENTILE, PERCENTILE_RESET, 32'hFFFF_FFFF);
+      reg_write(ADDRESS_PERCENTILE, 32'h4);
+      reset_pulse(1'b1, 1'b0);
+      reg_expect(ADDRESS_PERCENTILE, 32'h4, 32'hFFFF_FFFF);
+      check_core_cleared();
+
+      // a core reset holds a write off, so a read beside it goes first and sees the old P
+      reset_assert(1'b1, 1'b0, 1'b0);
+      wait_cycles(8);
+      reg_write_read_together(ADDRESS_PERCENTILE, 32'h5, data);
+      if (data !== 32'h4)
+        error($sformatf("PERCENTILE read beside a write held off by a core reset returned %h, expected 4", data));
+      reset_wait_done();
+      reg_expect(ADDRESS_PERCENTILE, 32'h5, 32'hFFFF_FFFF);
+    endtask
+
+    // writes to PERCENTILE while a pass runs, the last one the P of the next pass
+    static task automatic percentile_pass_writes(input int pass, input logic [31:0] next);
+      case (pass % 4)
+        1: percentile_write(pass % 8 == 1 ? 32'h0 : 32'hF, 4'hF, SLVERR, case_percentile[pass]);
+        2: percentile_write(next == 32'h9 ? 32'h1 : 32'h9, 4'b1110, OKAY, case_percentile[pass]);
+        3: percentile_write(next == 32'h5 ? 32'h6 : 32'h5, 4'hF, OKAY, next == 32'h5 ? 32'h6 : 32'h5);
+        default: ;
+      endcase
+      percentile_write(next, 4'hF, OKAY, next);
+    endtask
+
+    static task automatic percentile_passes();
+      logic [31:0] desc0;
+      logic [31:0] next;
+      bit          written;
+      load_case("percentile");
+      apply_case_registers(1'b0);
+      reg_write(ADDRESS_PERCENTILE, case_percentile[0]);
+      for (int pass = 0; pass < case_pass_count; pass++) begin
+        desc0 = pass_word(pass, 0);
+        next = pass + 1 < case_pass_count ? case_percentile[pass + 1] : case_percentile[pass];
+        expect_case_pass(pass);
+        push_descriptor(desc0, pass_word(pass, 1), pass_word(pass, 2), pass_word(pass, 3));
+        feed_case_pass(pass);
+        passes_expected = passes_expected + 1;
+        written = 1'b0;
+        fork
+          wait_streams_done(pass_limit(pass), $sformatf("pass %0d", pass));
+          begin
+            while (feed_jobs.size() > 0 && feed_jobs[0].tag == pass &&
+                   feed_index < desc_width(desc0) * desc_height(desc0) / 2)
+              @(negedge clk);
+            if (feed_jobs.size() > 0 && feed_jobs[0].tag == pass) begin
+              percentile_pass_writes(pass, next);
+              written = out_jobs.size() > 0 && out_jobs[0].tag == pass;
+            end
+          end
+        join
+        if (!written)
+          error($sformatf("pass %0d: the PERCENTILE writes did not fall within the pass", pass));
+        wait_pass_count(passes_expected, 20000);
+        check_kbins(pass);
+      end
+    endtask
+
+    // the frame-start pass of camera 3 waits behind a pass held at its last beats; m_axis is released and P written
+    // at 9 the given numbers of clk cycles after a falling clk edge in the high half of reg_clk. Returns 1 when the
+    // pass took the new P, 0 for the old one and -1 for neither, with the times of the release, the write's bvalid
+    // and the pass's first output beat.
+    static task automatic percentile_load_trial(input int write_delay, input int release_delay, output int taken,
+                                                output realtime released, output realtime rise,
+                                                output realtime first_out);
+      logic [31:0] data;
+      reg_write(ADDRESS_K_CAM0 + 12'hC, 32'h28);
+      reg_write(ADDRESS_PERCENTILE, case_percentile[0]);
+      expect_synthetic(32, 8, 820 + synthetic_serial, 1'b1);
+      push_descriptor(synthetic_desc0(32, 8), SYNTHETIC_DESC1, 32'h0, 32'h0);
+      passes_expected = passes_expected + 1;
+      expect_case_pass(0);
+      push_descriptor(pass_word(0, 0), pass_word(0, 1), pass_word(0, 2), pass_word(0, 3));
+      feed_case_pass(0);
+      passes_expected = passes_expected + 1;
+      while (out_jobs.size() > 1 && out_index < 248)
+        @(negedge clk);
+      #(period / 4.0);
+      m_force_low = 1'b1;
+      wait_cycles(20);
+      while (reg_clk !== 1'b1)
+        @(negedge clk);
+      fork
+        begin
+          repeat (write_delay)
+            @(negedge clk);
+          #(period / 4.0);
+          reg_write(ADDRESS_PERCENTILE, case_percentile[1]);
+          rise = bvalid_rise_time;
+        end
+        begin
+          repeat (release_delay)
+            @(negedge clk);
+          #(period / 4.0);
+          m_force_low = 1'b0;
+          released = $realtime;
+        end
+      join
+      wait_streams_done(pass_limit(0) + 2000, "frame-start pass behind a held pass");
+      wait_pass_count(passes_expected, 2000);
+      first_out = first_output_time[0];
+      reg_read(ADDRESS_K_CAM0 + 12'hC, data);
+      if (data === case_kbins[3])
+        taken = 0;
+      else if (data === case_kbins[6 + 3])
+        taken = 1;
+      else
+        taken = -1;
+      if (taken < 0)
+        error($sformatf("K_CAM3 %h after a PERCENTILE write at the load, expected %h (P %0d) or %h (P %0d)", data,
+                        case_kbins[3], case_percentile[0], case_kbins[6 + 3], case_percentile[1]));
+    endtask
+
+    static task automatic percentile_load();
+      int      taken;
+      realtime released;
+      realtime rise;
+      realtime first_out;
+      realtime lag;
+      realtime new_latest;
+      realtime old_earliest;
+      int      new_count;
+      int      old_count;
+      string   outcome;
+      load_case("percentile_load");
+      apply_case_registers(1'b0);
+      if (case_pass_count != 2 || case_percentile[0] == case_percentile[1] || case_kbins[3] == case_kbins[6 + 3]) begin
+        fatal("case percentile_load needs two passes at two P with two pending bins");
+        return;
+      end
+      new_latest = -1.0e9;
+      old_earliest = 1.0e9;
+      new_count = 0;
+      old_count = 0;
+      // releases on both phases of reg_clk put the write's bvalid on every clk edge around the load
+      for (int trial = 0; trial < 34; trial++) begin
+        percentile_load_trial(4 + trial / 2, 12 + trial % 2, taken, released, rise, first_out);
+        lag = (rise - released) / period;
+        outcome = taken == 1 ? "new" : (taken == 0 ? "old" : "neither");
+        note($sformatf("PERCENTILE bvalid %0.1f clk cycles after the release of the held pass: %s P", lag, outcome));
+        if (taken == 1) begin
+          new_count = new_count + 1;
+          if (lag > new_latest)
+            new_latest = lag;
+          if (rise >= first_out)
+            error($sformatf("a PERCENTILE write whose bvalid rose at %0t, after the first output beat at %0t, was used",
+                            rise, first_out));
+        end
+        if (taken == 0) begin
+          old_count = old_count + 1;
+          if (lag < old_earliest)
+            old_earliest = lag;
+        end
+      end
+
+      // one step of one clk cycle from the new P to the old as the write comes later
+      if (new_count == 0 || old_count == 0)
+        error($sformatf("PERCENTILE writes around the load: %0d took the new P, %0d the old; both must occur",
+                        new_count, old_count));
+      else if (old_earliest <= new_latest || old_earliest - new_latest > 1.5)
+        error($sformatf("PERCENTILE write at the load: the old P with bvalid %0.1f clk cycles after the release, the new P with %0.1f",
+                        old_earliest, new_latest));
+      else
+        note($sformatf("PERCENTILE write at the load: the new P up to bvalid %0.1f clk cycles after the release, the old P from %0.1f",
+                       new_latest, old_earliest));
+    endtask
+
+    static task automatic percentile_large();
+      load_case("percentile_large");
+      apply_case_registers(1'b0);
+      reg_write(ADDRESS_PERCENTILE, case_percentile[0]);
+      run_case_pass(0, 1'b1);
+    endtask
+
+    // each part runs after the 1.0 test of its run, from a core reset, so that test runs with P at 7
+    static task automatic percentile_after_cameras();
+      reset_pulse(1'b1, 1'b0);
+      percentile_passes();
+      reset_pulse(1'b1, 1'b0);
+      percentile_load();
+    endtask
+
+    static task automatic percentile_after_sizes();
+      reset_pulse(1'b1, 1'b0);
+      percentile_large();
+      reg_expect(ADDRESS_PERCENTILE, case_percentile[0], 32'hFFFF_FFFF);
+    endtask
+
+    // every part in one run, for work on the register
+    static task automatic test_percentile();
+      watchdog_cycles = 600000;
+      percentile_registers();
+      percentile_after_cameras();
+      percentile_after_sizes();
+    endtask
+
   endclass
 
   // design and stream rule checkers
@@ -2090,7 +2415,8 @@ module nlss_tb;
         bench::error("s_axis beat taken with no beat offered by the bench");
       end else begin
         s_fire_count = s_fire_count + 1;
-        if (feed_index == 0 && feed_jobs[0].kind == KIND_CASE && feed_jobs[0].tag < MAX_PASSES) begin
+        if (feed_index == 0 && (feed_jobs[0].kind == KIND_CASE || feed_jobs[0].kind == KIND_GENERATED) &&
+            feed_jobs[0].tag < MAX_PASSES) begin
           first_input_cycle[feed_jobs[0].tag] = cycle;
           first_input_time[feed_jobs[0].tag] = $realtime;
         end
@@ -2198,7 +2524,7 @@ module nlss_tb;
       aw_count = aw_count + 1;
       aw_pending = aw_pending + 1;
       last_aw_fire_time = $realtime;
-      writes_accepted.push_back('{s_axil_awaddr, s_axil_wstrb, $realtime});
+      writes_accepted.push_back('{s_axil_awaddr, s_axil_wstrb, s_axil_wdata, $realtime});
     end
     if (w_fire) begin
       w_count = w_count + 1;
@@ -2207,7 +2533,7 @@ module nlss_tb;
     if (ar_fire) begin
       ar_count = ar_count + 1;
       reads_open = reads_open + 1;
-      reads_accepted.push_back('{s_axil_araddr, 4'h0, $realtime});
+      reads_accepted.push_back('{s_axil_araddr, 4'h0, 32'h0, $realtime});
       if (rst_n === 1'b0 && reg_rst_n === 1'b1 && core_reg_edges >= 3)
         reads_in_core_reset = reads_in_core_reset + 1;
     end
@@ -2448,8 +2774,8 @@ module nlss_tb;
       first_input_cycle[index] = 0;
       last_output_cycle[index] = 0;
       first_input_time[index] = 0.0;
-      last_output_time[index] = 0.0;
       first_output_time[index] = 0.0;
+      last_output_time[index] = 0.0;
       last_input_time[index] = 0.0;
       case_cand_base[index] = 0;
     end
@@ -2479,6 +2805,7 @@ module nlss_tb;
       "reset_core": bench::test_reset(1'b1, 1'b0);
       "reset_reg": bench::test_reset(1'b0, 1'b1);
       "reset_both": bench::test_reset(1'b1, 1'b1);
+      "percentile": bench::test_percentile();
       default: bench::error($sformatf("unknown test %s", test_name));
     endcase
 
