# Hand-off views of both levels

HANDOFF_DIR := $(BUILD)/views
HANDOFF_SLICE := $(HANDOFF_DIR)/fsr_slice
HANDOFF_TOP := $(HANDOFF_DIR)/fsr_top
HANDOFF_WORK := $(BUILD)/views_work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift mbist
HANDOFF_THREADS ?= 3

handoff_files = $(addprefix $(1)/$(2),.lef .gds .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_FILES := $(call handoff_files,$(HANDOFF_SLICE),fsr_slice) $(call handoff_files,$(HANDOFF_TOP),fsr_top)

.PHONY: views check-views-sdc-cases
views: $(HANDOFF_FILES)
	@echo "views: $(words $^) files in $(HANDOFF_DIR)"
	@for file in $^; do printf 'views: %11d  %s\n' $$(stat -c %s $$file) $$file; done

copy_view = mkdir -p $(@D) && cp $< $@

# Slice abstract, layout, netlist, timing models and parasitics, as the top was built and signed off with them
$(HANDOFF_SLICE)/fsr_slice.lef: $(ROUTED_SLICE_LEF)
	$(copy_view)
$(HANDOFF_SLICE)/fsr_slice.gds: $(ROUTED_SLICE_GDS)
	$(copy_view)
$(HANDOFF_SLICE)/fsr_slice.v: $(ROUTED_SLICE).v
	$(copy_view)
$(HANDOFF_SLICE)/fsr_slice_%.lib: $(ROUTED_SLICE_VIEWS)/fsr_slice_%.lib
	$(copy_view)
$(HANDOFF_SLICE)/fsr_slice_%.spef: $(ROUTED_SLICE_VIEWS)/fsr_slice_%.spef
	$(copy_view)
# Name the slice flow's parasitics in full, so that make never takes them for intermediate files
SLICE_VIEW_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS_DIR)/fsr_slice_$(corner).spef)
$(SLICE_VIEW_SPEFS): $(SLICE_VIEWS_DIR)/fsr_slice_%.spef: $(SLICE_VIEWS_DIR)/fsr_slice_%.lib ;

# Top layout with the slice merged, and its netlist
$(HANDOFF_TOP)/fsr_top.gds: $(ROUTED_TOP).gds
	$(copy_view)
$(HANDOFF_TOP)/fsr_top.v: $(ROUTED_TOP).v
	$(copy_view)

# Top abstract
$(HANDOFF_TOP)/fsr_top.lef: $(ROUTED_TOP).odb flow/common/abstract_lef.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "views: fsr_top abstract, log in $(HANDOFF_WORK)/fsr_top_lef.log"
	@VIEW_DB=$< VIEW_LEF=$@ $(PNR) -threads $(HANDOFF_THREADS) -log $(HANDOFF_WORK)/fsr_top_lef.log \
	  -exit flow/common/abstract_lef.tcl > /dev/null

# Top timing model and parasitics of each corner, each in a session of its own
$(HANDOFF_TOP)/fsr_top_%.lib: $(ROUTED_TOP).odb $(ROUTED_SLICE_VIEWS)/fsr_slice_%.lib \
    $(call content_stamp,views_top_lib,flow/top/views.tcl $(TOP_BACK_COMMON))
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "views: fsr_top $* timing model, log in $(HANDOFF_WORK)/fsr_top_$*_lib.log"
	@$(TOP_BACK_ENV) SLICE_VIEWS=$(ROUTED_SLICE_VIEWS) ADDITIONAL_LEFS="$(ROUTED_SLICE_LEF)" VIEW_DB=$< VIEW_OUT=$(@D) VIEW_CORNER=$* VIEW_WORK=$(HANDOFF_WORK)/fsr_top_$* \
	  $(PNR) -threads $(HANDOFF_THREADS) -log $(HANDOFF_WORK)/fsr_top_$*_lib.log -exit flow/top/views.tcl > /dev/null
	@grep '^views:' $(HANDOFF_WORK)/fsr_top_$*_lib.log
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/fsr_top_$(corner).spef): $(HANDOFF_TOP)/fsr_top_%.spef: $(HANDOFF_TOP)/fsr_top_%.lib ;

