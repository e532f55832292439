# Project checks of targets that sign-off does not measure

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_KIT_LIBS := $(CHECK_KIT)/lib/NLDM

# Inputs, read as they stand: run the flow stages and sign-off first
CHECK_SLICE_ROUTED ?= $(BUILD)/slice_flow/5_final.odb
CHECK_SLICE_CTS ?= $(BUILD)/slice_flow/3_cts.odb
CHECK_SLICE_SIGNOFF ?= $(BUILD)/signoff/fsr_slice_full
CHECK_TOP_PLACED ?= $(BUILD)/top_flow/results/3_place.odb
CHECK_TOP_ROUTED ?= $(BUILD)/top_flow/results/6_final.odb
CHECK_TOP_SPEF ?= $(BUILD)/top_flow/results/6_final.spef
CHECK_TOP_IR ?= $(BUILD)/top_flow/reports

# Netlists of each level, latest stage first
CHECK_SLICE_NETLISTS ?= $(BUILD)/slice_flow/5_final.v $(BUILD)/slice_flow/3_cts.def $(BUILD)/slice_flow/2_place.def \
  $(BUILD)/synth/fsr_slice/fsr_slice.v
CHECK_TOP_NETLISTS ?= $(BUILD)/top_flow/results/6_final.v $(BUILD)/top_flow/results/3_place.def \
  $(BUILD)/synth/fsr_top/fsr_top.v

# SS views for the clock report
CHECK_SS_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(CHECK_KIT_LIBS)/asap7sc7p5t_$(group)_*VT_SS_nldm_2*))
CHECK_SRAM_LIBS = $(foreach macro,fakeram_256x128 fakeram_32x46 fakeregfile_64x64 fakeram7_128x64,$(CHECK_KIT_LIBS)/$(macro).lib)
CHECK_SLICE_SS_LIB ?= $(BUILD)/slice_flow/views/fsr_slice_ss.lib

# Run a check script in the router, keep its log and show its own lines
# $(call check_in_router,NAME,SCRIPT,ENVIRONMENT)
define check_in_router
@mkdir -p $(CHECKS_DIR)
@echo "$(1): running $(2), log in $(CHECKS_DIR)/$(1).log"
@$(3) $(PNR) -threads $(CHECK_THREADS) -no_splash -exit $(2) > $(CHECKS_DIR)/$(1).log 2>&1; \
  status=$$?; grep -E '^(check_|Error)' $(CHECKS_DIR)/$(1).log; \
  if [ $$status -ne 0 ]; then echo "$(1): FAIL"; exit 1; fi; echo "$(1): PASS"
endef

CHECK_IR_ARGS = --top-settings flow/top/settings.tcl --slice-report $(CHECK_SLICE_SIGNOFF)/report.json

.PHONY: checks check-ir check-ir-placed check-ir-negative check-slvt check-slice-routed check-top-floorplan check-clock
checks: check-ir check-slvt check-slice-routed check-top-floorplan check-clock

# Top drop at each slice plus the slice's own, at 1.25 times peak power, from the sign-off runs of both levels
CHECK_TOP_SIGNOFF ?= $(BUILD)/signoff/fsr_top_full
check-ir:
	python3 scripts/check_ir.py $(CHECK_IR_ARGS) --top-from-signoff \
	  --top-csv VDD=$(CHECK_TOP_SIGNOFF)/ir/VDD.voltage.csv VSS=$(CHECK_TOP_SIGNOFF)/ir/VSS.voltage.csv \
	  --slice-csv VDD=$(CHECK_SLICE_SIGNOFF)/ir/VDD.voltage.csv VSS=$(CHECK_SLICE_SIGNOFF)/ir/VSS.voltage.csv

# The same sum on the top's own estimate at placement (make ir-top), before a top sign-off run exists
check-ir-placed:
	python3 scripts/check_ir.py $(CHECK_IR_ARGS) \
	  --top-csv VDD=$(CHECK_TOP_IR)/ir_VDD.csv VSS=$(CHECK_TOP_IR)/ir_VSS.csv \
	  --slice-csv VDD=$(CHECK_SLICE_SIGNOFF)/ir/VDD.voltage.csv VSS=$(CHECK_SLICE_SIGNOFF)/ir/VSS.voltage.csv

