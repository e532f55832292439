# Tomtit-FSR

Tomtit-FSR is the priority-sampling flow reporter of a SmartNIC with two
400 Gb/s MACs, in ASAP7 at 1.0 GHz. It takes one packet descriptor per cycle
from each MAC, computes a seeded 64-bit fingerprint of the flow, steers it to
one of eight hardened slices, and each slice keeps the 511 lowest-ranked
flows with their packet and byte counts in a two-way flow table and a
nine-level max-heap. At the end of an interval the slices are drained to host
memory over a 256-bit AXI4-Stream.

The design is **not signed off**. The slice is: its whole sign-off run gives
SIGNOFF PASS. The top is routed to GDS and has had a whole sign-off run, which
fails on timing, slew, clock skew, DRC in its power grid and its static drop on VDD (see below). Its gate-level simulation, LVS, crossings and mutants pass. The RTL
is frozen at commit `3e675fd` (see the specification's RTL freeze section).

![Routed slice](doc/images/fsr_slice_routed.png)

The routed slice (212 x 144 um): four table banks along the bottom edge, the
heap banks in the middle column, pins on the top edge facing the spine.

![Routed top](doc/images/fsr_top_routed.png)

The routed top (943 x 301 um), supply nets hidden: two rows of four slices
around the horizontal spine. The top's own wiring spreads far over the slices
on M6 and M7, because the 12 um spine cannot hold its horizontal traffic.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
made at commit `96a4bad`: the slice's whole sign-off run and the top's
(`runs/top_signoff_2.rst`), both on the frozen RTL. The top's run predates the
constraint change of commit `c080081`; its setup and hold rows come from the
top rebuilt on that change, timed by sign-off alone. The README itself is at
a later commit, which changed only documents.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice: whole sign-off | SIGNOFF PASS | PASS, 29 checks | slice sign-off (`runs/slice_signoff_4.rst`) |
| Slice setup and hold, every mode and corner | >= 0 | +48.2 ps setup (SS), +5.8 ps hold (FF) | slice sign-off |
| Slice static IR at 1.0x peak | <= 0.4% | 0.375% | slice sign-off |
| Slice DRC and LVS | no error | deck 0, LVS pass | slice sign-off |
| Top setup at SS | >= 0 | -128.9 ps, 36 endpoints (whole run on the layout before `c080081`: -265.1 ps on functional paths) | `--only slack` on the layout rebuilt at `c080081` (`runs/top_signoff_2.rst`) |
| Top hold at FF | >= 0 | -61.2 ps, 1,382 endpoints (whole run before: -164.0 ps) | same |
| Top DRC and LVS | no error | LVS pass; DRC 2,396 markers in 3 rules on a fifth of the die (grid via stacks on the spine, landing pair ends) | top sign-off |
| Top static IR at 1.0x peak | <= 2.0% | 2.09% VDD (fail), 1.96% VSS | top sign-off |
| IR, top plus slice at 1.25x peak | <= 3.0% | 3.081% worst (u_slice1 VDD), 14 of 16 instance rails pass | `make check-ir` |
| Flat timing, top with routed slices | >= 0 | -405.1 ps setup (SS), -164.0 ps hold (FF); nothing fails inside a slice | `make flat-timing` |
| desc_per_kcycle (full churn) | >= 2000 | 2000 | bench `+test=workload` |
| slice_same_flow_per_kcycle | >= 1000 | 1000 | bench `+test=slice_rate` |
| slice_spread_per_kcycle | >= 500 | 511.7 | bench `+test=slice_rate` |
| slice_admit_per_kcycle | >= 500 | 500 | bench `+test=slice_rate` |
| Slice cells | 52,000 planned (26,000 estimate) | 46,769 synthesized, 57,735 routed | `make synth-slice`, slice sign-off |
| Top own cells | 32,000 planned (16,000 estimate) | 28,380 synthesized, 55,469 routed | `make synth-top`, top flow |
| SLVT share | <= 25% per level | 0% at both levels | `make check-slvt` |
| Slice outline and utilization | 3:2, 50% at start | 212.112 x 144.224 um, 57.2% routed | slice sign-off |
| M6 reservation over the slice | every third track free | free in the routed slice | `make check-slice-routed` |
| Top floorplan | channels <= 12 um | 943.056 x 301.320 um, channels 11.664 um, spine 12.0 um | `make check-top-floorplan` |
| Mutants caught | 26/30, 14/20 | slice 29/30 and 19/20, top 28/30 and 18/20 | `signoff run --only mutants` |
| Coverage | 90% lines and branches | slice 100% / 99.4%, top 100% / 99.7% | `signoff run --only coverage` |
| Scan shift, routed netlists | every chain | 16 slice chains of 804 or 805 flops, 32 top chains of 3,595 or 3,596; all pass | `make test-netlist-final` |

SRAM timing and power rest on the macros' typical-only views and are
estimates. Slice power on the full-churn run is 56.95 mW, most of it macros.

## Closed and open

Closed: the specification and interface (`doc/`), the reference model and the
self-checking testbench (9 runs, about 20 s), RTL of both levels at full size
and frozen, constraints by mode, synthesis, both floorplans, the slice from
netlist to GDS and hand-off views with SIGNOFF PASS, the top from netlist to
routed GDS with scan, clock tree and a whole sign-off run, and the project's
own checks (scan shift through every chain of the routed netlists,
four-state reset checks, placed-netlist equivalence, floorplan and flow
checks, IR sum, flat timing).

Open, as listed in `signoff/pending`:

- top timing: setup -128.9 ps at SS and hold -61.2 ps at FF on the layout
  that the committed files build (-265.1 ps and -164.0 ps in the whole run on
  the layout before), with slew misses and port skew and clock slew over
  their limits.
  The top's wiring does not fit in the 12 um spine and detours over the
  slices, and the routed clock spreads by about 270 ps (`runs/top_signoff_2.rst`).
  The next step is the top's floorplan and clock distribution, not repair;
- the top's static drop on VDD, 2.09% against its 2.0% share, and with it
  the IR sum across the hierarchy, 3.081% against 3.0% at two of sixteen
  instance rails;
- flat timing, which fails where the top does and nowhere inside a slice,
  and the clock figures of the whole tree, whose insertion bound has yet to
  be derived for the whole tree;
- DRC of the top's power grid: M6 pads of the via stacks from M5 to M8 are
  wider than M6 allows, and V7 enclosure fails at the ends of the landing
  pairs;
- the top's run record, written once it passes.

The whole top run stopped `rtl` and `equiv` on a configuration error (a
slice pin listed as an inserted port); after the fix, `signoff run --only
equiv,rtl` on the same layout passed both. The last whole top run also
predates one constraint change (the slices' scan_in pins without setup
outside the shift mode). The top rebuilt on it has been through
`--only slack,electrical,clocks`, not through a whole run; every other top
figure here is that of the whole run.

## Using the repository

The test command is `make ci` (run by `.ci/run`): unit benches, the function
checks with mutants and coverage at both levels, the slice flow through
placement with its flow and floorplan checks, equivalence of the placed slice
netlist with the RTL, scan shift and four-state reset checks, early sign-off
runs of both levels, and the negative cases of the project's own checks.

`make signoff-slice` and `make signoff-top` build each level to GDS and run
its whole sign-off; `make check-ir`, `make flat-timing` and
`make test-netlist-final` run the project's checks on those results.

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
| `runs/` | run table and records, and the recorded sign-off figures |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `tools/` | tool commands, synthesis script and hooks |
