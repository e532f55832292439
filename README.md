# Tomtit-FSR

Tomtit-FSR is the priority-sampling flow reporter of a SmartNIC with two
400 Gb/s MACs, in ASAP7 at 1.0 GHz. It takes one packet descriptor per cycle
from each MAC, computes a seeded 64-bit fingerprint of the flow, steers it to
one of eight hardened slices, and each slice keeps the 511 lowest-ranked
flows with their packet and byte counts in a two-way flow table and a
nine-level max-heap. At the end of an interval the slices are drained to host
memory over a 256-bit AXI4-Stream.

The whole `signoff run` of the slice and of the top each end in SIGNOFF
PASS (`runs/slice_signoff_5.rst`, `runs/top_signoff_4.rst`), and the flat
timing of the whole design passes in every mode and corner. The design is
not signed off as a whole yet, because the project's own clock-tree check
stays open: the top's tree and the whole tree from `clk` through the slices
exceed the insertion and skew bounds that were derived for a slice's own
tree (see below). The RTL is frozen at commit
`3e675fd` (see the specification's RTL freeze section).

![Routed slice](doc/images/fsr_slice_routed.png)

The routed slice (212 x 144 um): four table banks along the bottom edge, the
heap banks in the middle column, pins on the top edge facing the spine.

![Routed top](doc/images/fsr_top_routed.png)

The routed top (943 x 301 um), supply nets hidden: two rows of four slices
around the horizontal spine. The 12 um spine cannot hold all of the top's
horizontal wires, so they also run over the slices on the free M6 tracks and
on M7, up to about 40 um on either side.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`):
the slice's whole sign-off run on the layout built at commit `44dcab5`, and
the top's whole sign-off run on the layout built at commit `2a71e79`, both on
the frozen RTL; the project's checks ran on those two runs' results with the
scripts of commit `6d58572`. The README itself is at a later commit, which
changed only documents and a comment in the top's global route script.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice: whole sign-off | SIGNOFF PASS | PASS, 28 checks | slice sign-off (`runs/slice_signoff_5.rst`) |
| Top: whole sign-off | SIGNOFF PASS | PASS, 29 checks | top sign-off (`runs/top_signoff_4.rst`) |
| Slice setup and hold, every mode and corner | >= 0 | +48.2 ps setup (SS), +5.8 ps hold (FF) | slice sign-off |
| Top setup and hold, every mode and corner | >= 0 | +23.1 ps setup (SS), +10.7 ps hold (FF) | top sign-off |
| Top port skew (clk) | <= 50 ps | 46.7 ps (SS), 28.5 ps (FF) | top sign-off |
| Clock slew at registers (TT) | <= 60 ps | slice within, top 42.8 ps | both sign-offs |
| Slice static IR at 1.0x peak | <= 0.4% | 0.375% | slice sign-off |
| Top static IR at 1.0x peak | <= 2.0% | 1.558% VSS, 1.536% VDD | top sign-off |
| IR, top plus slice at 1.25x peak | <= 3.0% | 2.389% worst (u_slice7 VDD), all 16 instance rails pass | `make check-ir` |
| DRC and LVS | no error | deck 0 and LVS pass at both levels | both sign-offs |
| Flat timing, top with routed slices | >= 0 | +23.2 ps setup (SS), +5.8 ps hold (FF), every mode | `make flat-timing` |
| Slice clk tree, insertion and skew at SS | 300 ps and 100 ps | 269.9 ps and 92.3 ps | `make check-clock` |
| Top and whole clk tree, insertion and skew at SS | the slice's bounds | top registers 732.1 ps and 130.4 ps routed, whole 728.7 ps and 215.9 ps (open, see below) | `make check-clock`, `make flat-clock` |
| desc_per_kcycle (full churn) | >= 2000 | 2000 | bench `+test=workload` |
| slice_same_flow_per_kcycle | >= 1000 | 1000 | bench `+test=slice_rate` |
| slice_spread_per_kcycle | >= 500 | 511.7 | bench `+test=slice_rate` |
| slice_admit_per_kcycle | >= 500 | 500 | bench `+test=slice_rate` |
| Slice cells | 52,000 planned (26,000 estimate) | 46,769 synthesized, 57,735 routed | `make synth-slice`, slice sign-off |
| Top own cells | 32,000 planned (16,000 estimate) | 28,130 synthesized (28,372 at the freeze, before the constraint change of `c080081`), 44,178 routed | top sign-off |
| SLVT share | <= 25% per level | 0% at both levels | `make check-slvt` |
| Slice outline and utilization | 3:2, 50% at start | 212.112 x 144.224 um, 57.2% routed | slice sign-off |
| M6 reservation over the slice | every third track free | free in the routed slice | `make check-slice-routed` |
| Top floorplan | channels <= 12 um | 943.056 x 301.320 um, channels 11.664 um, spine 12.0 um | `make check-top-floorplan` |
| Mutants caught | 26/30, 14/20 | slice 29/30 and 19/20, top 28/30 and 18/20 | both sign-offs |
| Coverage | 90% lines and branches | slice 100% / 99.4%, top 100% / 99.7% | both sign-offs |
| Scan shift, routed netlists | every chain | 16 slice chains of up to 805 flops, 32 top chains of up to 3,596; all pass | `make test-netlist-final` |

SRAM timing and power rest on the macros' typical-only views and are
estimates. Power on the full-churn run is 56.95 mW a slice and 477.4 mW for
the die, most of it macros.

## Closed and open

Closed: the specification and interface (`doc/`), the reference model and the
self-checking testbench (9 runs, about 20 s), RTL of both levels at full size
and frozen, constraints by mode, synthesis, both floorplans and power grids,
scan, clock trees, routing, a timing ECO on the routed top, GDS and hand-off
views, a whole sign-off run of each level with SIGNOFF PASS, and the
project's own checks: scan shift through every chain of the routed netlists,
four-state reset checks, placed-netlist equivalence, floorplan and flow
checks, the IR sum across the hierarchy, and flat timing, which passes in
every mode and corner.

The top's clock tree was reworked after its first sign-off: its nets now
have no non-default rule, and the nets between tree cells are held to M6
and M7 and close to their span before global routing. The top's registers
spread over 130.4 ps routed, against 236.6 ps, and the whole tree's
insertion fell from 901.7 ps to 728.7 ps (`runs/top_clock_1.rst`).

Open, as listed in `signoff/pending`:

- the clock trees beyond a slice: from `clk` through the slices the whole
  tree has 728.7 ps of insertion and 215.9 ps of skew at SS (`make
  flat-clock`), and the top's own registers are clocked from 601.7 to
  732.1 ps on the routed top (`make check-clock`). The project's bounds of
  300 ps and 100 ps were derived for a slice's own tree, which passes them
  (269.9 ps and 92.3 ps). The top's registers are balanced against the
  latest register of each slice, so their insertion cannot come within
  300 ps, and no bound has been derived for the top's or the whole tree. The
  skew between the top's registers and the slices' is timed by sign-off and
  by the flat run, which pass. An earlier figure for the top's tree (353.7 ps
  and 262.6 ps) came from a fault in the check, which took half a period off
  every arrival over 500 ps; it is corrected.

Known limits of the figures: the SRAMs have only typical views (derated by
10%) and no layout; sign-off's DRC checks a fifth of the die's 10 um windows
at each level (the top's earlier run found a slice fault that the slice's own
sample had missed, since fixed; a second draw of windows on both final
layouts also passed, `runs/top_signoff_3.rst` and `runs/top_signoff_4.rst`); ASAP7 has no antenna rules. The top's port skew at SS passes at 46.7 ps against its limit of 50 ps, up
from 31.7 ps before the tree change, because the ingress registers at the
left end are clocked earlier than the mean (`runs/top_signoff_4.rst`).

## Using the repository

The test command is `make ci` (run by `.ci/run`): unit benches, the function
checks with mutants and coverage at both levels, the slice flow through
placement with its flow and floorplan checks, equivalence of the placed slice
netlist with the RTL, scan shift and four-state reset checks, early sign-off
runs of both levels, and the negative cases of the project's own checks.
`make ci` runs every step even after one has failed, prints each step's
result and time, and ends with the count of passed and failed steps.
`.ci/run` first installs the packages that CI needs, and sets the thread
count from `CI_THREADS` (8 by default).

`make signoff-slice` and `make signoff-top` build each level to GDS and run
its whole sign-off; `make check-ir`, `make flat-timing`, `make flat-clock`,
`make check-clock` and `make test-netlist-final` run the project's checks on
those results.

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
