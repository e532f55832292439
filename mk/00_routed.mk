# Routed layouts that the project's checks judge
#
# ROUTED_TOP and ROUTED_SLICE are the final layouts without their extension (.odb, .def, .v, .spef).
# The top's slice netlist is the copy among the slice views that the top flow read.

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
