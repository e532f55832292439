# Routed layouts that the project's checks judge
#
# The checks of the routed levels read the release 1.1 flow results. ECO=1 points them at
# release 1.2 instead: the top's functional ECO (7_final) with the views and the final layout of the
# slice's own metal-only ECO. Each check then writes into a folder of its own, named with _eco.

ECO ?= 0

# Layout, views and sign-off run of the slice's ECO
TOP_ECO_SLICE_DIR ?= $(BUILD)/slice_eco
TOP_ECO_SLICE_VIEWS ?= $(TOP_ECO_SLICE_DIR)/views
TOP_ECO_SLICE_LEF ?= $(TOP_ECO_SLICE_DIR)/fsr_slice.lef
TOP_ECO_SLICE_GDS ?= $(TOP_ECO_SLICE_VIEWS)/fsr_slice.gds
TOP_ECO_SLICE_FINAL ?= $(TOP_ECO_SLICE_DIR)/6_final
TOP_ECO_SLICE_SIGNOFF ?= $(BUILD)/signoff/fsr_slice_eco

# Whole sign-off run of the top's ECO (make signoff-top-eco)
TOP_ECO_SIGNOFF ?= $(BUILD)/signoff/fsr_top_eco

# ROUTED_TOP and ROUTED_SLICE are the final layouts without their extension (.odb, .def, .v, .spef).
# In release 1.1 the top's slice netlist is the copy among the slice views that the top flow read.
ifeq ($(ECO),1)
ROUTED_TAG := _eco
ROUTED_TOP := $(BUILD)/top_flow/results/7_final
ROUTED_TOP_PLACED := $(ROUTED_TOP).odb
ROUTED_TOP_SYNTH := $(BUILD)/eco/synth/fsr_top/fsr_top.v
ROUTED_TOP_SIGNOFF := $(TOP_ECO_SIGNOFF)
ROUTED_SLICE := $(TOP_ECO_SLICE_FINAL)
ROUTED_SLICE_SYNTH := $(BUILD)/eco/synth/fsr_slice/fsr_slice.v
ROUTED_SLICE_SIGNOFF := $(TOP_ECO_SLICE_SIGNOFF)
ROUTED_SLICE_VIEWS = $(TOP_ECO_SLICE_VIEWS)
ROUTED_SLICE_LEF = $(TOP_ECO_SLICE_LEF)
ROUTED_SLICE_GDS = $(TOP_ECO_SLICE_GDS)
ROUTED_SLICE_NETLIST = $(ROUTED_SLICE).v
else ifeq ($(ECO),0)
ROUTED_TAG :=
ROUTED_TOP := $(BUILD)/top_flow/results/6_final
ROUTED_TOP_PLACED := $(BUILD)/top_flow/results/3_place.odb
ROUTED_TOP_SYNTH := $(BUILD)/synth/fsr_top/fsr_top.v
ROUTED_TOP_SIGNOFF := $(BUILD)/signoff/fsr_top_full
ROUTED_SLICE := $(BUILD)/slice_flow/5_final
ROUTED_SLICE_SYNTH := $(BUILD)/synth/fsr_slice/fsr_slice.v
ROUTED_SLICE_SIGNOFF := $(BUILD)/signoff/fsr_slice_full
ROUTED_SLICE_VIEWS = $(TOP_SLICE_VIEWS)
ROUTED_SLICE_LEF = $(SLICE_LEF)
ROUTED_SLICE_GDS = $(TOP_SLICE_GDS)
ROUTED_SLICE_NETLIST = $(TOP_SLICE_VIEWS)/fsr_slice.v
else
$(error ECO is 0 for release 1.1 or 1 for release 1.2, not $(ECO))
endif
