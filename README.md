# Tomtit-FSR

Tomtit-FSR is the priority-sampling flow reporter of a SmartNIC with two
400 Gb/s MACs, in ASAP7 at 1.0 GHz. It takes one packet descriptor per cycle
from each MAC, computes a seeded 64-bit fingerprint of the flow, steers it to
one of eight hardened slices, and each slice keeps the 511 lowest-ranked
flows with their packet and byte counts in a two-way flow table and a
nine-level max-heap. At the end of an interval the slices are drained to host
memory over a 256-bit AXI4-Stream. The design is **not signed off**: the
slice passes every sign-off check but static IR drop and the run record, and
the top is placed with a clock tree but not yet routed.

![Routed slice](doc/images/fsr_slice_routed.png)

The routed slice (212 x 144 um): four table banks on the bottom edge, the heap
banks in the middle column, pins on the top edge facing the spine.

## Targets and results

Figures come from commit `4ac0a79` and the builds named in the last column.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, setup at SS | 1.0 GHz, WNS >= 0 | +46.6 ps | slice sign-off (runs/slice_signoff_3.rst) |
| Hold at SS and FF, slice | >= 0 | +8.5 ps (FF) | slice sign-off |
| Core clock, top | 1.0 GHz | placed +129.4 ps (ideal clocks); clock tree +58.9 ps; global route -410 ps | runs/top_place_rounds.rst, top back end |
| desc_per_kcycle (full churn) | >= 2000 | 2000 | bench `+test=workload` |
| slice_same_flow_per_kcycle | >= 1000 | 1000 | bench `+test=slice_rate` |
| slice_spread_per_kcycle | >= 500 | 507 to 512 | bench `+test=slice_rate` |
| slice_admit_per_kcycle | >= 500 | 500 | bench `+test=slice_rate` |
| Slice cells | 52,000 planned (26,000 estimate) | 46,769 synthesized, 57,439 routed | `make synth-slice`, slice route |
| Top own cells | 32,000 planned (16,000 estimate) | 28,397 synthesized | `make synth-top` |
| SLVT share | <= 25% per level | 0% at both levels | `make check-slvt` |
| Slice outline and utilization | 3:2, 50% at start | 212.112 x 144.224 um, 49.9% at start, 57% routed | `make floorplan-slice`, `make check-slice-routed` |
| M6 reservation | every third track free | 752 of 752 reserved tracks free | `make check-slice-routed` |
| Top floorplan | channels <= 12 um | 943.056 x 301.320 um die, channels 11.664 um, spine 12.0 um, end blocks 29.808 um | `make check-top-floorplan` |
| Static IR, slice share | <= 0.4% | 2.16% VDD, 2.14% VSS (open) | slice sign-off |
| Static IR, top share | <= 2.0% | 1.53 to 1.65% (estimate, ideal slice currents) | `make ir-top` |
| Static IR, top plus slice at 1.25x | <= 3.0% | 4.74% worst (open) | `make check-ir` |
| Slice DRC and LVS | no error | DRC deck 0, LVS pass | slice sign-off |
| Mutants caught | 26/30, 14/20 | slice 29/30 and 19/20, top 28/30 and 18/20 | `signoff run --only mutants` |
| Coverage | 90% lines and branches | slice 100% / 99.4%, top 100% / 99.7% | `signoff run --only coverage` |

SRAM timing and power rest on the macros' typical-only views and are
estimates. Slice power on the full-churn run is 56.9 mW, 43.4 mW of it macros.

## Closed and open

Closed: the specification and interface (`doc/`), the reference model and the
self-checking testbench (9 runs, about 20 s), RTL of both levels at full size,
constraints by mode, synthesis, both floorplans, the slice through routing,
GDS and hand-off views, and the top through placement and its clock tree.

Open, as listed in `signoff/pending`:

- the slice's static IR drop, five times its share, at the small heap banks;
- the top's detailed route, GDS and whole sign-off run, and flat timing;
- the IR sum across the hierarchy, which follows from the slice's drop;
- the run record (`runs/signoff.csv`), written once a level passes.

## Using the repository

The test command is `make ci` (run by `.ci/run`): unit benches, the function
checks with mutants at both levels, the slice flow through placement with its
flow and floorplan checks, equivalence of the placed slice netlist with the
RTL, scan shift and four-state reset checks, early sign-off runs of both
levels, and the negative cases of the project's own checks.

The machine's `signoff` command is the project's sign-off and must be
installed, as must the synthesis, place-and-route, simulation and equivalence
tools named in `tools/` (see `tools/README.rst`), Verilator, OpenROAD and
KLayout. `build/` holds every result and is rebuilt by make.

| Path | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, floorplans, constraints, integration notes, design review, verification, checks |
| `rtl/` | RTL of the top, the slice and shared units; `rtl/macros/` SRAM models |
| `tb/`, `model/` | testbench and reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and view scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and hooks |
