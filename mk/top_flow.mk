# Top physical design through placement

TOP_FLOW_DIR := $(BUILD)/top_flow
TOP_RESULTS := $(TOP_FLOW_DIR)/results
TOP_REPORTS := $(TOP_FLOW_DIR)/reports
TOP_LOGS := $(TOP_FLOW_DIR)/logs
TOP_FLOW_THREADS ?= 8

# Inputs from synthesis and the slice flow
TOP_NETLIST ?= $(BUILD)/synth/fsr_top/fsr_top.v
TOP_FLOW_SDC ?= constraints/fsr_top_func.sdc
SLICE_LEF ?= $(BUILD)/slice_flow/fsr_slice.lef
SLICE_LIB ?=
BUMPS_FILE := flow/top/bumps.toml

# Kit views, LVT and RVT as in synthesis
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
TOP_SC_LEF := $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_LIB_FILES := $(foreach vt,LVT RVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

TOP_FLOW_ENV = \
  DESIGN_NAME=fsr_top \
  FLOW_DIR=flow/top \
  PLATFORM_DIR=$(ASAP7_DIR) \
  TECH_LEF=$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  SC_LEF="$(TOP_SC_LEF)" \
  ADDITIONAL_LEFS="$(SLICE_LEF)" \
  LIB_FILES="$(TOP_LIB_FILES)" \
  ADDITIONAL_LIBS="$(SLICE_LIB)" \
  MAKE_TRACKS=$(ASAP7_DIR)/openRoad/make_tracks.tcl \
  SET_RC_TCL=$(ASAP7_DIR)/setRC.tcl \
  NETLIST=$(TOP_NETLIST) \
  SDC_FILE=$(TOP_FLOW_SDC) \
  BUMPS_FILE=$(BUMPS_FILE) \
  RESULTS_DIR=$(TOP_RESULTS) \
  REPORTS_DIR=$(TOP_REPORTS)

top_flow_run = @echo "top $(1): log in $(TOP_LOGS)/$(1).log" && \
  mkdir -p $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS) && \
  $(TOP_FLOW_ENV) $(PNR) -threads $(TOP_FLOW_THREADS) -no_splash -log $(TOP_LOGS)/$(1).log -exit flow/top/$(1).tcl

TOP_FLOW_COMMON := flow/top/settings.tcl flow/top/libraries.tcl flow/common/cut_resistance.tcl
TOP_SDC_FILES := $(TOP_FLOW_SDC) constraints/fsr_top.sdc

.PHONY: floorplan-top bumps pdn-top place-top ir-top
floorplan-top: $(TOP_RESULTS)/1_floorplan.odb
pdn-top: $(TOP_RESULTS)/2_pdn.odb
place-top: $(TOP_RESULTS)/3_place.odb $(TOP_REPORTS)/place.png

$(TOP_RESULTS)/1_floorplan.odb: $(TOP_NETLIST) $(SLICE_LEF) $(call content_stamp,top_floorplan,flow/top/floorplan.tcl $(TOP_FLOW_COMMON) $(TOP_SDC_FILES))
	$(call top_flow_run,floorplan)

# Rewrite the committed feed points and bump assignment after the die has changed
BUMPS_CSV := flow/top/bumps.csv
bumps: $(TOP_RESULTS)/1_floorplan.odb
	tclsh scripts/bumps.tcl flow/top/settings.tcl $(TOP_RESULTS)/1_floorplan.def $(BUMPS_FILE) $(BUMPS_CSV)

$(TOP_RESULTS)/2_pdn.odb: $(TOP_RESULTS)/1_floorplan.odb $(call content_stamp,top_pdn,flow/top/pdn.tcl flow/top/feed_points.tcl $(BUMPS_FILE) $(TOP_FLOW_COMMON))
	$(call top_flow_run,pdn)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_pdn.odb $(call content_stamp,top_place,flow/top/place.tcl flow/top/repeaters.tcl flow/top/port_registers.tcl $(TOP_FLOW_COMMON) $(TOP_SDC_FILES))
	$(call top_flow_run,place)

