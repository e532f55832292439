# Flat timing of the top with the slices' final netlists and parasitics

FLAT_DIR := $(BUILD)/flat_timing
FLAT_MODES := func shift mbist
FLAT_CORNERS := ss ff
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_THREADS ?= 2
FLAT_JOBS ?= 2

# Final netlists and parasitics of each level's whole sign-off run
# In a SPEF name, {CORNER} stands for the corner's tag (SS, FF) and {corner} for its name (ss, ff).
FLAT_TOP_RUN ?= $(ROUTED_TOP_SIGNOFF)
FLAT_SLICE_RUN ?= $(ROUTED_SLICE_SIGNOFF)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RUN)/parasitics/{CORNER}.spef
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RUN)/layout/final.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_RUN)/parasitics/{CORNER}.spef
# Port delays of the top's own run, with the clock pins that it counted them from ({mode} too)
FLAT_PORT_SDC ?= $(FLAT_TOP_RUN)/timing/{mode}/{CORNER}/effective.sdc

# Sign-off reports whose slacks are printed beside the flat ones
FLAT_SIGNOFF_REPORTS ?= $(FLAT_SLICE_RUN)/report.json $(FLAT_TOP_RUN)/report.json

# Drivers allowed without parasitics at each level, once those that reach no other pin are left out
FLAT_UNANNOTATED_LIMIT ?= 0

# $(call flat_session_env,MODE,CORNER,REPORTS)
flat_session_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF='$(FLAT_SLICE_SPEF)' FLAT_PORT_SDC='$(FLAT_PORT_SDC)' \
  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT)

# $(call flat_run,REPORTS,ENVIRONMENT) runs one session into REPORTS/flat_timing.log and keeps its exit status
define flat_run
mkdir -p $(1) && rm -f $(1)/summary.txt $(1)/status && \
  { $(2) $(PNR) -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl > $(1)/flat_timing.log 2>&1; \
    echo $$? > $(1)/status; }
endef

# Print a slack of a sign-off report in ps, or - where the report has none
# $(FLAT_FIGURE) REPORT NAME
FLAT_FIGURE := python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["figures"].get(sys.argv[2]); \
  print("-" if value is None else "%.1f" % (1000 * value))'
FLAT_LEVEL := python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["name"])'

.PHONY: flat-timing flat-clock flat-timing-negative flat-timing-sessions
flat-timing:
	@for report in $(FLAT_SIGNOFF_REPORTS); do \
	  test -f $$report || { echo "flat-timing: FAIL, no sign-off report $$report"; exit 1; }; \
	  for session in $(FLAT_SESSIONS); do \
	    corner=$${session#*_}; \
	    for check in setup hold; do \
	      figure=$${check}_slack_$${session%_*}_$${corner^^}_ns; \
	      value=$$($(FLAT_FIGURE) $$report $$figure) && [ "$$value" != - ] \
	        || { echo "flat-timing: FAIL, $$report gives no $$figure"; exit 1; }; \
	    done; \
	  done; \
	done
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) flat-timing-sessions
	@echo "flat-timing: worst slack in ps and failing endpoints, flat and from each level's sign-off report"; \
	printf '%-6s %-6s %11s %11s %9s %9s' mode corner "flat setup" "flat hold" "setup n" "hold n"; \
	for report in $(FLAT_SIGNOFF_REPORTS); do \
	  level=$$($(FLAT_LEVEL) $$report 2>/dev/null) || level=unread; \
	  printf ' %16s %16s' "$$level setup" "$$level hold"; \
	done; \
	echo; \
	failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  setup=none; hold=none; setup_count=-; hold_count=-; \
	  if [ -s $(FLAT_DIR)/$$session/summary.txt ]; then \
	    read -r _ _ setup hold setup_count hold_count _ < $(FLAT_DIR)/$$session/summary.txt; \
	  fi; \
	  printf '%-6s %-6s %11s %11s %9s %9s' $$mode $$corner $$setup $$hold $$setup_count $$hold_count; \
	  for report in $(FLAT_SIGNOFF_REPORTS); do \
	    for check in setup hold; do \
	      value=$$($(FLAT_FIGURE) $$report $${check}_slack_$${mode}_$${corner^^}_ns 2>/dev/null) \
	        || { value=unread; failed=$$((failed + 1)); }; \
	      printf ' %16s' $$value; \
	    done; \
	  done; \
	  echo; \
	  if [ "$$(cat $(FLAT_DIR)/$$session/status 2>/dev/null)" != 0 ]; then failed=$$((failed + 1)); fi; \
	done; \
	for session in $(FLAT_SESSIONS); do \
	  grep -h -E '^flat_timing: FAIL' $(FLAT_DIR)/$$session/flat_timing.log \
	    | grep -v -E ': FAIL, [a-z]+ at [a-z]+: ' | sed "s/^/$$session: /"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat-timing: FAIL, $$failed sessions or sign-off figures failed"; exit 1; fi; \
	echo "flat-timing: PASS, $(words $(FLAT_SESSIONS)) sessions"

