# Cell counts by unit

SYNTH_UNITS_DIR := $(BUILD)/size_units
SYNTH_UNITS_SCRIPTS := tools/synth_common.tcl tools/synth_units.tcl

.PHONY: size-units
size-units: $(SYNTH_UNITS_DIR)/fsr_slice/units.tsv $(SYNTH_UNITS_DIR)/fsr_top/units.tsv

# Synthesize a level again with its modules kept as groups of cells, then count them by unit
define synth_units_recipe
	@mkdir -p $(@D)
	@echo "size-units: $(1) into $(@D)"
	@SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth_units.tcl $(1) $(@D) $(2) $(3) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; echo "size-units: $(1) FAIL (see $(@D)/synth.log)"; exit 1; }
	@grep '^synth_units:' $(@D)/synth.log
	@cat $(@D)/counts.txt
endef

$(SYNTH_UNITS_DIR)/fsr_slice/units.tsv: $(SYNTH_SLICE_RTL) $(SYNTH_SLICE_SDC) $(SYNTH_UNITS_SCRIPTS)
	$(call synth_units_recipe,fsr_slice,constraints/fsr_slice_func.sdc,$(SYNTH_SLICE_RTL))

$(SYNTH_UNITS_DIR)/fsr_top/units.tsv: $(SYNTH_TOP_RTL) $(SYNTH_TOP_SDC) $(SYNTH_UNITS_SCRIPTS)
	$(call synth_units_recipe,fsr_top,constraints/fsr_top_func.sdc,$(SYNTH_TOP_RTL))