# Run the IR sum on calm copies of the maps, then with one slice's top drop raised; only the second may fail.
# Then take away an input, which must fail too.
CHECK_IR_CASE := $(CHECKS_DIR)/ir_case
check-ir-negative:
	@mkdir -p $(CHECK_IR_CASE)
	@for rail in VDD VSS; do \
	  python3 tests/cases/ir_raised_drop.py $(CHECK_TOP_SIGNOFF)/ir/$$rail.voltage.csv $(CHECK_IR_CASE)/top_$$rail.csv \
	    --rail $$rail --supply 0.7 --percent 1.0 || exit 1; \
	  python3 tests/cases/ir_raised_drop.py $(CHECK_SLICE_SIGNOFF)/ir/$$rail.voltage.csv $(CHECK_IR_CASE)/slice_$$rail.csv \
	    --rail $$rail --supply 0.7 --percent 0.2 || exit 1; \
	done
	@python3 tests/cases/ir_raised_drop.py $(CHECK_IR_CASE)/top_VSS.csv $(CHECK_IR_CASE)/top_VSS_raised.csv \
	  --rail VSS --supply 0.7 --percent 4.0 --instance u_slice3
	@echo "check-ir-negative: calm maps, which must pass"
	@python3 scripts/check_ir.py $(CHECK_IR_ARGS) --top-from-signoff \
	  --top-csv VDD=$(CHECK_IR_CASE)/top_VDD.csv VSS=$(CHECK_IR_CASE)/top_VSS.csv \
	  --slice-csv VDD=$(CHECK_IR_CASE)/slice_VDD.csv VSS=$(CHECK_IR_CASE)/slice_VSS.csv \
	  > $(CHECK_IR_CASE)/calm.log 2>&1 || { cat $(CHECK_IR_CASE)/calm.log; echo "check-ir-negative: FAIL, the calm maps failed"; exit 1; }
	@tail -1 $(CHECK_IR_CASE)/calm.log
	@echo "check-ir-negative: u_slice3 VSS raised to 4.0% at the top, which must fail there alone"
	@if python3 scripts/check_ir.py $(CHECK_IR_ARGS) --top-from-signoff \
	    --top-csv VDD=$(CHECK_IR_CASE)/top_VDD.csv VSS=$(CHECK_IR_CASE)/top_VSS_raised.csv \
	    --slice-csv VDD=$(CHECK_IR_CASE)/slice_VDD.csv VSS=$(CHECK_IR_CASE)/slice_VSS.csv \
	    > $(CHECK_IR_CASE)/raised.log 2>&1; then \
	  cat $(CHECK_IR_CASE)/raised.log; echo "check-ir-negative: FAIL, the raised drop passed"; exit 1; \
	fi
	@grep -E 'FAIL' $(CHECK_IR_CASE)/raised.log
	@test "$$(grep -c 'FAIL over' $(CHECK_IR_CASE)/raised.log)" = 1 && grep -q '^u_slice3 *VSS .*FAIL over' $(CHECK_IR_CASE)/raised.log \
	  || { echo "check-ir-negative: FAIL, the raised drop was not caught at u_slice3 VSS alone"; exit 1; }
	@echo "check-ir-negative: slice map missing, which must fail"
	@if python3 scripts/check_ir.py $(CHECK_IR_ARGS) --top-from-signoff \
	    --top-csv VDD=$(CHECK_IR_CASE)/top_VDD.csv VSS=$(CHECK_IR_CASE)/top_VSS.csv \
	    --slice-csv VDD=$(CHECK_IR_CASE)/slice_VDD.csv VSS=$(CHECK_IR_CASE)/missing.csv \
	    > $(CHECK_IR_CASE)/missing.log 2>&1; then \
	  echo "check-ir-negative: FAIL, a missing map passed"; exit 1; \
	fi
	@tail -1 $(CHECK_IR_CASE)/missing.log
	@echo "check-ir-negative: PASS, the check caught the raised drop and the missing map"

