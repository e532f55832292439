# Slice layout through placement

SLICE_FLOW_DIR := $(BUILD)/slice_flow
SLICE_NETLIST := $(BUILD)/synth/fsr_slice/fsr_slice.v
SLICE_FLOW_SDC := constraints/fsr_slice_func.sdc
SLICE_FLOW_ENV = SLICE_OUT=$(SLICE_FLOW_DIR) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_FLOW_SDC)
SLICE_FLOW_COMMON := flow/slice/settings.tcl flow/common/read_libraries.tcl flow/common/cut_resistance.tcl constraints/fsr_slice.sdc $(SLICE_FLOW_SDC)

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

# Slice layout after placement

SLICE_BACK_COMMON := $(SLICE_FLOW_COMMON) flow/slice/settings_back_end.tcl flow/slice/corners.tcl flow/slice/stage_report.tcl
SLICE_BACK_ENV = $(SLICE_FLOW_ENV) PNR_HOOKS=tools
SLICE_VIEWS_DIR := $(SLICE_FLOW_DIR)/views
SLICE_LEF := $(SLICE_FLOW_DIR)/fsr_slice.lef
SLICE_LANDING := $(SLICE_FLOW_DIR)/fsr_slice_landing.toml
SLICE_CORNERS := ss tt ff
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_GDS_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_32x46 fakeregfile_64x64 fakeram7_128x64,$(SLICE_PLATFORM)/lef/$(macro).lef)
SLICE_CELL_GDS := $(foreach vt,L R SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_SIGNOFF_CONFIG := $(BUILD)/signoff/fsr_slice_full.toml
SLICE_SIGNOFF_OUT := $(BUILD)/signoff/fsr_slice_full
SIGNOFF_THREADS ?= 6

.PHONY: cts-slice route-slice gds-slice views-slice landing-slice signoff-slice
cts-slice: $(SLICE_FLOW_DIR)/3_cts.odb
route-slice: $(SLICE_FLOW_DIR)/5_final.odb
gds-slice: $(SLICE_FLOW_DIR)/5_final.gds
landing-slice: $(SLICE_LANDING)
views-slice: $(SLICE_LEF) $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS_DIR)/fsr_slice_$(corner).lib) \
  $(SLICE_VIEWS_DIR)/fsr_slice.v $(SLICE_VIEWS_DIR)/fsr_slice.gds

# Clock tree: SRAM clocks on the register tree, constraints read again, repair at SS and FF
$(SLICE_FLOW_DIR)/3_cts.odb: $(SLICE_FLOW_DIR)/2_place.odb \
    $(call content_stamp,slice_cts,$(SLICE_BACK_COMMON) flow/slice/cts.tcl flow/common/scan_restitch.tcl tools/pnr_cts.tcl)
	$(SLICE_BACK_ENV) $(PNR) -threads $(THREADS) -log $(@D)/3_cts.log -exit flow/slice/cts.tcl

# Global route, repair on its wires, and the check that decides on detailed routing
$(SLICE_FLOW_DIR)/4_1_global_route.odb: $(SLICE_FLOW_DIR)/3_cts.odb \
    $(call content_stamp,slice_global_route,$(SLICE_BACK_COMMON) flow/slice/global_route.tcl)
	$(SLICE_BACK_ENV) $(PNR) -threads $(THREADS) -log $(@D)/4_1_global_route.log -exit flow/slice/global_route.tcl

# Fillers, detailed route and the antenna check
$(SLICE_FLOW_DIR)/4_route.odb: $(SLICE_FLOW_DIR)/4_1_global_route.odb \
    $(call content_stamp,slice_route,$(SLICE_BACK_COMMON) flow/slice/route.tcl)
	$(SLICE_BACK_ENV) $(PNR) -threads $(THREADS) -log $(@D)/4_route.log -exit flow/slice/route.tcl

# Hold repair on the extracted wires of the routed slice
$(SLICE_FLOW_DIR)/4_2_eco.odb: $(SLICE_FLOW_DIR)/4_route.odb \
    $(call content_stamp,slice_eco,$(SLICE_BACK_COMMON) flow/slice/eco.tcl)
	$(SLICE_BACK_ENV) $(PNR) -threads $(THREADS) -log $(@D)/4_2_eco.log -exit flow/slice/eco.tcl

