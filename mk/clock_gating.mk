# Share of flops behind a clock gate

CLOCK_GATING_NETLIST ?= $(SYNTH_DIR)/fsr_slice/fsr_slice.v

.PHONY: clock-gating-share clock-gating-share-negative

# Count the gated flops of a netlist, the synthesized slice unless CLOCK_GATING_NETLIST names another
clock-gating-share:
	python3 scripts/clock_gating_share.py $(CLOCK_GATING_NETLIST)

# The small case must pass with 3 of 4 flops gated; a netlist without flops and one it cannot read must fail
clock-gating-share-negative:
	@echo "clock-gating-share-negative: gated case, which must pass with 3 of 4 flops gated"
	@python3 scripts/clock_gating_share.py tests/cases/clock_gating_gated.v | tee $(BUILD)/clock_gating_gated.log
	@grep -Eq '^gated_flops +3$$' $(BUILD)/clock_gating_gated.log \
	  || { echo "clock-gating-share-negative: FAIL, the gated case did not count 3 gated flops"; exit 1; }
	@for case in no_flops unparsed; do \
	  echo "clock-gating-share-negative: $$case case, which must fail"; \
	  if python3 scripts/clock_gating_share.py tests/cases/clock_gating_$$case.v; then \
	    echo "clock-gating-share-negative: FAIL, the $$case case passed"; exit 1; \
	  fi; \
	done
	@echo "clock-gating-share-negative: PASS, the count read the gated case and refused the bad ones"

# Count the gated flops of both routed netlists
.PHONY: clock-gating-routed
clock-gating-routed:
	python3 scripts/clock_gating_share.py $(ROUTED_SLICE).v
	python3 scripts/clock_gating_share.py $(ROUTED_TOP).v