# Each mode's constraints with the port budgets resolved on the final layout, then read back alone
# Reading back in a fresh session, with no helper to source, shows that an integrator's tool can
# take the file as it is.
define handoff_sdc
@mkdir -p $(@D) $(HANDOFF_WORK)
@echo "views: $(1) $(2) constraints, logs in $(HANDOFF_WORK)/$(1)_$(2)_*.log"
@$(3) VIEW_MODE=$(2) VIEW_MODE_SDC=constraints/$(1)_$(2).sdc VIEW_SDC=$@ VIEW_FIGURES=$(HANDOFF_WORK)/$(1)_$(2).figures \
  $(PNR) -threads $(HANDOFF_THREADS) -log $(HANDOFF_WORK)/$(1)_$(2)_sdc.log -exit flow/common/mode_sdc.tcl > /dev/null \
  || { tail -n 3 $(HANDOFF_WORK)/$(1)_$(2)_sdc.log; exit 1; }
@$(3) VIEW_SDC=$@ VIEW_FIGURES=$(HANDOFF_WORK)/$(1)_$(2).figures \
  $(PNR) -threads $(HANDOFF_THREADS) -log $(HANDOFF_WORK)/$(1)_$(2)_check.log -exit flow/common/check_sdc.tcl > /dev/null \
  || { tail -n 3 $(HANDOFF_WORK)/$(1)_$(2)_check.log; exit 1; }
@grep '^sdc check:' $(HANDOFF_WORK)/$(1)_$(2)_check.log
endef

HANDOFF_SDC_SCRIPTS := flow/common/mode_sdc.tcl flow/common/check_sdc.tcl
SLICE_SDC_ENV = FLOW_DIR=flow/slice VIEW_DB=$(ROUTED_SLICE).odb VIEW_PARASITICS=$(HANDOFF_SLICE)
TOP_SDC_ENV = $(TOP_BACK_ENV) SLICE_VIEWS=$(ROUTED_SLICE_VIEWS) ADDITIONAL_LEFS="$(ROUTED_SLICE_LEF)" VIEW_DB=$(ROUTED_TOP).odb VIEW_PARASITICS=$(HANDOFF_TOP)

$(HANDOFF_SLICE)/fsr_slice_%.sdc: $(ROUTED_SLICE).odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/fsr_slice_$(corner).spef) \
    $(call content_stamp,views_slice_sdc,$(HANDOFF_SDC_SCRIPTS) $(SLICE_BACK_COMMON) constraints/fsr_slice_shift.sdc constraints/fsr_slice_mbist.sdc)
	$(call handoff_sdc,fsr_slice,$*,$(SLICE_SDC_ENV))

$(HANDOFF_TOP)/fsr_top_%.sdc: $(ROUTED_TOP).odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/fsr_top_$(corner).spef \
    $(ROUTED_SLICE_VIEWS)/fsr_slice_$(corner).lib) \
    $(call content_stamp,views_top_sdc,$(HANDOFF_SDC_SCRIPTS) $(TOP_BACK_COMMON) constraints/fsr_top_shift.sdc constraints/fsr_top_mbist.sdc)
	$(call handoff_sdc,fsr_top,$*,$(TOP_SDC_ENV))

# Broken hand-off SDCs, each with a word of the refusal that the read-back must give
HANDOFF_SDC_CASES := views_sdc_helper:sources views_sdc_reference:found views_sdc_unmatched:warnings
check-views-sdc-cases: $(SLICE_FLOW_DIR)/5_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/fsr_slice_$(corner).spef)
	@mkdir -p $(HANDOFF_WORK)
	@for entry in $(HANDOFF_SDC_CASES); do \
	  name=$${entry%%:*}; reason=$${entry#*:}; log=$(HANDOFF_WORK)/$$name.log; \
	  echo "views: reading tests/cases/$$name.sdc back, which must be refused"; \
	  if $(SLICE_SDC_ENV) VIEW_SDC=tests/cases/$$name.sdc VIEW_FIGURES=$(HANDOFF_WORK)/$$name.figures \
	      $(PNR) -threads 1 -log $$log -exit flow/common/check_sdc.tcl > /dev/null 2>&1; then \
	    echo "views: $$name was read without an error"; exit 1; \
	  fi; \
	  grep -m1 "sdc check: .* $$reason" $$log || { echo "views: $$name failed for another reason, see $$log"; exit 1; }; \
	done
	@echo "views: $(words $(HANDOFF_SDC_CASES)) passed, 0 failed"
