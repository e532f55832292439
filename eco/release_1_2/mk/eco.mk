# Release 1.2 ECO: a copy of the tree with the patches of eco/ applied
#
# The tree holds release 1.1, so the flows above rebuild its databases. The copy gives the
# new synthesis and the function runs of release 1.2; the ECO stages patch the routed databases.

ifndef ECO_COPY

ECO_BUILD := $(BUILD)/eco
ECO_TREE := $(ECO_BUILD)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell git ls-files Makefile mk tools scripts rtl model tb sim tests designs constraints signoff 2>/dev/null)
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_TREE) ECO_COPY=1 BUILD=$(abspath $(ECO_BUILD)) THREADS=$(THREADS)
ECO_SLICE_NETLIST := $(ECO_BUILD)/synth/fsr_slice/fsr_slice.v
ECO_TOP_NETLIST := $(ECO_BUILD)/synth/fsr_top/fsr_top.v

.PHONY: eco-tree eco-synth eco-synth-slice eco-synth-top eco-units
eco-tree: $(ECO_TREE)/patched
eco-synth: eco-synth-slice eco-synth-top
eco-synth-slice: $(ECO_SLICE_NETLIST)
eco-synth-top: $(ECO_TOP_NETLIST)

# Copy the tree and apply each patch in order
# A patch that does not apply cleanly stops the build.
$(ECO_TREE)/patched: $(call content_stamp,eco_tree,$(ECO_PATCHES) $(ECO_SOURCES))
	@if [ -z "$(ECO_SOURCES)" ]; then echo "eco: no file list from git, so the tree cannot be copied"; exit 1; fi
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	printf '%s\0' $(ECO_SOURCES) | xargs -0 cp --parents -t $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_TREE) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_TREE) $(ECO_BUILD)/designs designs/fsr_slice.json designs/fsr_top.json
	touch $@

# Synthesis of the patched RTL, by the tree's own rules
# The copy's make decides whether to run, so these targets ask it every time.
.PHONY: eco-always
$(ECO_SLICE_NETLIST): $(ECO_TREE)/patched eco-always
	$(ECO_MAKE) synth-slice

$(ECO_TOP_NETLIST): $(ECO_TREE)/patched eco-always
	$(ECO_MAKE) synth-top

# Unit benches of the patched RTL
eco-units: $(ECO_TREE)/patched
	$(ECO_MAKE) test-heap-unit test-rank-unit test-slice-unit test-top-unit test-testlogic-unit

endif
