# Top RTL unit bench

TOP_UNIT_DIR := $(BUILD)/top_rtl/unit
TOP_UNIT_THREADS ?= 2
TOP_UNIT_SEED ?= 1

TOP_RTL := $(addprefix rtl/top/,fsr_spine_pipe.sv fsr_valid_pipe.sv fsr_reset_sync.sv fsr_ingress.sv \
  fsr_hash.sv fsr_steer.sv fsr_config.sv fsr_column.sv fsr_report.sv fsr_revision.sv fsr_tap.sv fsr_top.sv)

# The slices are the bench's own model, so only the top's logic is under test.
TOP_UNIT_FILES := rtl/common/fsr_pkg.sv rtl/common/fsr_clock_gate.sv \
  sim/ICGx1_ASAP7_75t_R.sv sim/TIEHIx1_ASAP7_75t_L.sv sim/TIELOx1_ASAP7_75t_L.sv $(TOP_RTL) \
  tests/unit/top/fsr_slice_model.sv tests/unit/top/fsr_top_unit_tb.sv

.PHONY: test test-top-unit test-top-unit-sim test-top-unit-verilator
test: test-top-unit

test-top-unit: test-top-unit-verilator test-top-unit-sim

# Keep the bench's exit status through tee
test-top-unit-sim test-top-unit-verilator: SHELL := /bin/bash
test-top-unit-sim test-top-unit-verilator: .SHELLFLAGS := -o pipefail -c

# Run the bench built by Verilator
test-top-unit-verilator:
	@mkdir -p $(TOP_UNIT_DIR)/verilator
	$(VERILATE) --binary --timing --assert -Wno-fatal -j $(TOP_UNIT_THREADS) --timescale 1ns/1ps \
	  --top-module fsr_top_unit_tb --Mdir $(TOP_UNIT_DIR)/verilator -o top_unit $(TOP_UNIT_FILES)
	$(TOP_UNIT_DIR)/verilator/top_unit +verilator+seed+$(TOP_UNIT_SEED) 2>&1 | tee $(TOP_UNIT_DIR)/verilator.log
	@grep -q "TOP UNIT PASS" $(TOP_UNIT_DIR)/verilator.log

# Run the same bench in the four-state simulator
test-top-unit-sim:
	@mkdir -p $(TOP_UNIT_DIR)
	$(SIM) --top fsr_top_unit_tb --seed $(TOP_UNIT_SEED) --threads 1 --build-threads $(TOP_UNIT_THREADS) \
	  --timescale 1ns/1ps $(TOP_UNIT_FILES) 2>&1 | tee $(TOP_UNIT_DIR)/sim.log
	@grep -q "TOP UNIT PASS" $(TOP_UNIT_DIR)/sim.log
