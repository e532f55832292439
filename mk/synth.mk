# Synthesis and equivalence

SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv

# RTL of each level
# The design file gives the list once it exists; simulation models of the macros are left out.
synth_design_rtl = $(filter-out rtl/macros/% sim/% tb/%,$(shell python3 -c 'import glob, json, sys; files = [f for entry in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(entry))]; print(" ".join(dict.fromkeys(files)))' $(1)))
SYNTH_COMMON_RTL := rtl/common/fsr_pkg.sv $(filter-out rtl/common/fsr_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))

ifneq ($(wildcard designs/fsr_slice.json),)
SYNTH_SLICE_RTL := $(call synth_design_rtl,designs/fsr_slice.json)
else
SYNTH_SLICE_RTL := $(SYNTH_COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
endif

ifneq ($(wildcard designs/fsr_top.json),)
SYNTH_TOP_RTL := $(call synth_design_rtl,designs/fsr_top.json)
else
SYNTH_TOP_RTL := $(SYNTH_COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv rtl/top/*.sv))
endif

SYNTH_SCRIPTS := tools/tools.mk tools/synth.sh tools/synth_common.tcl
SYNTH_SLICE_SDC := constraints/fsr_slice.sdc constraints/fsr_slice_func.sdc
SYNTH_TOP_SDC := constraints/fsr_top.sdc constraints/fsr_top_func.sdc

.PHONY: synth synth-slice synth-top equiv-slice
synth: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/fsr_slice/fsr_slice.v
synth-top: $(SYNTH_DIR)/fsr_top/fsr_top.v
equiv-slice: $(EQUIV_DIR)/fsr_slice/passed

# Slice netlist
$(SYNTH_DIR)/fsr_slice/fsr_slice.v: $(call content_stamp,synth_fsr_slice,$(SYNTH_SLICE_RTL) $(SYNTH_SLICE_SDC) $(SYNTH_SCRIPTS) tools/synth_fsr_slice.tcl)
	SYNTH="$(SYNTH)" SYNTH_THREADS=$(THREADS) tools/synth.sh fsr_slice $(@D) constraints/fsr_slice_func.sdc $(SYNTH_SLICE_RTL)

# Top netlist, the slice a black box
$(SYNTH_DIR)/fsr_top/fsr_top.v: $(call content_stamp,synth_fsr_top,$(SYNTH_TOP_RTL) $(SYNTH_TOP_SDC) $(SYNTH_SCRIPTS) tools/synth_fsr_top.tcl)
	SYNTH="$(SYNTH)" SYNTH_THREADS=$(THREADS) tools/synth.sh fsr_top $(@D) constraints/fsr_top_func.sdc $(SYNTH_TOP_RTL)

# Slice netlist against its RTL
$(EQUIV_DIR)/fsr_slice/passed: $(SYNTH_DIR)/fsr_slice/fsr_slice.v $(call content_stamp,equiv_fsr_slice,$(SYNTH_SLICE_RTL) tools/equiv.sh)
	rm -f $@
	SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" EQUIV_THREADS=$(THREADS) tools/equiv.sh fsr_slice $(SYNTH_DIR)/fsr_slice $(@D) $(SYNTH_SLICE_RTL)
	touch $@
