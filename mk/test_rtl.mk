# Test logic unit bench

TEST_LOGIC_DIR := $(BUILD)/test_logic
TEST_LOGIC_THREADS := 2

TEST_LOGIC_FILES := \
	rtl/common/fsr_sync.sv \
	rtl/macros/fakeram_256x128.sv \
	rtl/macros/fakeram_32x46.sv \
	rtl/macros/fakeregfile_64x64.sv \
	rtl/macros/fakeram7_128x64.sv \
	rtl/common/fsr_sram_256x128.sv \
	rtl/common/fsr_sram_32x46.sv \
	rtl/common/fsr_sram_64x64.sv \
	rtl/common/fsr_sram_128x64.sv \
	rtl/slice/fsr_wrapper.sv \
	rtl/slice/fsr_test_control.sv \
	rtl/slice/fsr_mbist.sv \
	rtl/slice/fsr_slice_test.sv \
	sim/TIEHIx1_ASAP7_75t_L.sv \
	sim/TIELOx1_ASAP7_75t_L.sv \
	rtl/top/fsr_revision.sv \
	rtl/top/fsr_tap.sv \
	tests/unit/test_logic/test_logic_slice.sv \
	tests/unit/test_logic/test_logic_tb.sv

.PHONY: test-testlogic-unit test-testlogic-sim test-testlogic-verilator

test-testlogic-unit: test-testlogic-sim test-testlogic-verilator

# four-state run in the simulator
test-testlogic-sim:
	@mkdir -p $(TEST_LOGIC_DIR)
	@echo "test_logic: four-state run in the simulator"
	$(SIM) --top test_logic_tb --timescale 1ns/1ps --seed 1 --threads $(TEST_LOGIC_THREADS) \
		$(TEST_LOGIC_FILES) > $(TEST_LOGIC_DIR)/sim.log 2>&1 || { cat $(TEST_LOGIC_DIR)/sim.log; exit 1; }
	@cat $(TEST_LOGIC_DIR)/sim.log
	@grep -q '^test_logic: PASS' $(TEST_LOGIC_DIR)/sim.log

# two-state run in Verilator
test-testlogic-verilator:
	@mkdir -p $(TEST_LOGIC_DIR)
	@echo "test_logic: Verilator build and run"
	$(VERILATE) --binary --timing -j $(TEST_LOGIC_THREADS) --timescale 1ns/1ps \
		--top-module test_logic_tb -Mdir $(TEST_LOGIC_DIR)/verilator $(TEST_LOGIC_FILES) \
		> $(TEST_LOGIC_DIR)/verilate.log 2>&1 || { cat $(TEST_LOGIC_DIR)/verilate.log; exit 1; }
	$(TEST_LOGIC_DIR)/verilator/Vtest_logic_tb > $(TEST_LOGIC_DIR)/verilator.log 2>&1 \
		|| { cat $(TEST_LOGIC_DIR)/verilator.log; exit 1; }
	@cat $(TEST_LOGIC_DIR)/verilator.log
	@grep -q '^test_logic: PASS' $(TEST_LOGIC_DIR)/verilator.log
