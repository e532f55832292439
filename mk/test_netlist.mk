# Netlist tests: scan shift and reset X check

TEST_NETLIST_DIR := $(BUILD)/test_netlist
TEST_NETLIST_THREADS := 2
NETLIST_SIM_ENV = SIM="$(SIM)" SIM_THREADS=$(TEST_NETLIST_THREADS)

# Kit cell models where they lie, and the project's own macro models
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v \
	$(sort $(wildcard rtl/macros/*.sv))

# Simulate a copy of each netlist that names RVT cells throughout, because
# the kit models only the RVT flavour and the others behave alike.
define rvt_copy
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@
endef

.PHONY: test-netlist scan-shift-slice scan-shift-slice-broken xcheck-slice xcheck-slice-broken xcheck-top
test-netlist: scan-shift-slice scan-shift-slice-broken xcheck-slice xcheck-slice-broken xcheck-top

# Scan shift through the chains of the placed slice
SCAN_DIR := $(TEST_NETLIST_DIR)/scan
SCAN_SLICE_CHAINS := 16

# Write the stitched netlist from the placed database
$(SCAN_DIR)/slice/placed.v: $(SLICE_FLOW_DIR)/2_place.odb flow/common/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) -threads $(TEST_NETLIST_THREADS) -exit flow/common/write_netlist.tcl

$(SCAN_DIR)/slice/fsr_slice.v: $(SCAN_DIR)/slice/placed.v
	$(rvt_copy)

scan-shift-slice: $(SCAN_DIR)/slice/fsr_slice.v
	$(NETLIST_SIM_ENV) tests/scan/scan_shift.sh $(<D) fsr_slice $(SCAN_SLICE_CHAINS) $(NETLIST_MODELS)

# Cut one chain, hold one flop out of shift and swap two chains in a copy of the placed slice
$(SCAN_DIR)/broken/fsr_slice.v: $(SCAN_DIR)/slice/fsr_slice.v tests/cases/scan_broken.tcl tests/scan/trace_chains.tcl
	@mkdir -p $(@D)/reference
	tclsh tests/scan/trace_chains.tcl $< fsr_slice $(SCAN_SLICE_CHAINS) $(@D)/reference $(NETLIST_MODELS) \
		> $(@D)/reference/trace.log
	tclsh tests/cases/scan_broken.tcl $< $(@D)/reference/chains.txt $@ $(@D)/broken_chains.txt

# The check must fail on the broken copy, on exactly the chains that were broken
scan-shift-slice-broken: $(SCAN_DIR)/broken/fsr_slice.v
	@echo "scan-shift-slice-broken: running the scan shift check on $<, which must fail"
	@if $(NETLIST_SIM_ENV) tests/scan/scan_shift.sh $(<D) fsr_slice $(SCAN_SLICE_CHAINS) $(NETLIST_MODELS) \
	    > $(<D)/check.log 2>&1; then \
	  echo "scan-shift-slice-broken: FAIL, the check passed a broken netlist (log $(<D)/check.log)"; exit 1; \
	fi
	@grep -E '^(trace: FAIL|scan: FAIL|SCAN SHIFT|scan_shift:)' $(<D)/check.log
	@broken=$$(cat $(<D)/broken_chains.txt); \
	if grep -qx "SCAN SHIFT FAIL: chains $$broken" $(<D)/check.log; then \
	  echo "scan-shift-slice-broken: the check caught chains $$broken, as expected"; \
	else \
	  echo "scan-shift-slice-broken: FAIL, the check did not fail on exactly chains $$broken"; exit 1; \
	fi

# Reset X check of the synthesized netlists
XCHECK_DIR := $(TEST_NETLIST_DIR)/xcheck

$(XCHECK_DIR)/slice/fsr_slice.v: $(SYNTH_DIR)/fsr_slice/fsr_slice.v
	$(rvt_copy)

$(XCHECK_DIR)/top/fsr_top.v: $(SYNTH_DIR)/fsr_top/fsr_top.v
	$(rvt_copy)

xcheck-slice: $(XCHECK_DIR)/slice/fsr_slice.v
	$(NETLIST_SIM_ENV) tests/xcheck/xcheck.sh xcheck_slice_tb $(<D) $(NETLIST_MODELS) $^

# The top runs with the slice netlist in each of its eight places
xcheck-top: $(XCHECK_DIR)/top/fsr_top.v $(XCHECK_DIR)/slice/fsr_slice.v
	$(NETLIST_SIM_ENV) tests/xcheck/xcheck.sh xcheck_top_tb $(<D) $(NETLIST_MODELS) $^

# The check must fail on a slice whose reset register never sees rst_n
$(XCHECK_DIR)/slice_broken/fsr_slice.v: $(XCHECK_DIR)/slice/fsr_slice.v tests/cases/xcheck_reset_tied.tcl
	@mkdir -p $(@D)
	tclsh tests/cases/xcheck_reset_tied.tcl $< $@

xcheck-slice-broken: $(XCHECK_DIR)/slice_broken/fsr_slice.v
	@echo "xcheck-slice-broken: running the X check on $<, which must fail"
	@if $(NETLIST_SIM_ENV) tests/xcheck/xcheck.sh xcheck_slice_tb $(<D) $(NETLIST_MODELS) $< \
	    > $(<D)/check.log 2>&1; then \
	  echo "xcheck-slice-broken: FAIL, the check passed a slice without reset (log $(<D)/check.log)"; exit 1; \
	fi
	@grep -E '^(xcheck: FAIL|XCHECK)' $(<D)/check.log
	@echo "xcheck-slice-broken: the check caught the tied reset, as expected"

# Scan shift and reset X check of the routed netlists
FINAL_DIR := $(TEST_NETLIST_DIR)/final
FINAL_TOP_RESULTS := $(BUILD)/top_flow/results
SCAN_TOP_CHAINS := 32

# The top is simulated with the slice netlist of the views that its flow read.
# This default repeats the top flow's, which make reads after this file.
TOP_SLICE_VIEWS ?= $(SLICE_VIEWS_DIR)

# Scan shift and reset X check of the routed netlists
.PHONY: test-netlist-final scan-shift-slice-final scan-shift-top scan-shift-top-broken \
  xcheck-slice-final xcheck-top-final
test-netlist-final: scan-shift-slice-final scan-shift-top scan-shift-top-broken xcheck-slice-final xcheck-top-final

# Copy the routed netlists and the top's stitch record, since the flows may rewrite them
$(FINAL_DIR)/slice/fsr_slice.v: $(ROUTED_SLICE).v
	$(rvt_copy)

$(FINAL_DIR)/top/fsr_top.v: $(ROUTED_TOP).v
	$(rvt_copy)

$(FINAL_DIR)/top/fsr_slice.v: $(ROUTED_SLICE_NETLIST)
	$(rvt_copy)

$(FINAL_DIR)/top/flow_chains.txt: $(FINAL_TOP_RESULTS)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

FINAL_TOP_INPUTS := $(FINAL_DIR)/top/fsr_top.v $(FINAL_DIR)/top/fsr_slice.v $(FINAL_DIR)/top/flow_chains.txt

scan-shift-slice-final: $(FINAL_DIR)/slice/fsr_slice.v
	$(NETLIST_SIM_ENV) tests/scan/scan_shift.sh $(<D) fsr_slice $(SCAN_SLICE_CHAINS) $(NETLIST_MODELS)

# Each top chain runs through the top's own flops and four slice chains, traced in both netlists
scan-shift-top: $(FINAL_TOP_INPUTS)
	$(NETLIST_SIM_ENV) tests/scan/scan_shift_top.sh $(<D) $(SCAN_TOP_CHAINS) $(SCAN_SLICE_CHAINS) \
		$(<D)/flow_chains.txt $(NETLIST_MODELS)

# Cut one chain between two slice chains and swap two chains in a copy of the routed top
$(FINAL_DIR)/top_broken/fsr_top.v: $(FINAL_TOP_INPUTS) tests/cases/scan_broken_top.tcl \
    tests/scan/trace_chains.tcl tests/scan/trace_chains_top.tcl
	@mkdir -p $(@D)/reference
	tclsh tests/scan/trace_chains.tcl $(<D)/fsr_slice.v fsr_slice $(SCAN_SLICE_CHAINS) $(@D)/reference/slice \
		$(NETLIST_MODELS) > $(@D)/reference/slice_trace.log
	tclsh tests/scan/trace_chains_top.tcl $< $(@D)/reference/slice/chains.txt $(<D)/flow_chains.txt \
		$(SCAN_TOP_CHAINS) $(@D)/reference $(NETLIST_MODELS) $(<D)/fsr_slice.v > $(@D)/reference/trace.log
	cp $(<D)/fsr_slice.v $(@D)/fsr_slice.v
	tclsh tests/cases/scan_broken_top.tcl $< $(@D)/reference/chains.txt $@ $(@D)/broken_chains.txt

# The check must fail on the broken copy, in the trace and in the simulation, on exactly the broken chains
scan-shift-top-broken: $(FINAL_DIR)/top_broken/fsr_top.v
	@echo "scan-shift-top-broken: running the scan shift check on $<, which must fail"
	@if $(NETLIST_SIM_ENV) tests/scan/scan_shift_top.sh $(<D) $(SCAN_TOP_CHAINS) $(SCAN_SLICE_CHAINS) \
	    $(FINAL_DIR)/top/flow_chains.txt $(NETLIST_MODELS) > $(<D)/check.log 2>&1; then \
	  echo "scan-shift-top-broken: FAIL, the check passed a broken netlist (log $(<D)/check.log)"; exit 1; \
	fi
	@grep -E '^(trace: FAIL|scan: FAIL|SCAN SHIFT|scan_shift_top:)' $(<D)/check.log
	@broken=$$(cat $(<D)/broken_chains.txt); \
	traced=$$(sed -n 's/^trace: FAIL chain \([0-9]*\):.*/\1/p' $(<D)/check.log | sort -n | xargs); \
	if [ "$$traced" != "$$broken" ]; then \
	  echo "scan-shift-top-broken: FAIL, the trace failed chains '$$traced', not exactly $$broken"; exit 1; \
	fi; \
	if grep -qx "SCAN SHIFT FAIL: chains $$broken" $(<D)/check.log; then \
	  echo "scan-shift-top-broken: the check caught chains $$broken, as expected"; \
	else \
	  echo "scan-shift-top-broken: FAIL, the simulation did not fail on exactly chains $$broken"; exit 1; \
	fi

# Reset X check of the routed slice, and of the routed top with the routed slice in its eight places
xcheck-slice-final: $(FINAL_DIR)/slice/fsr_slice.v
	$(NETLIST_SIM_ENV) tests/xcheck/xcheck.sh xcheck_slice_tb $(FINAL_DIR)/xcheck_slice $(NETLIST_MODELS) $^

xcheck-top-final: $(FINAL_DIR)/top/fsr_top.v $(FINAL_DIR)/top/fsr_slice.v
	$(NETLIST_SIM_ENV) tests/xcheck/xcheck.sh xcheck_top_tb $(FINAL_DIR)/xcheck_top $(NETLIST_MODELS) $^
