# Tomtit-FSR build

include tools/tools.mk

BUILD := build

# Remove a target whose recipe failed, so a half-written database is never reused
.DELETE_ON_ERROR:

.PHONY: all help
all: help

help:
	@echo "make test                   unit benches of the heap, the rank unit and the top"
	@echo "make ci                     the test command: unit benches, function checks, slice placement, equivalence, early sign-off"
	@echo "make signoff                every level from synthesis to GDS, both whole sign-off runs and the project's checks"
	@echo "make signoff RELEASE=1      the same with --release passed to both sign-off runs"
	@echo
	@echo "make bench TEST=NAME        one run of the top-level testbench (bench-all: every run, bench-sim: four-state)"
	@echo "make synth                  synthesis of both levels (synth-slice, synth-top)"
	@echo "make equiv-slice            equivalence of the synthesized slice with its RTL"
	@echo "make size-units             cells and flops of both levels by unit, from a synthesis that keeps modules"
	@echo "make formal-mutants         formal runs behind runs/mutants_2.rst (holding register, MBIST)"
	@echo
	@echo "make floorplan-slice        slice outline, macros, grid, M6 reservation, pins and scan flops"
	@echo "make place-slice            slice placement and scan stitch"
	@echo "make cts-slice              slice clock tree"
	@echo "make route-slice            slice global and detailed route, final database"
	@echo "make gds-slice              slice GDS"
	@echo "make views-slice            slice abstract, timing models, netlist and GDS for the top"
	@echo "make signoff-slice          slice whole sign-off run"
	@echo
	@echo "make floorplan-top          top die, slices around the spine, rows, taps and pins"
	@echo "make bumps                  bump assignment of the top (flow/top/bumps.csv) from the floorplan"
	@echo "make pdn-top                top power grid from the bumps"
	@echo "make place-top              top placement, repair and a picture"
	@echo "make scan-top               top scan chains through the slices"
	@echo "make trunk-top              top clock trunk and its branch buffers (TOP_CLOCK=builder skips it)"
	@echo "make cts-top                top clock tree"
	@echo "make route-top              top global and detailed route, timing ECO, final database"
	@echo "make gds-top                top GDS with the slice merged"
	@echo "make signoff-top            top whole sign-off run"
	@echo
	@echo "make views                  hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo
	@echo "make checks                 every check-* target below"
	@echo "make check-ir               IR drop of top plus slice at 1.25 times peak, at each slice instance"
	@echo "make check-clock            clock insertion and skew of each level"
	@echo "make check-slvt             SLVT share of the cells at each level"
	@echo "make power-classes          standard-cell power by class (flops, clock, hold, repair) from both sign-off runs"
	@echo "make check-slice-routed     M6 reservation, layers, pins and chains of the routed slice"
	@echo "make check-top-floorplan    channels, spine, orientations and pin sides of the placed top"
	@echo "make flat-timing            flat timing of the top with the routed slices, every mode and corner"
	@echo "make flat-clock             flat clock tree from clk through every slice"
	@echo "make test-netlist-final     scan shift and reset X check of the routed netlists"
	@echo
	@echo "make image-slice            picture of the placed slice"
	@echo "make image-slice-routed     picture of the routed slice for the documents"
	@echo "make image-top-routed       picture of the routed top for the documents"
	@echo "make ir-maps                IR drop maps of both levels for the documents"

# Stage fragments first, then the CI targets that use their variables
include $(sort $(filter-out mk/ci.mk,$(wildcard mk/*.mk)))
include mk/ci.mk