# SLVT share of the cells at each level
check-slvt:
	python3 scripts/check_slvt.py --level fsr_slice $(CHECK_SLICE_NETLISTS) --level fsr_top $(CHECK_TOP_NETLISTS)

# Reserved M6 tracks, layers, pins, utilization and scan chains on the routed slice
check-slice-routed:
	$(call check_in_router,check-slice-routed,scripts/check_slice_routed.tcl,\
	  CHECK_LAYOUT=$(CHECK_SLICE_ROUTED) CHECK_SETTINGS=flow/slice/settings.tcl)

# Channels, spine, end blocks, orientations, pin sides and cell overlap on the placed top
check-top-floorplan:
	$(call check_in_router,check-top-floorplan,scripts/check_top_floorplan.tcl,\
	  CHECK_LAYOUT=$(CHECK_TOP_PLACED) CHECK_SETTINGS=flow/top/settings.tcl)

# Insertion delay and skew at SS: the slice's tree at its tree stage, the top's routed and extracted
check-clock:
	$(call check_in_router,check-clock-slice,scripts/check_clock.tcl,\
	  CHECK_LEVEL=fsr_slice CHECK_LAYOUT=$(CHECK_SLICE_CTS) CHECK_SDC=constraints/fsr_slice_func.sdc \
	  CHECK_RC=$(CHECK_KIT)/setRC.tcl CHECK_LIBS="$(CHECK_SS_LIBS) $(CHECK_SRAM_LIBS)")
	@if [ -f $(CHECK_TOP_ROUTED) ]; then \
	  $(MAKE) --no-print-directory check-clock-top; \
	else \
	  echo "check-clock: fsr_top has no routed layout yet ($(CHECK_TOP_ROUTED)), so only the slice is reported"; \
	fi

.PHONY: check-clock-top
check-clock-top:
	$(call check_in_router,check-clock-top,scripts/check_clock.tcl,\
	  CHECK_LEVEL=fsr_top CHECK_LAYOUT=$(CHECK_TOP_ROUTED) CHECK_SPEF=$(CHECK_TOP_SPEF) CHECK_PARTITIONS=fsr_slice \
	  CHECK_SDC=constraints/fsr_top_func.sdc \
	  CHECK_RC=$(CHECK_KIT)/setRC.tcl CHECK_LIBS="$(CHECK_SS_LIBS) $(CHECK_SLICE_SS_LIB)")

# Drop maps of both levels and the table of the 16 instance rails at 1.25 times peak power, from the
# sign-off runs named by their records. Each map's colour runs to its level's share of the 3% at
# 1.25 times: 2.5% for the top and 0.5% for the slice.
IR_MAP_DIR := doc/images
IR_TABLE := doc/ir_instances.rst
IR_TOP_RUN ?= top_signoff_4
IR_SLICE_RUN ?= slice_signoff_5
IR_MACRO_LEFS = $(foreach macro,fakeram_256x128 fakeram_32x46 fakeregfile_64x64 fakeram7_128x64,$(CHECK_KIT)/lef/$(macro).lef)
IR_TOP_MAP_ARGS = --level top --run $(IR_TOP_RUN) --full-scale-pct 2.5 --tick-pct 0.5 --axis-tick-um 100 --bin-um 0.8 \
  --lef $(SLICE_LEF) --bumps $(BUMPS_CSV) --slice-report $(CHECK_SLICE_SIGNOFF)/report.json
IR_SLICE_MAP_ARGS = --level slice --run $(IR_SLICE_RUN) --full-scale-pct 0.5 --tick-pct 0.1 --axis-tick-um 25 --bin-um 0.75 \
  --zoom 3 --lef $(IR_MACRO_LEFS)
IR_TABLE_ARGS = $(CHECK_IR_ARGS) --top-from-signoff --top-report $(CHECK_TOP_SIGNOFF)/report.json \
  --top-run $(IR_TOP_RUN) --slice-run $(IR_SLICE_RUN)
