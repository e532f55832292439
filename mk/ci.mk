# Continuous integration

SIGNOFF ?= signoff
SHELL := /bin/bash
CI_DIR := $(BUILD)/ci
# The two levels' function checks run side by side, so each takes half of THREADS
CI_FUNCTION_THREADS ?= $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))
# Coverage joined at RTL freeze
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage
CI_STEPS := ci-units ci-function ci-flow ci-equiv ci-netlist ci-early ci-negative

.PHONY: ci $(CI_STEPS)

# Run every step, even after a failure, and count the results
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory THREADS=$(THREADS) $$step; then \
	    passed=$$((passed + 1)); \
	    echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Unit benches in the four-state simulator
ci-units: test-heap-unit test-rank-unit test-slice-unit test-top-unit test-testlogic-unit

# Function checks of both levels
# The two levels run side by side, since their mutants take most of the time.
ci-function:
	@mkdir -p $(CI_DIR)
	@$(SIGNOFF) run signoff/fsr_slice.toml --only $(SIGNOFF_FUNCTION) -j $(CI_FUNCTION_THREADS) \
	  --out $(CI_DIR)/function_slice > $(CI_DIR)/function_slice.log 2>&1 & slice=$$!; \
	$(SIGNOFF) run signoff/fsr_top.toml --only $(SIGNOFF_FUNCTION) -j $(CI_FUNCTION_THREADS) \
	  --out $(CI_DIR)/function_top > $(CI_DIR)/function_top.log 2>&1 & top=$$!; \
	wait $$slice; slice_status=$$?; wait $$top; top_status=$$?; \
	cat $(CI_DIR)/function_slice.log $(CI_DIR)/function_top.log; \
	echo "ci-function: slice exit $$slice_status, top exit $$top_status"; \
	[ $$slice_status -eq 0 ] && [ $$top_status -eq 0 ]

# Slice flow through global placement, then the floorplan and scan targets
ci-flow: place-slice check-floorplan-slice

# Placed slice netlist against the RTL
ci-equiv: equiv-slice-placed

# Scan shift through every chain and the four-state reset check
ci-netlist: scan-shift-slice xcheck-slice xcheck-top

# Constraints and taps of both levels before routing
ci-early: $(SLICE_FLOW_DIR)/2_place.def synth-top
	$(SIGNOFF) run signoff/fsr_slice.toml --early $(SLICE_FLOW_DIR)/2_place.def -j $(THREADS) --out $(CI_DIR)/early_slice
	$(SIGNOFF) run signoff/fsr_top.toml --early $(SYNTH_DIR)/fsr_top/fsr_top.v -j $(THREADS) --out $(CI_DIR)/early_top

# The project's own checks must fail on their bad inputs
ci-negative: flow-check-negative floorplan-check-negative scan-shift-slice-broken xcheck-slice-broken power-classes-negative clock-gating-share-negative

# Placed netlist of the slice, written from the database
SLICE_PLACED_NETLIST_DIR := $(SLICE_FLOW_DIR)/netlist
.PHONY: equiv-slice-placed flow-check-negative floorplan-check-negative
equiv-slice-placed: $(EQUIV_DIR)/fsr_slice_placed/passed

$(SLICE_PLACED_NETLIST_DIR)/fsr_slice.v: $(SLICE_FLOW_DIR)/2_place.odb flow/common/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) -exit flow/common/write_netlist.tcl
	ls $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{L,R}VT_SS_nldm_* > $(@D)/libraries.txt
	grep -v asap7sc7p5t_ $(SYNTH_DIR)/fsr_slice/libraries.txt >> $(@D)/libraries.txt
	rm -rf $(@D)/stages
	cp -r $(SYNTH_DIR)/fsr_slice/stages $(@D)/stages

$(EQUIV_DIR)/fsr_slice_placed/passed: $(SLICE_PLACED_NETLIST_DIR)/fsr_slice.v \
    $(call content_stamp,equiv_fsr_slice_placed,$(SYNTH_SLICE_RTL) tools/equiv.sh)
	rm -f $@
	SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" EQUIV_THREADS=$(THREADS) tools/equiv.sh fsr_slice $(SLICE_PLACED_NETLIST_DIR) $(@D) $(SYNTH_SLICE_RTL)
	touch $@

# Run the flow checks on an SDC that names a missing port; they must fail
flow-check-negative: $(SLICE_FLOW_DIR)/2_place.odb
	@if FLOW_CHECK_DB=$< FLOW_CHECK_SDC=tests/cases/flow_check_unmatched.sdc \
	    $(PNR) -exit flow/common/flow_check_run.tcl > $(CI_DIR)/flow_check_negative.log 2>&1; then \
	  echo "flow-check-negative: the flow checks passed a bad SDC"; exit 1; \
	else \
	  grep "flow check:" $(CI_DIR)/flow_check_negative.log; \
	  echo "flow-check-negative: the flow checks caught the unmatched port"; \
	fi

# Run the floorplan check on a DEF with a pin moved off the spine edge; it must fail
floorplan-check-negative: $(SLICE_FLOW_DIR)/2_place.def
	mkdir -p $(CI_DIR)
	tclsh tests/cases/floorplan_moved_pin.tcl $< $(CI_DIR)/moved_pin.def
	@if CHECK_DEF=$(CI_DIR)/moved_pin.def CHECK_SETTINGS=flow/slice/settings.tcl \
	    $(PNR) -exit scripts/check_floorplan.tcl > $(CI_DIR)/floorplan_negative.log 2>&1; then \
	  echo "floorplan-check-negative: the floorplan check passed a moved pin"; exit 1; \
	else \
	  tail -3 $(CI_DIR)/floorplan_negative.log; \
	  echo "floorplan-check-negative: the floorplan check caught the moved pin"; \
	fi
