# Project checks of targets that sign-off does not measure

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_KIT_LIBS := $(CHECK_KIT)/lib/NLDM

# Inputs, read as they stand: run the flow stages and sign-off first (mk/00_routed.mk)
CHECK_SLICE_ROUTED ?= $(ROUTED_SLICE).odb
CHECK_SLICE_CTS ?= $(BUILD)/slice_flow/3_cts.odb
CHECK_SLICE_SIGNOFF ?= $(ROUTED_SLICE_SIGNOFF)
CHECK_TOP_PLACED ?= $(ROUTED_TOP_PLACED)
CHECK_TOP_ROUTED ?= $(ROUTED_TOP).odb
CHECK_TOP_DEF ?= $(ROUTED_TOP).def
CHECK_TOP_SPEF ?= $(CHECKS_DIR)/fsr_top_routed.spef
CHECK_TOP_IR ?= $(BUILD)/top_flow/reports

# Netlists of each level, latest stage first
CHECK_SLICE_NETLISTS ?= $(ROUTED_SLICE).v $(BUILD)/slice_flow/3_cts.def $(BUILD)/slice_flow/2_place.def \
  $(ROUTED_SLICE_SYNTH)
CHECK_TOP_NETLISTS ?= $(ROUTED_TOP).v $(BUILD)/top_flow/results/3_place.def \
  $(ROUTED_TOP_SYNTH)

# Views of each corner for the clock report
CHECK_SS_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(CHECK_KIT_LIBS)/asap7sc7p5t_$(group)_*VT_SS_nldm_2*))
CHECK_TT_LIBS = $(subst _SS_,_TT_,$(CHECK_SS_LIBS))
CHECK_FF_LIBS = $(subst _SS_,_FF_,$(CHECK_SS_LIBS))
CHECK_SRAM_LIBS = $(foreach macro,fakeram_256x128 fakeram_32x46 fakeregfile_64x64 fakeram7_128x64,$(CHECK_KIT_LIBS)/$(macro).lib)
CHECK_SLICE_SS_LIB ?= $(ROUTED_SLICE_VIEWS)/fsr_slice_ss.lib
CHECK_SLICE_TT_LIB ?= $(ROUTED_SLICE_VIEWS)/fsr_slice_tt.lib
CHECK_SLICE_FF_LIB ?= $(ROUTED_SLICE_VIEWS)/fsr_slice_ff.lib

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
CHECK_TOP_SIGNOFF ?= $(ROUTED_TOP_SIGNOFF)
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

# Standard-cell power by class, from the instance tables of both sign-off runs
.PHONY: power-classes power-classes-negative
power-classes:
	python3 scripts/power_by_class.py --name fsr_slice $(CHECK_SLICE_SIGNOFF)/power/instances.tsv
	python3 scripts/power_by_class.py --name fsr_top $(CHECK_TOP_SIGNOFF)/power/instances.tsv

# Feed a table with a power value that does not parse, which must fail
power-classes-negative:
	@echo "power-classes-negative: unparsed power value, which must fail"
	@if python3 scripts/power_by_class.py tests/cases/power_table_unparsed.tsv; then \
	  echo "power-classes-negative: FAIL, the unparsed table passed"; exit 1; fi
	@echo "power-classes-negative: PASS, the unparsed table failed"

# Reserved M6 tracks, layers, pins, utilization and scan chains on the routed slice
check-slice-routed:
	$(call check_in_router,check-slice-routed,scripts/check_slice_routed.tcl,\
	  CHECK_LAYOUT=$(CHECK_SLICE_ROUTED) CHECK_SETTINGS=flow/slice/settings.tcl)

# Channels, spine, end blocks, orientations, pin sides and cell overlap on the placed top
check-top-floorplan:
	$(call check_in_router,check-top-floorplan,scripts/check_top_floorplan.tcl,\
	  CHECK_LAYOUT=$(CHECK_TOP_PLACED) CHECK_SETTINGS=flow/top/settings.tcl)