# Final database, DEF, netlist and extracted timing
$(SLICE_FLOW_DIR)/5_final.odb: $(SLICE_FLOW_DIR)/4_2_eco.odb \
    $(call content_stamp,slice_finish,$(SLICE_BACK_COMMON) flow/slice/finish.tcl)
	$(SLICE_BACK_ENV) $(PNR) -threads $(THREADS) -log $(@D)/5_finish.log -exit flow/slice/finish.tcl

$(SLICE_FLOW_DIR)/5_final.def $(SLICE_FLOW_DIR)/5_final.v: $(SLICE_FLOW_DIR)/5_final.odb ;

# GDS, streamed by KLayout with the cells kept as instances
# The fakeram macros have no layout, so they stay empty cells.
$(SLICE_FLOW_DIR)/5_final.gds: $(SLICE_FLOW_DIR)/5_final.def flow/slice/gds.py
	klayout -zz -r flow/slice/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=fsr_slice \
	  -rd lyt=$(SLICE_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(SLICE_GDS_LEFS)" \
	  -rd cell_gds="$(SLICE_CELL_GDS)" -rd allow_empty="fake*"

# Abstract for the top
$(SLICE_LEF): $(SLICE_FLOW_DIR)/5_final.odb $(call content_stamp,slice_abstract,$(SLICE_BACK_COMMON) flow/slice/abstract.tcl)
	SLICE_OUT=$(SLICE_FLOW_DIR) SLICE_LEF=$@ $(PNR) -log $(SLICE_FLOW_DIR)/abstract.log -exit flow/slice/abstract.tcl

# Timing model and SPEF of each corner, each in a session of its own
$(SLICE_VIEWS_DIR)/fsr_slice_%.lib: $(SLICE_FLOW_DIR)/5_final.odb \
    $(call content_stamp,slice_views,$(SLICE_BACK_COMMON) flow/slice/views.tcl)
	mkdir -p $(@D)
	$(SLICE_FLOW_ENV) SLICE_VIEWS=$(@D) VIEW_CORNER=$* $(PNR) -threads 2 -log $(@D)/views_$*.log -exit flow/slice/views.tcl

$(SLICE_VIEWS_DIR)/fsr_slice.v: $(SLICE_FLOW_DIR)/5_final.v
	mkdir -p $(@D)
	cp $< $@

$(SLICE_VIEWS_DIR)/fsr_slice.gds: $(SLICE_FLOW_DIR)/5_final.gds
	mkdir -p $(@D)
	cp $< $@

# Feed points of the slice's IR run, at the top's landings on its M6 straps
$(SLICE_LANDING): $(SLICE_FLOW_DIR)/5_final.odb flow/slice/landing.tcl flow/top/settings.tcl
	SLICE_OUT=$(SLICE_FLOW_DIR) SLICE_LANDING=$@ TOP_LANDING=$(BUILD)/top_flow/results/slice_landing.toml \
	  $(PNR) -exit flow/slice/landing.tcl

# Whole sign-off of the slice, from a configuration that joins the function and layout parts
signoff-slice: $(SLICE_FLOW_DIR)/5_final.def $(SLICE_FLOW_DIR)/5_final.gds $(SLICE_LANDING) $(SLICE_NETLIST)
	mkdir -p $(dir $(SLICE_SIGNOFF_CONFIG))
	printf 'include = ["signoff/fsr_slice.limits.toml", "signoff/fsr_slice.toml", "signoff/fsr_slice_layout.toml"]\nname = "fsr_slice"\n' \
	  > $(SLICE_SIGNOFF_CONFIG)
	signoff run $(SLICE_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SLICE_SIGNOFF_OUT)

# Picture of the routed slice for the documents, drawn by OpenROAD
.PHONY: image-slice-routed
image-slice-routed: $(SLICE_FLOW_DIR)/5_final.def flow/slice/image_routed.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/slice/image_routed.tcl
