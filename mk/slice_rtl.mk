# Slice RTL unit bench

SLICE_UNIT_DIR := $(BUILD)/slice_rtl
SLICE_UNIT_THREADS ?= 2
SLICE_UNIT_SEED ?= 1

# Extra sources ahead of the slice RTL, for example models of units not yet written
SLICE_UNIT_EXTRA ?=

SLICE_UNIT_FILES := rtl/common/fsr_pkg.sv \
	$(filter-out rtl/common/fsr_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/macros/*.sv)) \
	sim/ICGx1_ASAP7_75t_R.sv \
	tests/unit/slice/slice_model.sv \
	$(SLICE_UNIT_EXTRA) \
	$(sort $(wildcard rtl/slice/*.sv)) \
	tests/unit/slice/slice_tb.sv

.PHONY: test-slice-unit test-slice-unit-verilator lint-slice

# Keep the bench's exit status through tee
test-slice-unit test-slice-unit-verilator: SHELL := /bin/bash
test-slice-unit test-slice-unit-verilator: .SHELLFLAGS := -o pipefail -c

# Run the bench in the four-state simulator
test-slice-unit:
	@mkdir -p $(SLICE_UNIT_DIR)
	$(SIM) --top slice_tb --seed $(SLICE_UNIT_SEED) --threads $(SLICE_UNIT_THREADS) \
		--build-threads $(SLICE_UNIT_THREADS) $(SLICE_UNIT_FILES) 2>&1 | tee $(SLICE_UNIT_DIR)/sim.log

# Run the same bench built by Verilator
test-slice-unit-verilator:
	@mkdir -p $(SLICE_UNIT_DIR)/verilator
	$(VERILATE) --binary --timing -j $(SLICE_UNIT_THREADS) -Wno-fatal --assert \
		--top-module slice_tb --Mdir $(SLICE_UNIT_DIR)/verilator -o slice_tb $(SLICE_UNIT_FILES)
	$(SLICE_UNIT_DIR)/verilator/slice_tb +verilator+seed+$(SLICE_UNIT_SEED) 2>&1 | tee $(SLICE_UNIT_DIR)/verilator.log

# Lint the slice on its own
lint-slice:
	$(VERILATE) --lint-only -Wall -Wno-DECLFILENAME --timing --top-module fsr_slice \
		$(filter-out tests/unit/slice/slice_tb.sv,$(SLICE_UNIT_FILES))