# The slice's tree at its tree stage against its insertion and skew bounds at SS; the top's routed and
# extracted tree against the bounds across the slice pins at SS, and its port skew at SS, TT and FF
check-clock:
	$(call check_in_router,check-clock-slice,scripts/check_clock.tcl,\
	  CHECK_LEVEL=fsr_slice CHECK_LAYOUT=$(CHECK_SLICE_CTS) CHECK_SDC=constraints/fsr_slice_func.sdc \
	  CHECK_RC=$(CHECK_KIT)/setRC.tcl CHECK_LIBS="$(CHECK_SS_LIBS) $(CHECK_SRAM_LIBS)")
	@if [ -f $(CHECK_TOP_ROUTED) ]; then \
	  $(MAKE) --no-print-directory check-clock-top; \
	else \
	  echo "check-clock: fsr_top has no routed layout yet ($(CHECK_TOP_ROUTED)), so only the slice is reported"; \
	fi

# Extract the routed top as sign-off does, with OpenROAD and the kit's via resistance
CHECK_TOP_LEFS = $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef $(TOP_SC_LEF) $(ROUTED_SLICE_LEF)
$(CHECKS_DIR)/fsr_top_routed.spef: $(CHECK_TOP_DEF) scripts/check_clock_extract.tcl
	@mkdir -p $(CHECKS_DIR)
	@echo "check-clock: extracting $(CHECK_TOP_DEF), log in $(CHECKS_DIR)/check-clock-extract.log"
	@CHECK_DEF=$(CHECK_TOP_DEF) CHECK_LEFS="$(CHECK_TOP_LEFS)" CHECK_RC=$(CHECK_KIT)/setRC.tcl \
	  CHECK_RULES=$(CHECK_KIT)/rcx_patterns.rules CHECK_OUT=$@.part \
	  $(OPENROAD) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_clock_extract.tcl \
	  > $(CHECKS_DIR)/check-clock-extract.log 2>&1 && grep -q '^check_clock_extract: wrote' $(CHECKS_DIR)/check-clock-extract.log \
	  || { grep -E '^(check_clock_extract|Error)' $(CHECKS_DIR)/check-clock-extract.log; echo "check-clock: FAIL, no extraction"; exit 1; }
	@mv $@.part $@

# $(call clock_top_env,CORNER,SDC[,SLICE_LIBERTY]) sets the top's check at one corner
clock_corner_libs = $(if $(filter ff,$(1)),$(CHECK_FF_LIBS),$(if $(filter tt,$(1)),$(CHECK_TT_LIBS),$(CHECK_SS_LIBS)))
clock_slice_lib = $(if $(filter ff,$(1)),$(CHECK_SLICE_FF_LIB),$(if $(filter tt,$(1)),$(CHECK_SLICE_TT_LIB),$(CHECK_SLICE_SS_LIB)))
clock_top_env = CHECK_LEVEL=fsr_top CHECK_CORNER=$(1) CHECK_SDC=$(2) CHECK_LAYOUT=$(CHECK_TOP_ROUTED) \
  CHECK_SPEF=$(CHECK_TOP_SPEF) CHECK_PARTITIONS=fsr_slice CHECK_RC=$(CHECK_KIT)/setRC.tcl \
  CHECK_LIBS="$(call clock_corner_libs,$(1)) $(or $(3),$(call clock_slice_lib,$(1)))"

# Each corner is read in a session of its own, and every one runs even where one fails
.PHONY: check-clock-top check-clock-top-ss check-clock-top-tt check-clock-top-ff
check-clock-top: $(CHECK_TOP_SPEF)
	@status=0; \
	for corner in ss tt ff; do $(MAKE) --no-print-directory check-clock-top-$$corner || status=1; done; \
	exit $$status
check-clock-top-ss check-clock-top-tt check-clock-top-ff: check-clock-top-%: $(CHECK_TOP_SPEF)
	$(call check_in_router,check-clock-top-$*,scripts/check_clock.tcl,$(call clock_top_env,$*,constraints/fsr_top_func.sdc))

# Hold of the routed top by path class, first as the flow's last stage times it, then at FF alone on the
# check's extraction and the committed constraints, against the flow's margins
CHECK_TOP_FLOW_SPEF ?= $(ROUTED_TOP).spef
CHECK_HOLD_FLOW = $(CHECKS_DIR)/clock_hold_flow.tsv
clock_hold_env = CHECK_LAYOUT=$(CHECK_TOP_ROUTED) CHECK_PARTITIONS=fsr_slice FLOW_DIR=flow/top PLATFORM_DIR=$(CHECK_KIT) \
  TOP_CLOCK=$(TOP_CLOCK)
