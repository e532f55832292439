diff --git a/designs/fsr_slice.json b/designs/fsr_slice.json
index 47b83d1..ea0309e 100644
--- a/designs/fsr_slice.json
+++ b/designs/fsr_slice.json
@@ -52,7 +52,7 @@
       "+test=tap",
       "+test=cases",
       "+test=rank",
-      "+test=mbist"
+      "+test=mbist +mbist_coverage"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/designs/fsr_top.json b/designs/fsr_top.json
index d6cd8dd..e0f93b2 100644
--- a/designs/fsr_top.json
+++ b/designs/fsr_top.json
@@ -51,7 +51,7 @@
       "+test=tap",
       "+test=cases",
       "+test=rank",
-      "+test=mbist"
+      "+test=mbist +mbist_coverage"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/mk/bench.mk b/mk/bench.mk
index dc92ef6..ff259a4 100644
--- a/mk/bench.mk
+++ b/mk/bench.mk
@@ -5,6 +5,9 @@ BENCH_THREADS := 3
 BENCH_RUNS := workload slice_rate config drain reset tap cases rank mbist
 TEST ?= workload
 
+# The mbist run also has every macro model check that each of its words took a whole March.
+BENCH_ARGS_mbist := +mbist_coverage
+
 BENCH_RTL := rtl/common/fsr_pkg.sv rtl/common/fsr_clock_gate.sv rtl/common/fsr_sync.sv \
 	$(sort $(wildcard rtl/common/fsr_sram_*.sv)) \
 	$(sort $(wildcard rtl/slice/*.sv)) \
@@ -23,7 +26,8 @@ $(BENCH_DIR)/obj/fsr_tb: $(call content_stamp,bench,$(BENCH_RTL) $(BENCH_MODELS)
 
 # one run in Verilator: make bench TEST=reset
 bench: $(BENCH_DIR)/obj/fsr_tb
-	$< +test=$(TEST) +period_ns=1.0 | tee $(BENCH_DIR)/$(TEST).log
+	$< +test=$(TEST) $(BENCH_ARGS_$(TEST)) +period_ns=1.0 2>&1 | tee $(BENCH_DIR)/$(TEST).log
+	@! grep -q '%Error' $(BENCH_DIR)/$(TEST).log
 	@grep -q '^BENCH PASS' $(BENCH_DIR)/$(TEST).log
 
 # every run, then a summary
@@ -31,9 +35,13 @@ bench-all: $(BENCH_DIR)/obj/fsr_tb
 	@failed=""; \
 	for run in $(BENCH_RUNS); do \
 		echo "bench: $$run"; \
-		$< +test=$$run +period_ns=1.0 > $(BENCH_DIR)/$$run.log 2>&1; \
+		extra=""; \
+		if [ $$run = mbist ]; then extra="$(BENCH_ARGS_mbist)"; fi; \
+		$< +test=$$run $$extra +period_ns=1.0 > $(BENCH_DIR)/$$run.log 2>&1; \
 		grep '^FIGURE' $(BENCH_DIR)/$$run.log; \
 		grep -m 1 -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log || echo "BENCH FAIL: no verdict"; \
+		grep '%Error' $(BENCH_DIR)/$$run.log; \
+		grep -q '%Error' $(BENCH_DIR)/$$run.log && failed="$$failed $$run"; \
 		grep -q '^BENCH PASS' $(BENCH_DIR)/$$run.log || failed="$$failed $$run"; \
 	done; \
 	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
@@ -45,7 +53,7 @@ bench-sim: .SHELLFLAGS := -o pipefail -c
 bench-sim:
 	@mkdir -p $(BENCH_DIR)
 	$(SIM) --top fsr_tb --timescale 1ns/1ps --threads 1 \
-		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) +test=$(TEST) +period_ns=1.0 | tee $(BENCH_DIR)/$(TEST).sim.log
+		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) +test=$(TEST) $(BENCH_ARGS_$(TEST)) +period_ns=1.0 | tee $(BENCH_DIR)/$(TEST).sim.log
 	@grep -q '^BENCH PASS' $(BENCH_DIR)/$(TEST).sim.log
 
 # share of root-beating newcomers refused for space under full churn
diff --git a/rtl/macros/fakeram7_128x64.sv b/rtl/macros/fakeram7_128x64.sv
index c47d979..42c5c60 100644
--- a/rtl/macros/fakeram7_128x64.sv
+++ b/rtl/macros/fakeram7_128x64.sv
@@ -22,4 +22,97 @@ module fakeram7_128x64 (
     end
   end
 
+  // March C- coverage, with +mbist_coverage
+  // A word counts once it has taken w0 r0 w1 r1 w0 r0 w1 r1 w0 r0 in a row,
+  // which is what one whole controller run gives it. Any other access to the
+  // word starts its count again, so an extra or missing access shows.
+  localparam int MARCH_STEPS = 10;
+
+  bit       march_check;
+  int       march_step [128];
+  bit       march_done [128];
+  bit [3:0] march_seen [128];
+
+  initial begin
+    march_check = $test$plusargs("mbist_coverage");
+    for (int word = 0; word < 128; word++) begin
+      march_step[word] = 0;
+      march_done[word] = 1'b0;
+      march_seen[word] = 4'b0000;
+    end
+  end
+
+  // all zeros 0, all ones 1, anything else 2
+  function automatic int background(logic [63:0] value);
+    if (value === '0) begin
+      return 0;
+    end
+    if (value === '1) begin
+      return 1;
+    end
+    return 2;
+  endfunction
+
+  // step the word's March on, or start it again
+  function automatic void march_take(int word, bit write, int value);
+    if (value < 2) begin
+      march_seen[word][{write, value[0]}] = 1'b1;
+    end
+    if (write == (march_step[word] % 2 == 0) && value == (march_step[word] / 2) % 2) begin
+      march_step[word] = march_step[word] + 1;
+    end else if (write && value == 0) begin
+      march_step[word] = 1;
+    end else begin
+      march_step[word] = 0;
+    end
+    if (march_step[word] == MARCH_STEPS) begin
+      march_done[word] = 1'b1;
+      march_step[word] = 0;
+    end
+  endfunction
+
+  // The memory is sampled before this edge's write, so a read sees the word it returns.
+  always @(posedge clk) begin
+    if (march_check && ce_in === 1'b1) begin
+      if (we_in === 1'b1) begin
+        march_take(int'(addr_in), 1'b1, background(wd_in));
+      end else begin
+        march_take(int'(addr_in), 1'b0, background(memory[addr_in]));
+      end
+    end
+  end
+
+  // name the words that no whole March reached
+  int    march_missing;
+  int    march_first;
+  string march_lacks;
+
+  final begin
+    if (march_check) begin
+      march_missing = 0;
+      march_first = -1;
+      for (int word = 0; word < 128; word++) begin
+        if (!march_done[word]) begin
+          march_missing++;
+          if (march_first < 0) begin
+            march_first = word;
+          end
+        end
+      end
+      if (march_missing != 0) begin
+        march_lacks = "";
+        foreach (march_seen[march_first][access]) begin
+          if (!march_seen[march_first][access]) begin
+            march_lacks = {march_lacks, access[1] ? " w" : " r", access[0] ? "1" : "0"};
+          end
+        end
+        if (march_lacks == "") begin
+          march_lacks = " none, but never in March order";
+        end
+        $error("%m: %0d of 128 words had no whole March C- run, first at address %0d, accesses missing there:%s",
+               march_missing, march_first, march_lacks);
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/macros/fakeram_256x128.sv b/rtl/macros/fakeram_256x128.sv
index de8f6fb..ca07ede 100644
--- a/rtl/macros/fakeram_256x128.sv
+++ b/rtl/macros/fakeram_256x128.sv
@@ -22,4 +22,97 @@ module fakeram_256x128 (
     end
   end
 
+  // March C- coverage, with +mbist_coverage
+  // A word counts once it has taken w0 r0 w1 r1 w0 r0 w1 r1 w0 r0 in a row,
+  // which is what one whole controller run gives it. Any other access to the
+  // word starts its count again, so an extra or missing access shows.
+  localparam int MARCH_STEPS = 10;
+
+  bit       march_check;
+  int       march_step [256];
+  bit       march_done [256];
+  bit [3:0] march_seen [256];
+
+  initial begin
+    march_check = $test$plusargs("mbist_coverage");
+    for (int word = 0; word < 256; word++) begin
+      march_step[word] = 0;
+      march_done[word] = 1'b0;
+      march_seen[word] = 4'b0000;
+    end
+  end
+
+  // all zeros 0, all ones 1, anything else 2
+  function automatic int background(logic [127:0] value);
+    if (value === '0) begin
+      return 0;
+    end
+    if (value === '1) begin
+      return 1;
+    end
+    return 2;
+  endfunction
+
+  // step the word's March on, or start it again
+  function automatic void march_take(int word, bit write, int value);
+    if (value < 2) begin
+      march_seen[word][{write, value[0]}] = 1'b1;
+    end
+    if (write == (march_step[word] % 2 == 0) && value == (march_step[word] / 2) % 2) begin
+      march_step[word] = march_step[word] + 1;
+    end else if (write && value == 0) begin
+      march_step[word] = 1;
+    end else begin
+      march_step[word] = 0;
+    end
+    if (march_step[word] == MARCH_STEPS) begin
+      march_done[word] = 1'b1;
+      march_step[word] = 0;
+    end
+  endfunction
+
+  // The memory is sampled before this edge's write, so a read sees the word it returns.
+  always @(posedge clk) begin
+    if (march_check && ce_in === 1'b1) begin
+      if (we_in === 1'b1) begin
+        march_take(int'(addr_in), 1'b1, background(wd_in));
+      end else begin
+        march_take(int'(addr_in), 1'b0, background(memory[addr_in]));
+      end
+    end
+  end
+
+  // name the words that no whole March reached
+  int    march_missing;
+  int    march_first;
+  string march_lacks;
+
+  final begin
+    if (march_check) begin
+      march_missing = 0;
+      march_first = -1;
+      for (int word = 0; word < 256; word++) begin
+        if (!march_done[word]) begin
+          march_missing++;
+          if (march_first < 0) begin
+            march_first = word;
+          end
+        end
+      end
+      if (march_missing != 0) begin
+        march_lacks = "";
+        foreach (march_seen[march_first][access]) begin
+          if (!march_seen[march_first][access]) begin
+            march_lacks = {march_lacks, access[1] ? " w" : " r", access[0] ? "1" : "0"};
+          end
+        end
+        if (march_lacks == "") begin
+          march_lacks = " none, but never in March order";
+        end
+        $error("%m: %0d of 256 words had no whole March C- run, first at address %0d, accesses missing there:%s",
+               march_missing, march_first, march_lacks);
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/macros/fakeram_32x46.sv b/rtl/macros/fakeram_32x46.sv
index 9849a29..affa0d4 100644
--- a/rtl/macros/fakeram_32x46.sv
+++ b/rtl/macros/fakeram_32x46.sv
@@ -22,4 +22,97 @@ module fakeram_32x46 (
     end
   end
 
+  // March C- coverage, with +mbist_coverage
+  // A word counts once it has taken w0 r0 w1 r1 w0 r0 w1 r1 w0 r0 in a row,
+  // which is what one whole controller run gives it. Any other access to the
+  // word starts its count again, so an extra or missing access shows.
+  localparam int MARCH_STEPS = 10;
+
+  bit       march_check;
+  int       march_step [32];
+  bit       march_done [32];
+  bit [3:0] march_seen [32];
+
+  initial begin
+    march_check = $test$plusargs("mbist_coverage");
+    for (int word = 0; word < 32; word++) begin
+      march_step[word] = 0;
+      march_done[word] = 1'b0;
+      march_seen[word] = 4'b0000;
+    end
+  end
+
+  // all zeros 0, all ones 1, anything else 2
+  function automatic int background(logic [45:0] value);
+    if (value === '0) begin
+      return 0;
+    end
+    if (value === '1) begin
+      return 1;
+    end
+    return 2;
+  endfunction
+
+  // step the word's March on, or start it again
+  function automatic void march_take(int word, bit write, int value);
+    if (value < 2) begin
+      march_seen[word][{write, value[0]}] = 1'b1;
+    end
+    if (write == (march_step[word] % 2 == 0) && value == (march_step[word] / 2) % 2) begin
+      march_step[word] = march_step[word] + 1;
+    end else if (write && value == 0) begin
+      march_step[word] = 1;
+    end else begin
+      march_step[word] = 0;
+    end
+    if (march_step[word] == MARCH_STEPS) begin
+      march_done[word] = 1'b1;
+      march_step[word] = 0;
+    end
+  endfunction
+
+  // The memory is sampled before this edge's write, so a read sees the word it returns.
+  always @(posedge clk) begin
+    if (march_check && ce_in === 1'b1) begin
+      if (we_in === 1'b1) begin
+        march_take(int'(addr_in), 1'b1, background(wd_in));
+      end else begin
+        march_take(int'(addr_in), 1'b0, background(memory[addr_in]));
+      end
+    end
+  end
+
+  // name the words that no whole March reached
+  int    march_missing;
+  int    march_first;
+  string march_lacks;
+
+  final begin
+    if (march_check) begin
+      march_missing = 0;
+      march_first = -1;
+      for (int word = 0; word < 32; word++) begin
+        if (!march_done[word]) begin
+          march_missing++;
+          if (march_first < 0) begin
+            march_first = word;
+          end
+        end
+      end
+      if (march_missing != 0) begin
+        march_lacks = "";
+        foreach (march_seen[march_first][access]) begin
+          if (!march_seen[march_first][access]) begin
+            march_lacks = {march_lacks, access[1] ? " w" : " r", access[0] ? "1" : "0"};
+          end
+        end
+        if (march_lacks == "") begin
+          march_lacks = " none, but never in March order";
+        end
+        $error("%m: %0d of 32 words had no whole March C- run, first at address %0d, accesses missing there:%s",
+               march_missing, march_first, march_lacks);
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/macros/fakeregfile_64x64.sv b/rtl/macros/fakeregfile_64x64.sv
index ce4432f..a679c35 100644
--- a/rtl/macros/fakeregfile_64x64.sv
+++ b/rtl/macros/fakeregfile_64x64.sv
@@ -28,4 +28,98 @@ module fakeregfile_64x64 (
     end
   end
 
+  // March C- coverage, with +mbist_coverage
+  // A word counts once it has taken w0 r0 w1 r1 w0 r0 w1 r1 w0 r0 in a row,
+  // which is what one whole controller run gives it. Any other access to the
+  // word starts its count again, so an extra or missing access shows.
+  localparam int MARCH_STEPS = 10;
+
+  bit       march_check;
+  int       march_step [64];
+  bit       march_done [64];
+  bit [3:0] march_seen [64];
+
+  initial begin
+    march_check = $test$plusargs("mbist_coverage");
+    for (int word = 0; word < 64; word++) begin
+      march_step[word] = 0;
+      march_done[word] = 1'b0;
+      march_seen[word] = 4'b0000;
+    end
+  end
+
+  // all zeros 0, all ones 1, anything else 2
+  function automatic int background(logic [63:0] value);
+    if (value === '0) begin
+      return 0;
+    end
+    if (value === '1) begin
+      return 1;
+    end
+    return 2;
+  endfunction
+
+  // step the word's March on, or start it again
+  function automatic void march_take(int word, bit write, int value);
+    if (value < 2) begin
+      march_seen[word][{write, value[0]}] = 1'b1;
+    end
+    if (write == (march_step[word] % 2 == 0) && value == (march_step[word] / 2) % 2) begin
+      march_step[word] = march_step[word] + 1;
+    end else if (write && value == 0) begin
+      march_step[word] = 1;
+    end else begin
+      march_step[word] = 0;
+    end
+    if (march_step[word] == MARCH_STEPS) begin
+      march_done[word] = 1'b1;
+      march_step[word] = 0;
+    end
+  endfunction
+
+  // Both ports are followed on wclk, read before write, since the slice
+  // drives rclk and wclk from one clock. A read in a write's cycle counts as
+  // an access of its own.
+  always @(posedge wclk) begin
+    if (march_check && ren_in === 1'b1) begin
+      march_take(int'(raddr_in), 1'b0, background(memory[raddr_in]));
+    end
+    if (march_check && wen_in === 1'b1) begin
+      march_take(int'(waddr_in), 1'b1, background(wdata_in & wmask_in));
+    end
+  end
+
+  // name the words that no whole March reached
+  int    march_missing;
+  int    march_first;
+  string march_lacks;
+
+  final begin
+    if (march_check) begin
+      march_missing = 0;
+      march_first = -1;
+      for (int word = 0; word < 64; word++) begin
+        if (!march_done[word]) begin
+          march_missing++;
+          if (march_first < 0) begin
+            march_first = word;
+          end
+        end
+      end
+      if (march_missing != 0) begin
+        march_lacks = "";
+        foreach (march_seen[march_first][access]) begin
+          if (!march_seen[march_first][access]) begin
+            march_lacks = {march_lacks, access[1] ? " w" : " r", access[0] ? "1" : "0"};
+          end
+        end
+        if (march_lacks == "") begin
+          march_lacks = " none, but never in March order";
+        end
+        $error("%m: %0d of 64 words had no whole March C- run, first at address %0d, accesses missing there:%s",
+               march_missing, march_first, march_lacks);
+      end
+    end
+  end
+
 endmodule