# Static IR estimate of the top's grid at the bumps
ir-top: $(TOP_REPORTS)/ir_VDD.csv
$(TOP_REPORTS)/ir_VDD.csv: $(TOP_RESULTS)/3_place.odb $(call content_stamp,top_ir,flow/top/ir.tcl flow/top/feed_points.tcl $(BUMPS_FILE) $(TOP_FLOW_COMMON) $(TOP_SDC_FILES))
	$(call top_flow_run,ir)

# Picture of the placed top, drawn by OpenROAD
OPENROAD ?= openroad
$(TOP_REPORTS)/place.png: $(TOP_RESULTS)/3_place.odb flow/top/image.tcl
	@echo "drawing $@"
	@$(TOP_FLOW_ENV) IMAGE_DEF=$(TOP_RESULTS)/3_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/top/image.tcl > $(TOP_LOGS)/image.log 2>&1

# Top layout after placement

TOP_SLICE_VIEWS ?= $(BUILD)/slice_flow/views
TOP_SLICE_GDS ?= $(TOP_SLICE_VIEWS)/fsr_slice.gds
TOP_BACK_ENV = $(TOP_FLOW_ENV) SLICE_VIEWS=$(TOP_SLICE_VIEWS) PNR_HOOKS=tools
TOP_BACK_COMMON := $(TOP_FLOW_COMMON) flow/top/settings_back_end.tcl tools/pnr_noise.tcl tools/pnr_tree_even.tcl flow/top/corners.tcl flow/top/tree_constraints.tcl $(TOP_SDC_FILES)
TOP_SLICE_LIBS := $(foreach corner,ss ff,$(TOP_SLICE_VIEWS)/fsr_slice_$(corner).lib)

top_back_run = @echo "top $(1): log in $(TOP_LOGS)/$(1).log" && \
  mkdir -p $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS) && \
  $(TOP_BACK_ENV) $(PNR) -threads $(TOP_FLOW_THREADS) -no_splash -log $(TOP_LOGS)/$(1).log -exit flow/top/$(1).tcl

.PHONY: scan-top cts-top route-top gds-top
scan-top: $(TOP_RESULTS)/3_scan.odb

# Scan flops, 32 chains through the top's flops and four slice chains each, scan_en tree
$(TOP_RESULTS)/3_scan.odb: $(TOP_RESULTS)/3_place.odb $(TOP_SLICE_LIBS) \
    $(call content_stamp,top_scan,flow/top/scan.tcl flow/common/scan_swap.tcl $(TOP_BACK_COMMON))
	$(call top_back_run,scan)
cts-top: $(TOP_RESULTS)/4_cts.odb

# Clock structure: the trunk of fixed buffers with its branches (trunk), or the builder's tree from
# the clk pin alone (builder), which is the layout of run top_signoff_4
TOP_CLOCK ?= trunk
TOP_CLOCK_MODE := $(shell mkdir -p $(STAMP_DIR) && echo $(TOP_CLOCK) > $(STAMP_DIR)/top_clock_mode.new && \
  (cmp -s $(STAMP_DIR)/top_clock_mode.new $(STAMP_DIR)/top_clock_mode.txt || cp $(STAMP_DIR)/top_clock_mode.new $(STAMP_DIR)/top_clock_mode.txt); \
  echo $(STAMP_DIR)/top_clock_mode.txt)
TOP_BACK_ENV += TOP_CLOCK=$(TOP_CLOCK)
TOP_CLOCK_FILES := flow/top/settings_clock.tcl flow/top/clock_cells.tcl $(TOP_CLOCK_MODE)
TOP_CTS_INPUT := $(if $(filter trunk,$(TOP_CLOCK)),$(TOP_RESULTS)/3_trunk.odb,$(TOP_RESULTS)/3_scan.odb)

# Trunk from the clk pin up the central channel and along the spine, and the branch buffers
.PHONY: trunk-top
trunk-top: $(TOP_RESULTS)/3_trunk.odb
$(TOP_RESULTS)/3_trunk.odb: $(TOP_RESULTS)/3_scan.odb \
    $(call content_stamp,top_trunk,flow/top/clock_trunk.tcl $(TOP_CLOCK_FILES) $(TOP_BACK_COMMON))
	$(call top_back_run,clock_trunk)