.PHONY: check-clock-hold
check-clock-hold: $(CHECK_TOP_SPEF)
	$(call check_in_router,check-clock-hold-flow,scripts/check_clock_hold.tcl,$(clock_hold_env) CHECK_HOLD_SETUP=flow \
	  TECH_LEF=$(CHECK_KIT)/lef/asap7_tech_1x_201209.lef SC_LEF="$(TOP_SC_LEF)" ADDITIONAL_LEFS="$(ROUTED_SLICE_LEF)" \
	  SLICE_VIEWS=$(ROUTED_SLICE_VIEWS) SDC_FILE=$(TOP_FLOW_SDC) CHECK_SPEF=$(CHECK_TOP_FLOW_SPEF) CHECK_HOLD_OUT=$(CHECK_HOLD_FLOW))
	$(call check_in_router,check-clock-hold,scripts/check_clock_hold.tcl,$(clock_hold_env) CHECK_HOLD_SETUP=single \
	  CHECK_LIBS="$(CHECK_FF_LIBS) $(CHECK_SLICE_FF_LIB)" CHECK_SDC=constraints/fsr_top_func.sdc CHECK_SPEF=$(CHECK_TOP_SPEF) \
	  CHECK_HOLD_REFERENCE=$(CHECK_HOLD_FLOW))

# Run the top's check as constrained, then on cases that must fail: the left end's port registers 100 ps late
# (port skew late at SS and FF, register skew), every other register 100 ps late (port skew early), u_slice3's
# clk pin 200 ps late (unshared path and pin offset there), tck 100 ps late with u_slice5's wrck pin 150 ps later
# still (tck insertion and skew), a slice Liberty view whose clock tree paths are taken away and a missing
# extraction (unmeasured).
CHECK_CLOCK_CASE := $(CHECKS_DIR)/clock_case
.PHONY: check-clock-negative
# $(call clock_case,NAME,CORNER,SDC[,SLICE_LIBERTY[,ENVIRONMENT]]) runs one case into CHECK_CLOCK_CASE/NAME.log and
# NAME.status
clock_case = $(call clock_top_env,$(2),$(3),$(4)) $(5) $(PNR) -threads $(CHECK_THREADS) -no_splash -exit \
  scripts/check_clock.tcl > $(CHECK_CLOCK_CASE)/$(1).log 2>&1; echo $$? > $(CHECK_CLOCK_CASE)/$(1).status
