# Top functional ECO on the routed layout

# The slice's views are those of its own metal-only ECO (TOP_ECO_SLICE_* in mk/00_routed.mk), and
# the new logic comes from the synthesis of the patched copy
TOP_ECO_THREADS ?= 5
TOP_ECO_PATCH := $(TOP_RESULTS)/7_patch.tcl
TOP_ECO_SLICE_LIBS := $(foreach corner,ss ff,$(TOP_ECO_SLICE_VIEWS)/fsr_slice_$(corner).lib)

top_eco_run = @echo "top $(1): log in $(TOP_LOGS)/$(1).log" && \
  mkdir -p $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS) && \
  $(TOP_BACK_ENV) SLICE_VIEWS=$(TOP_ECO_SLICE_VIEWS) ADDITIONAL_LEFS="$(TOP_ECO_SLICE_LEF)" ECO_PATCH=$(TOP_ECO_PATCH) \
  $(PNR) -threads $(TOP_ECO_THREADS) -no_splash -log $(TOP_LOGS)/$(1).log -exit flow/top/$(1).tcl

.PHONY: eco-top eco-patch-top
eco-top: $(TOP_RESULTS)/7_final.odb $(TOP_RESULTS)/7_final.gds
eco-patch-top: $(TOP_ECO_PATCH)

# Registers whose next state differs between the routed netlist and the new synthesis, with the new
# logic before them. The slices' scan inputs differ on purpose, since scan is stitched in layout.
# Registers that read the revision ties are copied too, so that the next revision is a change of metal.
$(TOP_ECO_PATCH): $(TOP_RESULTS)/6_final.v $(ECO_TOP_NETLIST) $(TOP_ECO_SLICE_LEF) \
    $(call content_stamp,top_eco_patch,scripts/eco_patch.py)
	@mkdir -p $(TOP_REPORTS)
	python3 scripts/eco_patch.py --base $(TOP_RESULTS)/6_final.v --new $(ECO_TOP_NETLIST) \
	  --liberty $(TOP_LIB_FILES) --lef $(TOP_ECO_SLICE_LEF) --prefix eco1_ \
	  --keep-names 'u_revision\..*' --reading 'u_revision\..*' \
	  --ignore 'pin u_slice[0-9]+ scan_in\[[0-9]+\]' --tcl $@ --report $(TOP_REPORTS)/eco_patch.tsv

# Patch, spare groups, legalization of the new cells alone, routing of the changed nets, extraction
$(TOP_RESULTS)/7_final.odb: $(TOP_RESULTS)/6_final.odb $(TOP_ECO_PATCH) $(TOP_ECO_SLICE_LIBS) \
    $(call content_stamp,top_function_eco,flow/top/function_eco.tcl flow/top/spares.tcl flow/top/settings_eco.tcl \
      flow/top/stage_report.tcl $(TOP_BACK_COMMON))
	$(call top_eco_run,function_eco)

$(TOP_RESULTS)/7_final.def $(TOP_RESULTS)/7_final.v $(TOP_RESULTS)/7_final.spef: $(TOP_RESULTS)/7_final.odb ;

# GDS with the slice layout merged into each copy, as for the routed top
TOP_ECO_GDS_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_SC_LEF) $(abspath $(TOP_ECO_SLICE_LEF))
$(TOP_RESULTS)/7_final.gds: $(TOP_RESULTS)/7_final.def $(TOP_ECO_SLICE_GDS) flow/top/gds.py
	@echo "top eco gds: log in $(TOP_LOGS)/gds_eco.log"
	klayout -zz -r flow/top/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=fsr_top \
	  -rd lyt=$(ASAP7_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_ECO_GDS_LEFS)" -rd cell_gds="$(TOP_CELL_GDS)" \
	  -rd block_gds="$(TOP_ECO_SLICE_GDS)" -rd allow_empty="fake*" > $(TOP_LOGS)/gds_eco.log 2>&1

# Whole sign-off of the release 1.2 top, with the views of the slice's ECO and its own whole run
TOP_ECO_SIGNOFF_CONFIG := $(BUILD)/signoff/fsr_top_eco_full.toml
.PHONY: signoff-top-eco
signoff-top-eco: $(TOP_RESULTS)/7_final.def $(TOP_RESULTS)/7_final.gds $(TOP_RESULTS)/6_final.def $(ECO_TOP_NETLIST) \
    $(TOP_ECO_SLICE_LEF) $(TOP_ECO_SLICE_GDS) $(foreach corner,ss tt ff,$(TOP_ECO_SLICE_VIEWS)/fsr_slice_$(corner).lib)
	mkdir -p $(dir $(TOP_ECO_SIGNOFF_CONFIG))
	printf 'include = ["signoff/fsr_top.limits.toml", "signoff/fsr_top_eco_common.toml", "signoff/fsr_top_eco_slice.toml"]\nname = "fsr_top"\n' \
	  > $(TOP_ECO_SIGNOFF_CONFIG)
	signoff run $(TOP_ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(TOP_ECO_SIGNOFF)
