# Slice layout through placement

SLICE_FLOW_DIR := $(BUILD)/slice_flow
SLICE_NETLIST := $(BUILD)/synth/fsr_slice/fsr_slice.v
SLICE_FLOW_SDC := constraints/fsr_slice_func.sdc
SLICE_FLOW_ENV = SLICE_OUT=$(SLICE_FLOW_DIR) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_FLOW_SDC)
SLICE_FLOW_COMMON := flow/slice/settings.tcl flow/common/read_libraries.tcl constraints/fsr_slice.sdc $(SLICE_FLOW_SDC)

SLICE_FLOORPLAN_TCL := flow/slice/floorplan.tcl flow/slice/macros.tcl flow/slice/taps.tcl flow/slice/pdn.tcl \
  flow/slice/reserve_m6.tcl flow/slice/pins.tcl flow/common/scan_swap.tcl
SLICE_PLACE_TCL := flow/slice/place.tcl flow/slice/pins.tcl flow/slice/timing.tcl flow/common/scan_stitch.tcl

.PHONY: floorplan-slice place-slice check-floorplan-slice image-slice route-trial-slice
floorplan-slice: $(SLICE_FLOW_DIR)/1_floorplan.odb
place-slice: $(SLICE_FLOW_DIR)/2_place.odb
image-slice: $(SLICE_FLOW_DIR)/fsr_slice_placed.png

# Floorplan: outline, macros, taps, grid, M6 reservation, pins and scan flops
$(SLICE_FLOW_DIR)/1_floorplan.odb: $(SLICE_NETLIST) \
    $(call content_stamp,slice_floorplan,$(SLICE_FLOW_COMMON) $(SLICE_FLOORPLAN_TCL))
	mkdir -p $(@D)
	$(SLICE_FLOW_ENV) $(PNR) -threads $(THREADS) -log $(@D)/1_floorplan.log -exit flow/slice/floorplan.tcl

# Placement: first placement, scan stitch, pins, timing-driven placement, repair and legalization
$(SLICE_FLOW_DIR)/2_place.odb: $(SLICE_FLOW_DIR)/1_floorplan.odb \
    $(call content_stamp,slice_place,$(SLICE_FLOW_COMMON) $(SLICE_PLACE_TCL))
	$(SLICE_FLOW_ENV) $(PNR) -threads $(THREADS) -log $(@D)/2_place.log -exit flow/slice/place.tcl

$(SLICE_FLOW_DIR)/1_floorplan.def: $(SLICE_FLOW_DIR)/1_floorplan.odb ;
$(SLICE_FLOW_DIR)/2_place.def: $(SLICE_FLOW_DIR)/2_place.odb ;

# Hold the placed slice to the floorplan and scan targets
check-floorplan-slice: $(SLICE_FLOW_DIR)/2_place.def
	CHECK_DEF=$< CHECK_SETTINGS=flow/slice/settings.tcl $(PNR) -exit scripts/check_floorplan.tcl

# Trial global route for congestion
route-trial-slice: $(SLICE_FLOW_DIR)/2_place.odb
	$(SLICE_FLOW_ENV) $(PNR) -threads $(THREADS) -log $(SLICE_FLOW_DIR)/route_trial.log -exit flow/slice/route_trial.tcl

# Picture of the placed slice, drawn by OpenROAD because the router draws none
$(SLICE_FLOW_DIR)/fsr_slice_placed.png: $(SLICE_FLOW_DIR)/2_place.def flow/slice/image.tcl
	QT_QPA_PLATFORM=offscreen SLICE_OUT=$(SLICE_FLOW_DIR) openroad -no_init -no_splash -exit flow/slice/image.tcl
