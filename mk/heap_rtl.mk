# Heap and rank unit benches

HEAP_UNIT_DIR := $(BUILD)/heap_rtl
HEAP_UNIT_THREADS ?= 2
HEAP_UNIT_SEED ?= 1

HEAP_UNIT_FILES := rtl/common/fsr_pkg.sv \
	rtl/common/fsr_clock_gate.sv \
	rtl/common/fsr_sram_32x46.sv \
	rtl/common/fsr_sram_64x64.sv \
	rtl/common/fsr_sram_128x64.sv \
	rtl/macros/fakeram_32x46.sv \
	rtl/macros/fakeregfile_64x64.sv \
	rtl/macros/fakeram7_128x64.sv \
	sim/ICGx1_ASAP7_75t_R.sv \
	rtl/slice/fsr_heap_hold.sv \
	rtl/slice/fsr_heap.sv \
	tests/unit/heap/heap_tb.sv

RANK_UNIT_FILES := rtl/common/fsr_pkg.sv \
	rtl/common/fsr_clock_gate.sv \
	sim/ICGx1_ASAP7_75t_R.sv \
	rtl/slice/fsr_rank_normalize.sv \
	rtl/slice/fsr_rank.sv \
	tests/unit/rank/rank_tb.sv

.PHONY: test-heap-unit test-heap-unit-verilator test-rank-unit test-rank-unit-verilator

test: test-heap-unit test-rank-unit

# Keep the bench's exit status through tee
test-heap-unit test-heap-unit-verilator test-rank-unit test-rank-unit-verilator: SHELL := /bin/bash
test-heap-unit test-heap-unit-verilator test-rank-unit test-rank-unit-verilator: .SHELLFLAGS := -o pipefail -c

# Run the benches in the four-state simulator
test-heap-unit:
	@mkdir -p $(HEAP_UNIT_DIR)
	$(SIM) --top heap_tb --seed $(HEAP_UNIT_SEED) --threads $(HEAP_UNIT_THREADS) \
		--build-threads $(HEAP_UNIT_THREADS) $(HEAP_UNIT_FILES) +seed=$(HEAP_UNIT_SEED) \
		2>&1 | tee $(HEAP_UNIT_DIR)/heap_sim.log
	@grep -q "^BENCH PASS" $(HEAP_UNIT_DIR)/heap_sim.log

test-rank-unit:
	@mkdir -p $(HEAP_UNIT_DIR)
	$(SIM) --top rank_tb --seed $(HEAP_UNIT_SEED) --threads $(HEAP_UNIT_THREADS) \
		--build-threads $(HEAP_UNIT_THREADS) $(RANK_UNIT_FILES) +seed=$(HEAP_UNIT_SEED) \
		2>&1 | tee $(HEAP_UNIT_DIR)/rank_sim.log
	@grep -q "^BENCH PASS" $(HEAP_UNIT_DIR)/rank_sim.log

# Run the same benches built by Verilator
test-heap-unit-verilator:
	@mkdir -p $(HEAP_UNIT_DIR)/heap_verilator
	$(VERILATE) --binary --timing -j $(HEAP_UNIT_THREADS) -Wno-fatal --assert \
		--top-module heap_tb --Mdir $(HEAP_UNIT_DIR)/heap_verilator -o heap_tb $(HEAP_UNIT_FILES)
	$(HEAP_UNIT_DIR)/heap_verilator/heap_tb +seed=$(HEAP_UNIT_SEED) 2>&1 | tee $(HEAP_UNIT_DIR)/heap_verilator.log
	@grep -q "^BENCH PASS" $(HEAP_UNIT_DIR)/heap_verilator.log

test-rank-unit-verilator:
	@mkdir -p $(HEAP_UNIT_DIR)/rank_verilator
	$(VERILATE) --binary --timing -j $(HEAP_UNIT_THREADS) -Wno-fatal --assert \
		--top-module rank_tb --Mdir $(HEAP_UNIT_DIR)/rank_verilator -o rank_tb $(RANK_UNIT_FILES)
	$(HEAP_UNIT_DIR)/rank_verilator/rank_tb +seed=$(HEAP_UNIT_SEED) 2>&1 | tee $(HEAP_UNIT_DIR)/rank_verilator.log
	@grep -q "^BENCH PASS" $(HEAP_UNIT_DIR)/rank_verilator.log