# One session for each mode and corner, and the whole clock tree in the functional one at SS
FLAT_SESSION_TARGETS := $(addprefix $(FLAT_DIR)/,$(addsuffix /status,$(FLAT_SESSIONS)))
flat-timing-sessions: $(FLAT_SESSION_TARGETS)
.PHONY: $(FLAT_SESSION_TARGETS)
$(FLAT_SESSION_TARGETS): $(FLAT_DIR)/%/status:
	@echo "flat-timing: $* running, log in $(FLAT_DIR)/$*/flat_timing.log"
	@$(call flat_run,$(FLAT_DIR)/$*,$(call flat_session_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_DIR)/$*) \
	  FLAT_CLOCK=$(if $(filter func_ss,$*),1,0))
	@grep -h -E '^flat_timing: (PASS|FAIL),' $(FLAT_DIR)/$*/flat_timing.log || echo "flat-timing: $* ended without a verdict"

# The top's tree and the whole clk tree, flat, against the bounds across the slice pins at SS
flat-clock: $(FLAT_DIR)/func_ss/status
	@grep -h '^flat_clock: ' $(FLAT_DIR)/func_ss/flat_timing.log
	@grep -q '^flat_clock: PASS,' $(FLAT_DIR)/func_ss/flat_timing.log || { echo "flat-clock: FAIL"; exit 1; }

