# Hold cells and repair buffers by class on the routed layouts

CLASSIFY_DIR := $(BUILD)/classify
CLASSIFY_SLICE_DEF ?= $(ROUTED_SLICE).def
CLASSIFY_SLICE_SPEF ?= $(ROUTED_SLICE).spef
CLASSIFY_TOP_DEF ?= $(ROUTED_TOP).def
CLASSIFY_TOP_SPEF ?= $(ROUTED_TOP).spef

.PHONY: classify-repairs classify-slice classify-top
classify-repairs: classify-slice classify-top

classify-slice:
	@mkdir -p $(CLASSIFY_DIR)
	@echo "classify-slice: log in $(CLASSIFY_DIR)/fsr_slice.log"
	@CLASSIFY_LEVEL=fsr_slice CLASSIFY_DEF=$(CLASSIFY_SLICE_DEF) CLASSIFY_SPEF=$(CLASSIFY_SLICE_SPEF) \
	  CLASSIFY_SDC=$(SLICE_FLOW_SDC) $(PNR) -threads $(THREADS) -no_splash -exit scripts/classify_repairs.tcl \
	  > $(CLASSIFY_DIR)/fsr_slice.log 2>&1; status=$$?; grep -E '^(classify|Error)' $(CLASSIFY_DIR)/fsr_slice.log; exit $$status

classify-top:
	@mkdir -p $(CLASSIFY_DIR)
	@echo "classify-top: log in $(CLASSIFY_DIR)/fsr_top.log"
	@$(TOP_BACK_ENV) SLICE_VIEWS=$(ROUTED_SLICE_VIEWS) ADDITIONAL_LEFS="$(ROUTED_SLICE_LEF)" CLASSIFY_LEVEL=fsr_top CLASSIFY_DEF=$(CLASSIFY_TOP_DEF) CLASSIFY_SPEF=$(CLASSIFY_TOP_SPEF) \
	  $(PNR) -threads $(THREADS) -no_splash -exit scripts/classify_repairs.tcl \
	  > $(CLASSIFY_DIR)/fsr_top.log 2>&1; status=$$?; grep -E '^(classify|Error)' $(CLASSIFY_DIR)/fsr_top.log; exit $$status
