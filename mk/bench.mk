# Top-level testbench and reference model

BENCH_DIR := $(BUILD)/bench
BENCH_THREADS := 3
BENCH_RUNS := workload slice_rate config drain reset tap cases rank mbist ordering
TEST ?= workload

# The mbist run also has every macro model check that each of its words took a whole March.
BENCH_ARGS_mbist := +mbist_coverage

BENCH_RTL := rtl/common/fsr_pkg.sv rtl/common/fsr_clock_gate.sv rtl/common/fsr_sync.sv \
	$(sort $(wildcard rtl/common/fsr_sram_*.sv)) \
	$(sort $(wildcard rtl/slice/*.sv)) \
	$(sort $(wildcard rtl/top/*.sv))
BENCH_MODELS := $(sort $(wildcard rtl/macros/*.sv)) $(sort $(wildcard sim/*.sv))
BENCH_SOURCES := model/fsr_model.sv tb/fsr_tb.sv
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS)

.PHONY: bench bench-all bench-sim model-rate model-check

$(BENCH_DIR)/obj/fsr_tb: $(call content_stamp,bench,$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES))
	@mkdir -p $(BENCH_DIR)
	$(VERILATE) $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj --top-module fsr_tb -o fsr_tb \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)

# one run in Verilator: make bench TEST=reset
bench: $(BENCH_DIR)/obj/fsr_tb
	$< +test=$(TEST) $(BENCH_ARGS_$(TEST)) +period_ns=1.0 2>&1 | tee $(BENCH_DIR)/$(TEST).log
	@! grep -q '%Error' $(BENCH_DIR)/$(TEST).log
	@grep -q '^BENCH PASS' $(BENCH_DIR)/$(TEST).log

# every run, then a summary
bench-all: $(BENCH_DIR)/obj/fsr_tb
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		echo "bench: $$run"; \
		extra=""; \
		if [ $$run = mbist ]; then extra="$(BENCH_ARGS_mbist)"; fi; \
		$< +test=$$run $$extra +period_ns=1.0 > $(BENCH_DIR)/$$run.log 2>&1; \
		grep '^FIGURE' $(BENCH_DIR)/$$run.log; \
		grep -m 1 -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log || echo "BENCH FAIL: no verdict"; \
		grep '%Error' $(BENCH_DIR)/$$run.log; \
		grep -q '%Error' $(BENCH_DIR)/$$run.log && failed="$$failed $$run"; \
		grep -q '^BENCH PASS' $(BENCH_DIR)/$$run.log || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every run passed"

# one run in the four-state simulator: make bench-sim TEST=reset
bench-sim: SHELL := /bin/bash
bench-sim: .SHELLFLAGS := -o pipefail -c
bench-sim:
	@mkdir -p $(BENCH_DIR)
	$(SIM) --top fsr_tb --timescale 1ns/1ps --threads 1 \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) +test=$(TEST) $(BENCH_ARGS_$(TEST)) +period_ns=1.0 | tee $(BENCH_DIR)/$(TEST).sim.log
	@grep -q '^BENCH PASS' $(BENCH_DIR)/$(TEST).sim.log

# share of root-beating newcomers refused for space under full churn
$(BENCH_DIR)/rate/fsr_model_rate: model/fsr_model.sv model/fsr_model_rate.sv
	@mkdir -p $(BENCH_DIR)/rate
	$(VERILATE) $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/rate --top-module fsr_model_rate -o fsr_model_rate $^

model-rate: $(BENCH_DIR)/rate/fsr_model_rate
	$<

# fingerprint and rank of the model against fixed vectors
$(BENCH_DIR)/check/fsr_model_check: model/fsr_model.sv model/fsr_model_check.sv
	@mkdir -p $(BENCH_DIR)/check
	$(VERILATE) $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/check --top-module fsr_model_check -o fsr_model_check $^

model-check: $(BENCH_DIR)/check/fsr_model_check tests/cases/hash_rank_vectors.txt
	$< | tee $(BENCH_DIR)/check/model_check.log
	@grep -q ' 0 failed' $(BENCH_DIR)/check/model_check.log
