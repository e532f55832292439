# Whole sign-off of both levels

SIGNOFF_ALL_DIR := $(BUILD)/signoff_all

# Pass the thread counts to every step, since the layouts depend on them.
# The sign-off runs are never recorded here, so their record check compares them with runs/signoff.csv.
# Steps call make by name, not $(MAKE), so that make -n signoff lists them and runs none.
# RELEASE=1 passes --release to both sign-off runs: the release bars, with nothing left open.
SIGNOFF_STEP_MAKE = make --no-print-directory THREADS=$(THREADS) TOP_FLOW_THREADS=$(TOP_FLOW_THREADS) \
  SIGNOFF_THREADS=$(SIGNOFF_THREADS) SIGNOFF_FLAGS=$(if $(filter 1,$(RELEASE)),--release)

# $(call signoff_step,TARGET,KEY) runs one target into its log and prints its verdict.
# KEY is the pending key that can list its miss: NAME:* for a level's sign-off run, whose rows
# the command judges itself, and a key without a colon for each of the project's checks.
signoff_step = scripts/signoff_steps.sh step $(SIGNOFF_ALL_DIR) $(1) '$(or $(2),-)' $(SIGNOFF_STEP_MAKE) $(1)

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_ALL_DIR)
	@mkdir -p $(SIGNOFF_ALL_DIR)
	@echo "signoff: commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git status --porcelain 2>/dev/null | grep -q . && echo ', with uncommitted changes'), threads $(THREADS)/$(TOP_FLOW_THREADS)/$(SIGNOFF_THREADS)$(if $(filter 1,$(RELEASE)),; release run)"
	@$(call signoff_step,synth)
	@$(call signoff_step,floorplan-slice)
	@$(call signoff_step,place-slice)
	@$(call signoff_step,cts-slice)
	@$(call signoff_step,route-slice)
	@$(call signoff_step,gds-slice)
	@$(call signoff_step,views-slice)
	@$(call signoff_step,signoff-slice,fsr_slice:*)
	@$(call signoff_step,floorplan-top)
	@$(call signoff_step,pdn-top)
	@$(call signoff_step,place-top)
	@$(call signoff_step,scan-top)
	@$(call signoff_step,cts-top)
	@$(call signoff_step,route-top)
	@$(call signoff_step,gds-top)
	@$(call signoff_step,signoff-top,fsr_top:*)
	@$(call signoff_step,check-ir,ir_sum)
	@$(call signoff_step,flat-timing,flat_timing)
	@$(call signoff_step,flat-clock,top_clock)
	@$(call signoff_step,check-clock,top_clock)
	@$(call signoff_step,test-netlist-final,netlist_final)
	@$(call signoff_step,check-slvt,slvt)
	@$(call signoff_step,power-classes)
	@$(call signoff_step,clock-gating-routed)
	@$(call signoff_step,classify-repairs)
	@$(call signoff_step,check-slice-routed,slice_routed)
	@$(call signoff_step,check-top-floorplan,top_floorplan)
	@$(call signoff_step,views)
	@scripts/signoff_steps.sh summary $(SIGNOFF_ALL_DIR)
