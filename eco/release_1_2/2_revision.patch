diff --git a/mk/bench.mk b/mk/bench.mk
index ea3c8bd..dc92ef6 100644
--- a/mk/bench.mk
+++ b/mk/bench.mk
@@ -9,7 +9,7 @@ BENCH_RTL := rtl/common/fsr_pkg.sv rtl/common/fsr_clock_gate.sv rtl/common/fsr_s
 	$(sort $(wildcard rtl/common/fsr_sram_*.sv)) \
 	$(sort $(wildcard rtl/slice/*.sv)) \
 	$(sort $(wildcard rtl/top/*.sv))
-BENCH_MODELS := $(sort $(wildcard rtl/macros/*.sv)) sim/ICGx1_ASAP7_75t_R.sv
+BENCH_MODELS := $(sort $(wildcard rtl/macros/*.sv)) $(sort $(wildcard sim/*.sv))
 BENCH_SOURCES := model/fsr_model.sv tb/fsr_tb.sv
 BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
 	-j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS)
diff --git a/mk/test_rtl.mk b/mk/test_rtl.mk
index 51b8412..85fff83 100644
--- a/mk/test_rtl.mk
+++ b/mk/test_rtl.mk
@@ -17,6 +17,9 @@ TEST_LOGIC_FILES := \
 	rtl/slice/fsr_test_control.sv \
 	rtl/slice/fsr_mbist.sv \
 	rtl/slice/fsr_slice_test.sv \
+	sim/TIEHIx1_ASAP7_75t_L.sv \
+	sim/TIELOx1_ASAP7_75t_L.sv \
+	rtl/top/fsr_revision.sv \
 	rtl/top/fsr_tap.sv \
 	tests/unit/test_logic/test_logic_slice.sv \
 	tests/unit/test_logic/test_logic_tb.sv
diff --git a/mk/top_rtl.mk b/mk/top_rtl.mk
index 348f89e..3c318e8 100644
--- a/mk/top_rtl.mk
+++ b/mk/top_rtl.mk
@@ -5,11 +5,11 @@ TOP_UNIT_THREADS ?= 2
 TOP_UNIT_SEED ?= 1
 
 TOP_RTL := $(addprefix rtl/top/,fsr_spine_pipe.sv fsr_valid_pipe.sv fsr_reset_sync.sv fsr_ingress.sv \
-  fsr_hash.sv fsr_steer.sv fsr_config.sv fsr_column.sv fsr_report.sv fsr_tap.sv fsr_top.sv)
+  fsr_hash.sv fsr_steer.sv fsr_config.sv fsr_column.sv fsr_report.sv fsr_revision.sv fsr_tap.sv fsr_top.sv)
 
 # The slices are the bench's own model, so only the top's logic is under test.
 TOP_UNIT_FILES := rtl/common/fsr_pkg.sv rtl/common/fsr_clock_gate.sv \
-  sim/ICGx1_ASAP7_75t_R.sv $(TOP_RTL) \
+  sim/ICGx1_ASAP7_75t_R.sv sim/TIEHIx1_ASAP7_75t_L.sv sim/TIELOx1_ASAP7_75t_L.sv $(TOP_RTL) \
   tests/unit/top/fsr_slice_model.sv tests/unit/top/fsr_top_unit_tb.sv
 
 .PHONY: test test-top-unit test-top-unit-sim test-top-unit-verilator
diff --git a/model/fsr_model.sv b/model/fsr_model.sv
index 7c8c669..5050cf2 100644
--- a/model/fsr_model.sv
+++ b/model/fsr_model.sv
@@ -6,7 +6,7 @@ package fsr_model_pkg;
   localparam int MOST_NODES = 511;
 
   localparam logic [35:0] RANK_EMPTY = '1;
-  localparam logic [63:0] ID_VALUE = 64'h5446_5352_0001_0009;
+  localparam logic [63:0] ID_VALUE = 64'h5446_5352_0002_0009;
   localparam logic [63:0] WEIGHTS_RESET = 64'h0101_0101_0101_0101;
 
   localparam logic [3:0] BEAT_FLOW = 4'h1;
diff --git a/rtl/top/fsr_config.sv b/rtl/top/fsr_config.sv
index 62a44dc..f7787bf 100644
--- a/rtl/top/fsr_config.sv
+++ b/rtl/top/fsr_config.sv
@@ -30,7 +30,10 @@ module fsr_config #(
   output logic [7:0]  message_address,
   output logic [63:0] message_data,
   input  logic        trailer_done,
-  input  logic        reply_return
+  input  logic        reply_return,
+
+  // revision field of the ID register
+  input  logic [3:0]  revision
 );
 
   localparam logic [2:0] OP_SEED = 3'd1;
@@ -41,7 +44,8 @@ module fsr_config #(
   localparam logic [1:0] MESSAGE_REPLY = 2'd1;
   localparam logic [1:0] MESSAGE_STATUS = 2'd2;
   localparam logic [1:0] MESSAGE_DRAIN = 2'd3;
-  localparam logic [63:0] ID_VALUE = 64'h5446_5352_0001_0009;
+  // The revision field, bits 19 to 16, comes from the revision input
+  localparam logic [63:0] ID_VALUE = 64'h5446_5352_0000_0009;
   localparam logic [63:0] WEIGHTS_RESET = 64'h0101_0101_0101_0101;
 
   // Register the reset next to this unit's own flops. RESET_WAIT is one
@@ -99,7 +103,7 @@ module fsr_config #(
 
   always_comb begin
     case (request_address)
-      8'h00: read_data = ID_VALUE;
+      8'h00: read_data = {ID_VALUE[63:20], revision, ID_VALUE[15:0]};
       8'h01: read_data = seed;
       8'h02: read_data = weights;
       8'h03: read_data = {32'b0, interval};
diff --git a/rtl/top/fsr_revision.sv b/rtl/top/fsr_revision.sv
new file mode 100644
index 0000000..eae2ec6
--- /dev/null
+++ b/rtl/top/fsr_revision.sv
@@ -0,0 +1,14 @@
+// Revision field
+module fsr_revision (
+  output logic [3:0] revision
+);
+
+  // Each bit has a tie cell of its own that synthesis keeps. The next revision then
+  // moves a bit from a TIELO to a TIEHI output, or back, in metal alone.
+  // Revision 2: bits 3 to 0 are 0, 0, 1, 0.
+  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit0 (.L(revision[0]));
+  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_bit1 (.H(revision[1]));
+  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit2 (.L(revision[2]));
+  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_bit3 (.L(revision[3]));
+
+endmodule
diff --git a/rtl/top/fsr_tap.sv b/rtl/top/fsr_tap.sv
index db37db1..13eee68 100644
--- a/rtl/top/fsr_tap.sv
+++ b/rtl/top/fsr_tap.sv
@@ -11,7 +11,8 @@ module fsr_tap (
   output logic capturewr,
   output logic updatewr,
   output logic chain_in,
-  input  logic chain_out
+  input  logic chain_out,
+  input  logic [3:0] revision
 );
 
   typedef enum logic [3:0] {
@@ -37,7 +38,8 @@ module fsr_tap (
   localparam logic [3:0] IR_WIR_ACCESS = 4'b0010;
   localparam logic [3:0] IR_WDR_ACCESS = 4'b0011;
   localparam logic [3:0] IR_CAPTURE = 4'b0001;
-  localparam logic [31:0] IDCODE = 32'h1F5A_0001;
+  // IDCODE below the version, which comes from the revision input
+  localparam logic [27:0] IDCODE_PART = 28'hF5A_0001;
 
   tap_state_t state;
   tap_state_t next_state;
@@ -116,7 +118,7 @@ module fsr_tap (
   // identification and bypass registers
   always_ff @(posedge tck) begin
     if (state == CAPTURE_DR) begin
-      idcode_shift <= IDCODE;
+      idcode_shift <= {revision, IDCODE_PART};
     end else if (state == SHIFT_DR) begin
       idcode_shift <= {tdi, idcode_shift[31:1]};
     end
diff --git a/rtl/top/fsr_top.sv b/rtl/top/fsr_top.sv
index 3e8185d..e21c629 100644
--- a/rtl/top/fsr_top.sv
+++ b/rtl/top/fsr_top.sv
@@ -313,6 +313,13 @@ module fsr_top (
   logic        trailer_done;
   logic        reply_return;
 
+  // revision of the ID register and IDCODE
+  logic [3:0] revision;
+
+  fsr_revision u_revision (
+    .revision (revision)
+  );
+
   // keep configuration and intervals
   fsr_config #(
     .REPLY_SLOTS (1 << REPLY_POINTER)
@@ -337,7 +344,8 @@ module fsr_top (
     .message_address (message_address),
     .message_data    (message_data),
     .trailer_done    (trailer_done),
-    .reply_return    (reply_return)
+    .reply_return    (reply_return),
+    .revision        (revision)
   );
 
   // return the hold to both ends
@@ -503,7 +511,8 @@ module fsr_top (
     .capturewr (capturewr),
     .updatewr  (updatewr),
     .chain_in  (wrapper_chain[8]),
-    .chain_out (wrapper_chain[0])
+    .chain_out (wrapper_chain[0]),
+    .revision  (revision)
   );
 
   // Top chain j enters slice j/4 at chain 4*(j%4), runs through four slice
diff --git a/sim/TIEHIx1_ASAP7_75t_L.sv b/sim/TIEHIx1_ASAP7_75t_L.sv
new file mode 100644
index 0000000..d9530f3
--- /dev/null
+++ b/sim/TIEHIx1_ASAP7_75t_L.sv
@@ -0,0 +1,8 @@
+// Simulation model of the kit's high tie cell
+module TIEHIx1_ASAP7_75t_L (
+  output logic H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff --git a/sim/TIELOx1_ASAP7_75t_L.sv b/sim/TIELOx1_ASAP7_75t_L.sv
new file mode 100644
index 0000000..8eaeab1
--- /dev/null
+++ b/sim/TIELOx1_ASAP7_75t_L.sv
@@ -0,0 +1,8 @@
+// Simulation model of the kit's low tie cell
+module TIELOx1_ASAP7_75t_L (
+  output logic L
+);
+
+  assign L = 1'b0;
+
+endmodule
diff --git a/tb/fsr_tb.sv b/tb/fsr_tb.sv
index a2da410..86429ed 100644
--- a/tb/fsr_tb.sv
+++ b/tb/fsr_tb.sv
@@ -6,7 +6,7 @@ module fsr_tb;
   localparam int TCK_HALF_NS = 20;
   localparam int DR_BITS = 4096;
   localparam int WBR_BITS = 347;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1F5A_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2F5A_0001;
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_WIR = 4'b0010;
diff --git a/tests/unit/test_logic/test_logic_tb.sv b/tests/unit/test_logic/test_logic_tb.sv
index 242aa82..af8ad42 100644
--- a/tests/unit/test_logic/test_logic_tb.sv
+++ b/tests/unit/test_logic/test_logic_tb.sv
@@ -7,7 +7,7 @@ module test_logic_tb;
   localparam logic [3:0] IR_WIR_ACCESS = 4'b0010;
   localparam logic [3:0] IR_WDR_ACCESS = 4'b0011;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE = 32'h1F5A_0001;
+  localparam logic [31:0] IDCODE = 32'h2F5A_0001;
   localparam logic [2:0] WS_BYPASS = 3'b000;
   localparam logic [2:0] WS_SAMPLE = 3'b001;
   localparam logic [2:0] WS_MBIST = 3'b010;
@@ -66,6 +66,13 @@ module test_logic_tb;
     forever #20 tck = !tck;
   end
 
+  // revision tie cells
+  logic [3:0] revision;
+
+  fsr_revision u_revision (
+    .revision (revision)
+  );
+
   // TAP and two wrappers, slice 1 first in the chain
   fsr_tap u_tap (
     .tck       (tck),
@@ -79,7 +86,8 @@ module test_logic_tb;
     .capturewr (capturewr),
     .updatewr  (updatewr),
     .chain_in  (chain_in),
-    .chain_out (chain_out)
+    .chain_out (chain_out),
+    .revision  (revision)
   );
 
   test_logic_slice u_slice1 (
diff --git a/tests/unit/top/fsr_top_unit_tb.sv b/tests/unit/top/fsr_top_unit_tb.sv
index e3a1d7f..e433f5d 100644
--- a/tests/unit/top/fsr_top_unit_tb.sv
+++ b/tests/unit/top/fsr_top_unit_tb.sv
@@ -132,7 +132,7 @@ module fsr_top_unit_tb;
             expected_status.push_back(16 * explicit_ends.size() + int'(d[3:0]));
           end else begin
             case (d[7:0])
-              8'h00: expected_replies.push_back({8'h00, 64'h5446_5352_0001_0009});
+              8'h00: expected_replies.push_back({8'h00, 64'h5446_5352_0002_0009});
               8'h01: expected_replies.push_back({8'h01, model_seed});
               8'h02: expected_replies.push_back({8'h02, model_weights});
               8'h03: expected_replies.push_back({8'h03, 32'b0, model_interval});