# Clock trees: leaf trees below the trunk and the branch balance, or the builder's tree from the pin;
# constraints read again, repair at SS and FF
$(TOP_RESULTS)/4_cts.odb: $(TOP_CTS_INPUT) $(TOP_SLICE_LIBS) \
    $(call content_stamp,top_cts,flow/top/cts.tcl flow/top/stage_report.tcl flow/top/clock_gate_places.tcl flow/top/clock_leaves.tcl flow/top/clock_balance.tcl \
      tools/pnr_top_cts.tcl tools/pnr_top_leaves.tcl flow/common/scan_reorder.tcl $(TOP_CLOCK_FILES) $(TOP_BACK_COMMON))
	$(call top_back_run,cts)
route-top: $(TOP_RESULTS)/6_final.odb

# Global route and repair on its wires, stopping on any overflow
$(TOP_RESULTS)/5_1_global_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_SLICE_LIBS) \
    $(call content_stamp,top_global_route,flow/top/global_route.tcl flow/top/stage_report.tcl tools/pnr_clock_routes.tcl $(TOP_CLOCK_FILES) $(TOP_BACK_COMMON))
	$(call top_back_run,global_route)

# Fill and detailed route
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_global_route.odb \
    $(call content_stamp,top_route,flow/top/route.tcl $(TOP_BACK_COMMON))
	$(call top_back_run,route)

# Timing ECO on the routed layout: clock trees evened out, repair on extracted wires, changes routed
$(TOP_RESULTS)/5_2_eco.odb: $(TOP_RESULTS)/5_route.odb $(TOP_SLICE_LIBS) \
    $(call content_stamp,top_eco,flow/top/eco.tcl flow/top/clock_trim.tcl tools/pnr_routed_tree.tcl tools/pnr_routed_repair.tcl $(TOP_CLOCK_FILES) $(TOP_BACK_COMMON))
	$(call top_back_run,eco)

# Final database, DEF, netlist and extracted timing
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_2_eco.odb \
    $(call content_stamp,top_finish,flow/top/finish.tcl flow/top/stage_report.tcl $(TOP_BACK_COMMON))
	$(call top_back_run,finish)

$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v: $(TOP_RESULTS)/6_final.odb ;

# GDS with the slice layout merged into each of the eight copies
# The reader takes relative LEF paths from the DEF's folder, so the slice abstract is given in full;
# without it the mirrored copies lose their height offset.
# The slice's SRAMs have no layout, so they stay empty cells.
TOP_GDS_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_SC_LEF) $(abspath $(SLICE_LEF))
TOP_CELL_GDS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds-top: $(TOP_RESULTS)/6_final.gds
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(TOP_SLICE_GDS) flow/top/gds.py
	@echo "top gds: log in $(TOP_LOGS)/gds.log"
	klayout -zz -r flow/top/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=fsr_top \
	  -rd lyt=$(ASAP7_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" -rd cell_gds="$(TOP_CELL_GDS)" \
	  -rd block_gds="$(TOP_SLICE_GDS)" -rd allow_empty="fake*" > $(TOP_LOGS)/gds.log 2>&1

# Whole sign-off of the top, with the slice's views and its own whole run
TOP_SIGNOFF_CONFIG := $(BUILD)/signoff/fsr_top_full.toml
TOP_SIGNOFF_OUT := $(BUILD)/signoff/fsr_top_full
.PHONY: signoff-top
signoff-top: $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds $(SLICE_LEF) $(TOP_SLICE_GDS) \
    $(foreach corner,ss tt ff,$(TOP_SLICE_VIEWS)/fsr_slice_$(corner).lib)
	mkdir -p $(dir $(TOP_SIGNOFF_CONFIG))
	printf 'include = ["signoff/fsr_top.limits.toml", "signoff/fsr_top_common.toml", "signoff/fsr_top_slice.toml"]\nname = "fsr_top"\n' \
	  > $(TOP_SIGNOFF_CONFIG)
	signoff run $(TOP_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF_OUT)

# Picture of the routed top for the documents, drawn by OpenROAD
.PHONY: image-top-routed
image-top-routed: $(ROUTED_TOP).def flow/top/image.tcl
	@$(TOP_FLOW_ENV) IMAGE_DEF=$(ROUTED_TOP).def IMAGE_FILE=doc/images/fsr_top_routed.png IMAGE_PIXELS=1600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/top/image.tcl > $(TOP_LOGS)/image_routed.log 2>&1