# Bad inputs, each of which must fail for its own reason
FLAT_NEGATIVE := $(FLAT_DIR)/negative
FLAT_NEGATIVE_SPEF := $(FLAT_NEGATIVE)/slice_half.spef
flat-timing-negative: $(FLAT_DIR)/func_ss/status
	@mkdir -p $(FLAT_NEGATIVE)
	@echo "flat-timing-negative: sign-off report missing, which must stop flat-timing before its sessions"
	@if $(MAKE) --no-print-directory flat-timing FLAT_SIGNOFF_REPORTS=$(FLAT_NEGATIVE)/missing.json \
	    > $(FLAT_NEGATIVE)/missing_report.log 2>&1; then \
	  echo "flat-timing-negative: FAIL, a missing sign-off report passed"; exit 1; \
	fi
	@grep -h '^flat-timing: FAIL, no sign-off report $(FLAT_NEGATIVE)/missing.json' $(FLAT_NEGATIVE)/missing_report.log \
	  || { echo "flat-timing-negative: FAIL, a missing sign-off report failed for another reason"; exit 1; }
	@echo "flat-timing-negative: slice netlist missing, which must stop the session"
	@$(call flat_run,$(FLAT_NEGATIVE)/missing,$(call flat_session_env,func,ss,$(FLAT_NEGATIVE)/missing) \
	  FLAT_SLICE_NETLIST=$(FLAT_NEGATIVE)/missing.v)
	@grep -h '^flat_timing: FAIL' $(FLAT_NEGATIVE)/missing/flat_timing.log
	@test "$$(cat $(FLAT_NEGATIVE)/missing/status)" != 0 \
	  && grep -q '^flat_timing: FAIL, missing input $(FLAT_NEGATIVE)/missing.v' $(FLAT_NEGATIVE)/missing/flat_timing.log \
	  || { echo "flat-timing-negative: FAIL, a missing slice netlist was not caught"; exit 1; }
	@echo "flat-timing-negative: slice parasitics cut after half of their nets, which must fail at every slice"
	@spef='$(FLAT_SLICE_SPEF)'; spef=$${spef//\{CORNER\}/SS}; spef=$${spef//\{corner\}/ss}; \
	  half=$$(( $$(grep -c '^\*D_NET' $$spef) / 2 )); \
	  awk -v half=$$half '/^\*D_NET/ { nets++ } nets > half { exit } { print }' $$spef > $(FLAT_NEGATIVE_SPEF)
	@$(call flat_run,$(FLAT_NEGATIVE)/half_spef,$(call flat_session_env,func,ss,$(FLAT_NEGATIVE)/half_spef) \
	  FLAT_SLICE_SPEF=$(FLAT_NEGATIVE_SPEF))
	@grep -h '^flat_timing: FAIL parasitics' $(FLAT_NEGATIVE)/half_spef/flat_timing.log
	@test "$$(cat $(FLAT_NEGATIVE)/half_spef/status)" != 0 \
	  && test "$$(grep -c '^flat_timing: FAIL parasitics: u_slice[0-7] ' $(FLAT_NEGATIVE)/half_spef/flat_timing.log)" = 8 \
	  && ! grep -q '^flat_timing: FAIL parasitics: fsr_top ' $(FLAT_NEGATIVE)/half_spef/flat_timing.log \
	  || { echo "flat-timing-negative: FAIL, the cut parasitics were not caught at each slice alone"; exit 1; }
	@echo "flat-timing-negative: clk tightened by 570 ps of setup uncertainty, which must fail setup"
	@$(call flat_run,$(FLAT_NEGATIVE)/tight_clock,$(call flat_session_env,func,ss,$(FLAT_NEGATIVE)/tight_clock) \
	  FLAT_SDC=tests/cases/flat_tight_clock.sdc)
	@grep -h '^flat_timing: FAIL setup' $(FLAT_NEGATIVE)/tight_clock/flat_timing.log
	@read -r _ _ _ _ plain _ < $(FLAT_DIR)/func_ss/summary.txt; \
	  read -r _ _ _ _ tight _ < $(FLAT_NEGATIVE)/tight_clock/summary.txt; \
	  echo "flat-timing-negative: failing setup endpoints $$plain as constrained, $$tight tightened"; \
	  test "$$(cat $(FLAT_NEGATIVE)/tight_clock/status)" != 0 && [ $$tight -gt $$plain ] \
	  && grep -q '^flat_timing: FAIL setup' $(FLAT_NEGATIVE)/tight_clock/flat_timing.log \
	  || { echo "flat-timing-negative: FAIL, the tightened clock did not fail more setup endpoints"; exit 1; }
	@echo "flat-timing-negative: clk source delayed by 400 ps, which must move the insertion by 400 ps and no bound"
	@$(call flat_run,$(FLAT_NEGATIVE)/late_clock,$(call flat_session_env,func,ss,$(FLAT_NEGATIVE)/late_clock) \
	  FLAT_SDC=tests/cases/flat_late_clock.sdc FLAT_CLOCK=1)
	@grep -h '^flat_clock: whole tree insertion' $(FLAT_NEGATIVE)/late_clock/flat_timing.log
	@plain=$$(awk '$$1 == "all" { print $$5 }' $(FLAT_DIR)/func_ss/clock.rpt); \
	  late=$$(awk '$$1 == "all" { print $$5 }' $(FLAT_NEGATIVE)/late_clock/clock.rpt); \
	  echo "flat-timing-negative: latest clock arrival $$plain ps as constrained, $$late ps delayed"; \
	  awk -v plain=$$plain -v late=$$late 'BEGIN { exit !(late - plain > 399 && late - plain < 401) }' \
	  && diff <(grep -E '^flat_clock: (PASS|FAIL) ' $(FLAT_DIR)/func_ss/flat_timing.log | sed 's/ ps, bound.*//') \
	    <(grep -E '^flat_clock: (PASS|FAIL) ' $(FLAT_NEGATIVE)/late_clock/flat_timing.log | sed 's/ ps, bound.*//') \
	  || { echo "flat-timing-negative: FAIL, the delayed clock moved a bound or missed 400 ps of insertion"; exit 1; }
	@echo "flat-timing-negative: u_slice3 clk pin 200 ps late, which must fail its unshared path and pin offset"
	@$(call flat_run,$(FLAT_NEGATIVE)/late_slice_pin,$(call flat_session_env,func,ss,$(FLAT_NEGATIVE)/late_slice_pin) \
	  FLAT_SDC=tests/cases/clock_late_slice_pin.sdc FLAT_CLOCK=1)
	@grep -h -E '^flat_clock: FAIL (unshared path|slice pin offset) u_slice3 ' $(FLAT_NEGATIVE)/late_slice_pin/flat_timing.log
	@figure() { sed -n "s/^flat_clock: [A-Z]* $$2 \([-+0-9.]*\) ps.*/\1/p" $$1/flat_timing.log; }; failed=0; \
	  for name in "unshared path u_slice3:190:215" "slice pin offset u_slice3:-215:-190"; do \
	    bound=$${name%%:*}; range=$${name#*:}; \
	    plain=$$(figure $(FLAT_DIR)/func_ss "$$bound"); late=$$(figure $(FLAT_NEGATIVE)/late_slice_pin "$$bound"); \
	    echo "flat-timing-negative: $$bound $$plain ps as constrained, $$late ps with the late pin"; \
	    grep -q "^flat_clock: FAIL $$bound " $(FLAT_NEGATIVE)/late_slice_pin/flat_timing.log \
	      && awk -v a="$$plain" -v b="$$late" -v low=$${range%%:*} -v high=$${range#*:} \
	        'BEGIN { exit !(a != "" && b != "" && b - a >= low && b - a <= high) }' \
	      || { echo "flat-timing-negative: FAIL, $$bound did not fail or move by $$range ps"; failed=1; }; \
	  done; \
	  exit $$failed
	@echo "flat-timing-negative: PASS, each bad input failed for its own reason"