.PHONY: ir-maps ir-maps-negative
ir-maps:
	@for rail in VDD VSS; do \
	  python3 scripts/ir_map.py $(CHECK_TOP_SIGNOFF) $(IR_MAP_DIR)/ir_top_$$rail.png --rail $$rail $(IR_TOP_MAP_ARGS) || exit 1; \
	  python3 scripts/ir_map.py $(CHECK_SLICE_SIGNOFF) $(IR_MAP_DIR)/ir_slice_$$rail.png --rail $$rail $(IR_SLICE_MAP_ARGS) || exit 1; \
	done
	python3 scripts/check_ir.py $(IR_TABLE_ARGS) --rst $(IR_TABLE) \
	  --top-csv VDD=$(CHECK_TOP_SIGNOFF)/ir/VDD.voltage.csv VSS=$(CHECK_TOP_SIGNOFF)/ir/VSS.voltage.csv \
	  --slice-csv VDD=$(CHECK_SLICE_SIGNOFF)/ir/VDD.voltage.csv VSS=$(CHECK_SLICE_SIGNOFF)/ir/VSS.voltage.csv

# Draw the top's VDD map and make the table from a copy of the top's run whose VDD map is cut,
# first in mid-line, then at a line end, then taken away; every one must fail.
IR_MAP_CASE ?= $(CHECKS_DIR)/ir_map_case
IR_CASE_RUN = $(IR_MAP_CASE)/run
ir-maps-negative:
	@rm -rf $(IR_MAP_CASE) && mkdir -p $(IR_CASE_RUN)/ir
	@ln -s $(abspath $(CHECK_TOP_SIGNOFF))/layout $(abspath $(CHECK_TOP_SIGNOFF))/report.json $(IR_CASE_RUN)/
	@for file in VDD.log VDD.tcl VSS.log VSS.tcl VSS.voltage.csv; do \
	  ln -s $(abspath $(CHECK_TOP_SIGNOFF))/ir/$$file $(IR_CASE_RUN)/ir/; \
	done
	@for cut in "mid-line:head -c 4000000" "line end:head -n 100000" "missing:"; do \
	  name=$${cut%%:*}; command=$${cut#*:}; \
	  rm -f $(IR_CASE_RUN)/ir/VDD.voltage.csv; \
	  if [ -n "$$command" ]; then $$command $(CHECK_TOP_SIGNOFF)/ir/VDD.voltage.csv > $(IR_CASE_RUN)/ir/VDD.voltage.csv; fi; \
	  echo "ir-maps-negative: top VDD map cut ($$name), which must fail"; \
	  if python3 scripts/ir_map.py $(IR_CASE_RUN) $(IR_MAP_CASE)/ir_top_VDD.png --rail VDD $(IR_TOP_MAP_ARGS) \
	      > $(IR_MAP_CASE)/map.log 2>&1; then \
	    cat $(IR_MAP_CASE)/map.log; echo "ir-maps-negative: FAIL, the map was drawn"; exit 1; \
	  fi; \
	  tail -1 $(IR_MAP_CASE)/map.log; \
	  if python3 scripts/check_ir.py $(IR_TABLE_ARGS) --rst $(IR_MAP_CASE)/ir_instances.rst \
	      --top-csv VDD=$(IR_CASE_RUN)/ir/VDD.voltage.csv VSS=$(IR_CASE_RUN)/ir/VSS.voltage.csv \
	      --slice-csv VDD=$(CHECK_SLICE_SIGNOFF)/ir/VDD.voltage.csv VSS=$(CHECK_SLICE_SIGNOFF)/ir/VSS.voltage.csv \
	      > $(IR_MAP_CASE)/table.log 2>&1; then \
	    cat $(IR_MAP_CASE)/table.log; echo "ir-maps-negative: FAIL, the table was made"; exit 1; \
	  fi; \
	  tail -1 $(IR_MAP_CASE)/table.log; \
	done
	@echo "ir-maps-negative: PASS, the cut and the missing map stopped both the map and the table"
