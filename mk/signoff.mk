# Whole sign-off of both levels

SIGNOFF_ALL_DIR := $(BUILD)/signoff_all

# Pass the thread counts to every step, since the layouts depend on them.
# The sign-off runs are never recorded here, so their record check compares them with runs/signoff.csv.
# Steps call make by name, not $(MAKE), so that make -n signoff lists them and runs none.
# RELEASE=1 passes --release to both sign-off runs: the release bars, with nothing left open.
SIGNOFF_STEP_MAKE = make --no-print-directory ECO=1 THREADS=$(THREADS) TOP_FLOW_THREADS=$(TOP_FLOW_THREADS) \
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
	@$(call signoff_step,floorplan-top)
	@$(call signoff_step,pdn-top)
	@$(call signoff_step,place-top)
	@$(call signoff_step,scan-top)
	@$(call signoff_step,cts-top)
	@$(call signoff_step,route-top)
	@$(call signoff_step,gds-top)
	@$(call signoff_step,check-base,base)
	@$(call signoff_step,eco-synth)
	@$(call signoff_step,eco-slice)
	@$(call signoff_step,gds-slice-eco)
	@$(call signoff_step,views-slice-eco)
	@$(call signoff_step,signoff-slice-eco,fsr_slice:*)
	@$(call signoff_step,eco-top)
	@$(call signoff_step,signoff-top-eco,fsr_top:*)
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

# The ECO's base against the recorded release 1.1
# Both levels are rebuilt from the tree, and their sign-off figures must equal the record of release 1.1.
BASE_CHECKS := size,placement,routing,slack
BASE_SIGNOFF := $(BUILD)/signoff/base
# The two levels run side by side, each with half of the sign-off threads
BASE_THREADS = $(shell echo $$(( $(SIGNOFF_THREADS) > 1 ? $(SIGNOFF_THREADS) / 2 : 1 )))
.PHONY: check-base
# The layouts' variables come from fragments read after this one.
.SECONDEXPANSION:
check-base: $$(SLICE_FLOW_DIR)/5_final.def $$(SLICE_FLOW_DIR)/5_final.gds $$(TOP_RESULTS)/6_final.def $$(TOP_RESULTS)/6_final.gds
	mkdir -p $(BASE_SIGNOFF)
	printf 'include = ["signoff/fsr_top.limits.toml", "signoff/fsr_top_common.toml", "signoff/fsr_top_slice.toml"]\nname = "fsr_top"\n' \
	  > $(BASE_SIGNOFF)/fsr_top_full.toml
	signoff run signoff/fsr_slice.toml --only $(BASE_CHECKS) -j $(BASE_THREADS) --out $(BASE_SIGNOFF)/fsr_slice \
	  > $(BASE_SIGNOFF)/fsr_slice.log 2>&1 & slice=$$!; \
	signoff run $(BASE_SIGNOFF)/fsr_top_full.toml --only $(BASE_CHECKS) -j $(BASE_THREADS) --out $(BASE_SIGNOFF)/fsr_top \
	  > $(BASE_SIGNOFF)/fsr_top.log 2>&1 & top=$$!; \
	wait $$slice; slice_status=$$?; wait $$top; top_status=$$?; \
	tail -n 3 $(BASE_SIGNOFF)/fsr_slice.log $(BASE_SIGNOFF)/fsr_top.log; \
	[ $$slice_status -eq 0 ] && [ $$top_status -eq 0 ]
	python3 scripts/check_base.py runs/release_1_1_figures.csv fsr_slice=$(BASE_SIGNOFF)/fsr_slice/report.json \
	  fsr_top=$(BASE_SIGNOFF)/fsr_top/report.json