check-clock-negative: $(CHECK_TOP_SPEF)
	@rm -rf $(CHECK_CLOCK_CASE) && mkdir -p $(CHECK_CLOCK_CASE)
	@echo "check-clock-negative: the top as constrained, at SS and FF"
	@$(call clock_case,plain_ss,ss,constraints/fsr_top_func.sdc)
	@$(call clock_case,plain_ff,ff,constraints/fsr_top_func.sdc)
	@echo "check-clock-negative: left port registers 100 ps late, which must fail port skew late and register skew"
	@$(call clock_case,ports_ss,ss,tests/cases/clock_late_port_registers.sdc)
	@$(call clock_case,ports_ff,ff,tests/cases/clock_late_port_registers.sdc)
	@echo "check-clock-negative: every other register 100 ps late, which must fail port skew early"
	@$(call clock_case,others_ss,ss,tests/cases/clock_late_other_registers.sdc)
	@echo "check-clock-negative: u_slice3 clk pin 200 ps late, which must fail its unshared path and pin offset"
	@$(call clock_case,slice_pin,ss,tests/cases/clock_late_slice_pin.sdc)
	@echo "check-clock-negative: tck 100 ps late and u_slice5 wrck 150 ps later, which must fail tck insertion and skew"
	@$(call clock_case,tck,ss,tests/cases/clock_late_tck.sdc)
	@echo "check-clock-negative: slice Liberty view without max_clock_tree_path, which must leave the bounds unmeasured"
	@sed 's/max_clock_tree_path/min_clock_tree_path/' $(CHECK_SLICE_SS_LIB) > $(CHECK_CLOCK_CASE)/fsr_slice_no_tree_path.lib
	@$(call clock_case,no_tree_path,ss,constraints/fsr_top_func.sdc,$(CHECK_CLOCK_CASE)/fsr_slice_no_tree_path.lib)
	@echo "check-clock-negative: no extracted wires, which must fail"
	@$(call clock_case,no_wires,ss,constraints/fsr_top_func.sdc,,CHECK_SPEF=$(CHECK_CLOCK_CASE)/missing.spef)
	@cd $(CHECK_CLOCK_CASE) && failed=0; \
	figure() { sed -n "s/^check_clock: [A-Z]* $$2 \([-+0-9.]*\) ps.*/\1/p" $$1.log; }; \
	expect() { \
	  if grep -q "^check_clock: FAIL $$2" $$1.log && [ "$$(cat $$1.status)" != 0 ]; then \
	    grep -m 1 "^check_clock: FAIL $$2" $$1.log | sed "s/^/$$1: /"; \
	  else \
	    echo "check-clock-negative: FAIL, $$1 does not fail $$2"; failed=$$((failed + 1)); \
	  fi; \
	}; \
	moved() { \
	  shift_ps=$$(awk -v a="$$(figure plain_ss "$$2")" -v b="$$(figure $$1 "$$2")" 'BEGIN { if (a == "" || b == "") print "none"; else printf "%.1f", b - a }'); \
	  echo "check-clock-negative: $$1 moves $$2 by $$shift_ps ps"; \
	  awk -v d="$$shift_ps" -v low=$$3 -v high=$$4 'BEGIN { exit !(d != "none" && d >= low && d <= high) }' \
	    || { echo "check-clock-negative: FAIL, $$2 should move by $$3 to $$4 ps"; failed=$$((failed + 1)); }; \
	}; \
	for name in plain_ss plain_ff; do \
	  grep -q '^check_clock: [A-Z]* port skew' $$name.log \
	    || { echo "check-clock-negative: FAIL, $$name gave no figures"; failed=$$((failed + 1)); }; \
	done; \
	grep -h -E '^check_clock: [A-Z]+ (port skew|register skew|unshared path u_slice3|slice pin offset u_slice3|tck)' \
	  plain_ss.log plain_ff.log | sed 's/^/as constrained: /'; \
	expect ports_ss "port skew ss late"; expect ports_ss "register skew"; expect ports_ff "port skew ff late"; \
	expect others_ss "port skew ss early"; \
	expect slice_pin "unshared path u_slice3"; expect slice_pin "slice pin offset u_slice3"; \
	moved slice_pin "unshared path u_slice3" 190 215; moved slice_pin "slice pin offset u_slice3" -215 -190; \
	expect tck "tck insertion"; expect tck "tck skew"; moved tck "tck insertion" 99 101; \
	expect no_tree_path "unshared path all not measured"; expect no_tree_path "tck skew not measured"; \
	expect no_wires "wires not read"; \
	if [ $$failed -ne 0 ]; then echo "check-clock-negative: FAIL, $$failed cases not caught"; exit 1; fi; \
	echo "check-clock-negative: PASS, every case failed its bounds"

# Drop maps of both levels and the table of the 16 instance rails at 1.25 times peak power, from the
# sign-off runs named by their records. Each map's colour runs to its level's share of the 3% at
# 1.25 times: 2.5% for the top and 0.5% for the slice.
IR_MAP_DIR := doc/images
IR_TABLE := doc/ir_instances.rst
IR_TOP_RUN ?= signoff_all_6
IR_SLICE_RUN ?= signoff_all_6
IR_MACRO_LEFS = $(foreach macro,fakeram_256x128 fakeram_32x46 fakeregfile_64x64 fakeram7_128x64,$(CHECK_KIT)/lef/$(macro).lef)
IR_TOP_MAP_ARGS = --level top --run $(IR_TOP_RUN) --full-scale-pct 2.5 --tick-pct 0.5 --axis-tick-um 100 --bin-um 0.8 \
  --lef $(ROUTED_SLICE_LEF) --bumps $(BUMPS_CSV) --slice-report $(CHECK_SLICE_SIGNOFF)/report.json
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
