# Slice metal-only ECO on the routed release 1.1 slice

SLICE_ECO_DIR := $(BUILD)/slice_eco
SLICE_ECO_PATCH := $(SLICE_ECO_DIR)/patch.txt
SLICE_ECO_VIEWS := $(SLICE_ECO_DIR)/views
SLICE_ECO_LEF := $(SLICE_ECO_DIR)/fsr_slice.lef
SLICE_ECO_LIBS = $(shell grep -v '^$$' $(SYNTH_DIR)/fsr_slice/libraries.txt) \
  $(foreach group,INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120,\
    $(SLICE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)
SLICE_ECO_ENV = $(SLICE_BACK_ENV) SLICE_ECO=$(SLICE_ECO_DIR) ECO_PATCH=$(SLICE_ECO_PATCH)

.PHONY: eco-patch-slice eco-slice gds-slice-eco views-slice-eco
eco-patch-slice: $(SLICE_ECO_PATCH)
eco-slice: $(SLICE_ECO_DIR)/6_final.odb
gds-slice-eco: $(SLICE_ECO_DIR)/6_final.gds
views-slice-eco: $(SLICE_ECO_LEF) $(foreach corner,$(SLICE_CORNERS),$(SLICE_ECO_VIEWS)/fsr_slice_$(corner).lib) \
  $(SLICE_ECO_VIEWS)/fsr_slice.v $(SLICE_ECO_VIEWS)/fsr_slice.gds

# Pins to move, found by simulating the routed netlist against the patched RTL's synthesis
$(SLICE_ECO_PATCH): $(SLICE_FLOW_DIR)/5_final.v $(ECO_SLICE_NETLIST) $(call content_stamp,slice_eco_patch,flow/slice/eco_patch.py)
	mkdir -p $(@D)
	python3 flow/slice/eco_patch.py $(SLICE_FLOW_DIR)/5_final.v $(ECO_SLICE_NETLIST) $@ $(SLICE_ECO_DIR)/patch_report.txt \
	  $(SLICE_ECO_LIBS)

# The patch on the routed database, the touched nets routed again, extraction and timing
$(SLICE_ECO_DIR)/6_final.odb: $(SLICE_FLOW_DIR)/5_final.odb $(SLICE_FLOW_DIR)/5_final.spef $(SLICE_ECO_PATCH) \
    $(call content_stamp,slice_function_eco,$(SLICE_BACK_COMMON) flow/slice/function_eco.tcl)
	$(SLICE_ECO_ENV) $(PNR) -threads $(THREADS) -log $(SLICE_ECO_DIR)/6_eco.log -exit flow/slice/function_eco.tcl

$(SLICE_ECO_DIR)/6_final.def $(SLICE_ECO_DIR)/6_final.v $(SLICE_ECO_DIR)/6_final.spef: $(SLICE_ECO_DIR)/6_final.odb ;

$(SLICE_ECO_DIR)/6_final.gds: $(SLICE_ECO_DIR)/6_final.def flow/slice/gds.py
	klayout -zz -r flow/slice/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=fsr_slice \
	  -rd lyt=$(SLICE_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(SLICE_GDS_LEFS)" \
	  -rd cell_gds="$(SLICE_CELL_GDS)" -rd allow_empty="fake*"

# Abstract and timing views of the ECO layout, each corner in a session of its own
# The scripts of release 1.1 read 5_final.odb of their folder, so the ECO database is linked there.
SLICE_ECO_SOURCE := $(SLICE_ECO_DIR)/view_source
$(SLICE_ECO_SOURCE)/5_final.odb: $(SLICE_ECO_DIR)/6_final.odb
	mkdir -p $(@D)
	ln -sfn ../6_final.odb $@

$(SLICE_ECO_LEF): $(SLICE_ECO_SOURCE)/5_final.odb $(call content_stamp,slice_abstract,$(SLICE_BACK_COMMON) flow/slice/abstract.tcl)
	SLICE_OUT=$(SLICE_ECO_SOURCE) SLICE_LEF=$@ $(PNR) -log $(SLICE_ECO_DIR)/abstract.log -exit flow/slice/abstract.tcl

$(SLICE_ECO_VIEWS)/fsr_slice_%.lib: $(SLICE_ECO_SOURCE)/5_final.odb \
    $(call content_stamp,slice_views,$(SLICE_BACK_COMMON) flow/slice/views.tcl)
	mkdir -p $(@D)
	$(SLICE_FLOW_ENV) SLICE_OUT=$(SLICE_ECO_SOURCE) SLICE_VIEWS=$(@D) VIEW_CORNER=$* $(PNR) -threads 2 \
	  -log $(@D)/views_$*.log -exit flow/slice/views.tcl

$(SLICE_ECO_VIEWS)/fsr_slice.v: $(SLICE_ECO_DIR)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(SLICE_ECO_VIEWS)/fsr_slice.gds: $(SLICE_ECO_DIR)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Whole sign-off of the ECO slice
SLICE_ECO_SIGNOFF_OUT := $(BUILD)/signoff/fsr_slice_eco
.PHONY: signoff-slice-eco
signoff-slice-eco: $(SLICE_ECO_DIR)/6_final.def $(SLICE_ECO_DIR)/6_final.gds $(SLICE_FLOW_DIR)/5_final.def $(ECO_SLICE_NETLIST)
	signoff run signoff/fsr_slice_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SLICE_ECO_SIGNOFF_OUT)
