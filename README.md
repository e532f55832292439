# Tomtit-FSR

Tomtit-FSR is the priority-sampling flow reporter of a SmartNIC with two
400 Gb/s MACs, in ASAP7 at 1.0 GHz. It takes one packet descriptor per cycle
from each MAC, computes a seeded 64-bit fingerprint of the flow and steers it
to one of eight hardened slices. Each slice keeps up to 511 flows of lowest
rank among those that its table has room for, with their packet and byte
counts, in a two-way flow table and a nine-level max-heap. At the end of an
interval the slices are drained to host memory over a 256-bit AXI4-Stream.

Release 1.3 is signed off: one `make signoff RELEASE=1 THREADS=8
TOP_FLOW_THREADS=8 SIGNOFF_THREADS=12` from a fresh clone with an empty
build folder, at commit `964579c`, laid out both levels from the tree, ran
the whole sign-off of each with `--release` and then every project check
(`runs/signoff_all_6.rst`). Both runs ended in SIGNOFF PASS, and all 28
steps passed with `signoff/pending` empty. The release note is
`doc/release.rst`.

Release 1.3 mends three faults of function. A slice no longer hands its
macros to memory BIST while its drain walks the heap, and the interval
timer's end falls behind every pair waiting in the top, so it never splits a
pair and never moves a descriptor that waited to issue into the next
interval. The ID register and IDCODE read revision 3. The mends need new
gates at both levels, so both are laid out again from the tree, which holds
release 1.2's RTL with its ECO patches folded in and the mends on top. The
bench's `ordering` run holds a case of each fault, which fails on the RTL
before the mends (`runs/release_1_3_faults.rst`).

Release 1.2 stays signed off at commit `0fcb310` (`runs/signoff_all_5.rst`),
carried as ECOs on the routed layouts of release 1.1. Its ECO scripts,
patches and sign-off configurations are kept, outside the build and CI, in
`eco/release_1_2/`, and they run at commit `ac237c7`. Release 1.1 stays
signed off at commit `8505667` (`runs/signoff_all_4.rst`) and release 1.0
at commit `8eb9cc9` (`runs/signoff_all_2.rst`). Each commit holds the
command that rebuilt it, and none of them was rebuilt for release 1.3.

![Routed slice](doc/images/fsr_slice_routed.png)

The routed slice of release 1.3 (212 x 144 um): four table banks along the
bottom edge, the heap banks in the middle column, pins on the top edge
facing the spine.

![Routed top](doc/images/fsr_top_routed.png)

The routed top of release 1.3 (943 x 301 um), supply nets hidden: two rows
of four slices around the horizontal spine. The 12 um spine cannot hold all
of the top's horizontal wires, so they also run over the slices on the free
M6 tracks and on M7, up to about 40 um on either side. The clock enters at
the bottom centre and runs as a trunk up the central channel and along the
spine (`doc/clock_top.rst`).

## Release 1.3

Release 1.3's figures come from its release run (`runs/signoff_all_6.rst`,
commit `964579c`), release 1.2's from `runs/signoff_all_5.rst` (commit
`0fcb310`). The aims are the specification's and release 1.1's: setup at
least +40 ps at SS and hold at least +5 ps at FF at each level and in flat
timing, port skew at most 40 ps, the clock bounds of `doc/clock_top.rst`,
the IR sum at most 2.389%, the released throughput, and the recovery aims
of release 1.1 below.

| Figure | Release 1.2 | Release 1.3 | Aim |
|---|---|---|---|
| Slice: whole sign-off, `--release` | PASS, 30 checks (ECO) | PASS, 29 checks (`frozen` not applicable) | SIGNOFF PASS, met |
| Top: whole sign-off, `--release` | PASS, 31 checks (ECO) | PASS, 30 checks (`frozen` not applicable) | SIGNOFF PASS, met |
| Slice setup (SS) and hold (FF) | +43.6 ps, +10.8 ps | +42.8 ps, +10.5 ps | +40 ps and +5 ps, met |
| Top setup (SS) and hold (FF) | +55.8 ps, +9.7 ps | +45.0 ps, +10.9 ps | +40 ps and +5 ps, met |
| Flat timing, setup (SS) and hold (FF) | +52.5 ps, +9.6 ps (sign-off extraction) | +44.9 ps, +10.4 ps | +40 ps and +5 ps, met |
| Top port skew, SS / TT / FF | 13.0 / 24.1 / 28.7 ps | 22.9 / 29.7 / 33.1 ps | at most 40 ps, met |
| Top register skew (SS), routed and flat | 81.1 ps, 80.5 ps | 61.2 ps, 61.2 ps | at most 100 ps, met |
| Top's unshared clock path to a slice register (SS) | 847.2 ps | 861.6 ps; 834.6 ps flat | at most 970 ps, met |
| tck insertion and skew (SS) | 446.9 ps, 62.5 ps | 449.7 ps, 36.5 ps | 500 ps and 100 ps, met |
| IR sum, top and slice at 1.25 times peak | 2.148% | 2.153% (`u_slice7` VDD) | at most 2.389%, met |
| Slice power, die power (`power_mw`) | 49.81 mW, 418.2 mW | 49.97 mW, 419.3 mW | at most 54.5 mW and 458 mW, met |
| Slice synthesized cells, routed cells | 41,457, 48,556 | 41,084, 47,676 | at most 42,000 and 50,000, met |
| Slice flops | 12,526 | 12,526 | at most 11,800, missed |
| Slice hold cells | 2,078 | 1,593 | at most 2,600, met |
| Slice standard-cell power (`make power-classes`) | 6.40 mW | 6.56 mW | at most 11.0 mW, met |
| Top synthesized cells, own routed cells | 27,417, 43,089 | 27,460, 41,823 | routed at most 39,000, missed |
| Top hold cells | 4,714 | 4,157 | at most 3,000, missed |
| Throughput on the bench (desc, same flow, spread, admit a kilocycle) | 2000, 1000, 511.7, 500 | 2000, 1000, 511.7, 500 | not worse, met |
| Mutants caught, slice and top (all, control) | 29/30 and 20/20, 30/30 and 19/20 | 29/30 and 20/20, 30/30 and 19/20 | 85% and 70%, met |

Setup at the top is 10.8 ps below release 1.2's, and port skew 5 to 10 ps
higher, on a layout of its own. Both keep their aims, and register skew,
tck skew and hold cells improved.

## Release 1.1 recovery

Release 1.1's figures come from its release run (`runs/signoff_all_4.rst`,
commit `8505667`): its two whole sign-off runs and the project's checks that
`make signoff` runs after them (`make power-classes`, `make
clock-gating-routed`, `make classify-repairs`, `make check-clock`). Release
1.0's come from `runs/signoff_all_2.rst` (commit `8eb9cc9`). The hold cells
and repair buffers by class and the attempts on the missed aims are in
`runs/release_1_1_1.rst`, `runs/release_1_1_2.rst`, `runs/top_clock_3.rst`
and `runs/slice_flops_3.rst`. Release 1.3's figures against the same aims
are in the table above.

| Figure | Release 1.0 | Release 1.1 | Aim |
|---|---|---|---|
| Slice synthesized cells | 46,759 | 41,265 | at most 42,000, met |
| Slice flops | 13,233 | 12,526 | at most 11,800, missed |
| Slice flops behind a clock gate | 7,308 (55.2%) | 10,991 (87.7%) | |
| Slice cells routed | 57,735 | 48,556 | at most 50,000, met |
| Slice hold cells | 5,254 | 2,078 | at most 2,600, met |
| Slice standard-cell power (`make power-classes`) | 13.5 mW | 6.4 mW | at most 11.0 mW, met |
| Slice power (`power_mw`) | 56.95 mW | 49.81 mW | at most 54.5 mW, met |
| Slice setup (SS) and hold (FF) | +48.2 ps, +5.8 ps | +42.9 ps, +10.8 ps | at least +40 ps and +5 ps, met |
| Top synthesized cells | 28,130 | 27,397 | |
| Top flops behind a clock gate | 8,223 of 12,199 (67.4%) | 8,256 of 12,081 (68.3%) | |
| Top's own cells routed | 43,951 | 42,807 | at most 39,000, missed |
| Top hold cells | 5,952 | 4,714 | at most 3,000, missed |
| Top standard-cell power (`make power-classes`) | 22.8 mW | 19.7 mW | |
| Top setup (SS) and hold (FF) | +48.0 ps, +10.6 ps | +54.3 ps, +9.2 ps | at least +40 ps and +5 ps, met |
| Flat timing, setup (SS) and hold (FF) | +46.7 ps, +5.8 ps | +52.5 ps, +8.5 ps | at least +40 ps and +5 ps, met |
| Top port skew, SS / TT / FF | 25.8 / 32.1 / 33.1 ps | 13.8 / 23.6 / 28.3 ps | at most 40 ps, met |
| Top register skew (SS), routed and flat | 69.9 ps, 69.6 ps | 83.2 ps, 83.2 ps | at most 100 ps (`doc/clock_top.rst`), met |
| IR sum, top and slice at 1.25 times peak | 2.389% | 2.148% | at most 2.389%, met |
| Die power (`power_mw` of the top) | 478.4 mW | 418.2 mW | at most 458 mW, met |

What limits the missed aims (`runs/release_1_1_1.rst`,
`runs/release_1_1_2.rst`, `runs/slice_rtl_gating.rst`,
`runs/slice_flops_3.rst`, `runs/hold_cells_1.rst`):

- Slice flops, after three attempts: the first two kept the divisor in
  every divider stage three times over, since the step from the divisor
  register has 47 ps of slack, and the queue's depth, which follows from
  the top's credits. The third cut stores that the pipeline's timing makes
  redundant and reached 11,709 flops with the slice's own timing met
  (+47.3 ps), but with its views the top's setup fell to +23.6 ps by
  sign-off: the hold repair of the top's data inputs overshoots by up to
  47 ps at FF, and those delay cells cost about three times as much at SS.
  That change is not in the release.
- Top cells and hold cells: 1,976 hold cells serve the data inputs, whose
  minimum input delay of 0 at the mean clock arrival needs about 30 ps on
  every bit, and 3,851 repair buffers drive the spine's long wires. Gating
  the columns and dropping the pair buffer's class bits missed setup by
  145 ps and 183 ps; turning off the placer's timing-driven repair left the
  buffers in place.

## Targets and results

Each figure comes from a release run, `make signoff RELEASE=1` from a fresh
clone: `runs/signoff_all_4.rst` for release 1.1 (commit `8505667`) and
`runs/signoff_all_6.rst` for release 1.3 (commit `964579c`), their two whole
sign-off runs and the project checks that `make signoff` runs after them.
Release 1.0's are in `runs/signoff_all_2.rst`. This README is at a later
commit, which changed only documents, run records and the default run name
that `make ir-maps` prints on its maps.

| Target | Limit | Release 1.1 | Release 1.3 | From |
|---|---|---|---|---|
| Slice: whole sign-off, `--release` | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | slice sign-off |
| Top: whole sign-off, `--release` | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks | top sign-off |
| Slice setup and hold, every mode and corner | >= 0 | +42.9 ps (SS), +10.8 ps (FF) | +42.8 ps (SS), +10.5 ps (FF) | slice sign-off |
| Top setup and hold, every mode and corner | >= 0 | +54.3 ps (SS), +9.2 ps (FF) | +45.0 ps (SS), +10.9 ps (FF) | top sign-off |
| Flat timing, top with routed slices | >= 0 | +52.5 ps (SS), +8.5 ps (FF) | +44.9 ps (SS), +10.4 ps (FF) | `make flat-timing` |
| Top port skew of clk | <= 50 ps | 13.8 / 23.6 / 28.3 ps (SS / TT / FF) | 22.9 / 29.7 / 33.1 ps | top sign-off |
| Clock slew at registers (TT) | <= 60 ps | slice 31.5 ps, top 35.2 ps | slice 28.9 ps, top 33.7 ps | both sign-offs |
| Slice clk tree, insertion and skew (SS) | 300 ps, 100 ps | 268.8 ps, 42.3 ps | 270.2 ps, 27.5 ps | `make check-clock` |
| Top's clk tree: unshared clock path to a slice register (SS) | <= 970 ps | 847.2 ps; 818.6 ps flat | 861.6 ps; 834.6 ps flat | `make check-clock`, `make flat-clock` |
| Top's clk tree: register skew (SS) | <= 100 ps | 83.2 ps (536.2 to 619.4 ps); 83.2 ps flat | 61.2 ps (539.2 to 600.4 ps); 61.2 ps flat | `make check-clock`, `make flat-clock` |
| Top's clk tree: offset at the slice pins (SS) | +-50 ps | -4.5 to +15.9 ps; +16.7 to +36.1 ps flat | -17.0 to +9.8 ps; -11.4 to +14.1 ps flat | `make check-clock`, `make flat-clock` |
| Whole clk tree, top and slices (SS) | no bound | 522.3 to 619.4 ps (97.1 ps) | 534.3 to 600.4 ps (66.2 ps) | `make flat-clock` |
| tck insertion and skew (SS) | 500 ps, 100 ps | 446.9 ps, 62.4 ps | 449.7 ps, 36.5 ps | `make check-clock` |
| Slice static IR at 1.0x peak | <= 0.4% | 0.375% | 0.375% VDD, 0.349% VSS | slice sign-off |
| Top static IR at 1.0x peak | <= 2.0% | 1.367% VSS, 1.343% VDD | 1.371% VSS, 1.348% VDD | top sign-off |
| IR, top plus slice at 1.25x peak | <= 3.0% | 2.148% worst (u_slice7 VDD) | 2.153% worst (u_slice7 VDD); all 16 instance rails pass | `make check-ir` |
| DRC and LVS | no error | 0 at both levels, LVS pass | 0 at both levels, LVS pass | both sign-offs |
| desc_per_kcycle (full churn) | >= 2000 | 2000 | 2000 | bench `+test=workload` |
| slice_same_flow_per_kcycle | >= 1000 | 1000 | 1000 | bench `+test=slice_rate` |
| slice_spread_per_kcycle | >= 500 | 511.7 | 511.7 | bench `+test=slice_rate` |
| slice_admit_per_kcycle | >= 500 | 500 | 500 | bench `+test=slice_rate` |
| Outline goals | slice <= 30,600 um2, top <= 284,200 um2 | 30,591.6 um2, 284,161.6 um2 | the same | both sign-offs (`goals`) |
| Slice cells | 52,000 ceiling (26,000 estimate) | 41,265 synthesized, 48,556 routed | 41,084 synthesized, 47,676 routed | slice sign-off |
| Top's own cells | 32,000 ceiling (16,000 estimate) | 27,397 synthesized, 42,807 routed | 27,460 synthesized, 41,823 routed | top sign-off |
| Whole design, top and eight slices | about 224,000 cells and 80 SRAMs (estimate) | 357,517 synthesized, 431,255 routed | 356,132 synthesized, 423,231 routed; 80 SRAMs | specification, Size |
| SLVT share | <= 25% per level | 0% at both levels | 0% at both levels | `make check-slvt` |
| Slice outline and utilization | 3:2, 50% at start | 212.112 x 144.224 um, 53.5% routed | the same outline, 53.3% routed | slice sign-off |
| M6 reservation over the slice | every third track free | free in the routed slice | free in the routed slice | `make check-slice-routed` |
| Top floorplan | channels <= 12 um | 943.056 x 301.320 um, channels 11.664 um, spine 12.0 um | the same | `make check-top-floorplan` |
| Mutants caught | 85% all, 70% control | slice 29/30 and 19/20, top 30/30 and 19/20 | slice 29/30 and 20/20, top 30/30 and 19/20 | both sign-offs |
| Coverage | 90% lines and branches | slice 100% / 99.3%, top 100% / 99.6% | slice 100% / 99.3%, top 100% / 99.6% | both sign-offs |
| Scan shift, routed netlists | every chain | 16 slice chains of 760 flops, 32 top chains; all pass | 16 slice chains of 760 flops, 32 top chains of 3,415 or 3,416; all pass | `make test-netlist-final` |

Power on the full-churn run is 49.97 mW a slice and 419.3 mW for the die in
release 1.3 (49.81 mW and 418.2 mW in release 1.1), of which 399.7 mW is the
slices' macros. SRAM timing and power rest on the macros' typical-only views
and are estimates.

## Closed and open

Closed in release 1.0: the specification and interface (`doc/`), the reference model and the
self-checking testbench (9 runs, about 20 s), RTL of both levels at full size
and frozen, constraints by mode, synthesis, both floorplans and power grids,
the bump assignment, scan, the slice's clock tree and the top's clock trunk,
routing, a timing ECO on the routed top, GDS, the hand-off views, both whole
sign-off runs with SIGNOFF PASS under `--release`, and the project's checks:
scan shift through every chain of the routed netlists, four-state reset
checks, placed-netlist equivalence, floorplan and flow checks, the IR sum
across the hierarchy, flat timing in every mode and corner, and the clock
bounds of the slice's tree, the top's tree and the whole tree.

Closed in release 1.1: the recovery of cells and power at the released
outlines, pins, grid and bumps, with the testbench and model locked; both
whole sign-off runs with SIGNOFF PASS under `--release` from a fresh clone;
the port-skew finding (the project's check measures as sign-off does,
`runs/port_skew_1.rst`); the hold cells and repair buffers by class; the
share of flops behind clock gates at both levels; every clock bound of
`doc/clock_top.rst`, the top's register skew included (`runs/top_clock_3.rst`).
`signoff/pending` is empty.

Closed in release 1.2: the refused-for-space signature from `f[28:18]` in
the specification, model, testbench (with its directed case) and the
table's RTL; the revision field of the ID register and IDCODE from tie
cells; the ECO of both routed layouts, the slice's metal-only with
sign-off's `frozen` keeping its base layers and `equiv` proving it against
the new synthesis, the top's with 16 spare groups by a written plan; the
base rebuilt and held to release 1.1's figures; a bench check that memory
BIST wrote and read every macro of every slice; a test or a proof for each
release 1.1 survivor; both whole sign-off runs of the ECOs with
`--release`, and every project check after them (`runs/signoff_all_5.rst`).

Closed in release 1.3: the three faults of function, each mended in the
RTL with a directed bench case that fails before the mend
(`runs/release_1_3_faults.rst`); the BIST hand-over proved on the
scheduler, test control and drain (`make formal-mutants`); the bench's
monitors of the end rules; the test logic's power-up reset, the scan chains
of this release and the rules of the interface that a reader had to guess,
in the documents; new layouts of both levels with both whole sign-off runs
under `--release` and every project check after them
(`runs/signoff_all_6.rst`); the IR maps and instance table of this release
(`make ir-maps`). `make check-clock-negative`, `make flat-timing-negative`
and `make ir-maps-negative` passed on this release's layouts.

Open: the slice's flops, the top's own routed cells and the top's hold
cells still miss release 1.1's recovery aims (table above), whose causes
and attempts are in `runs/release_1_1_1.rst` and `runs/hold_cells_1.rst`.
The third attempt on the slice's flops met the count but cost the top's
data inputs their setup margin, and is kept out of the release
(`runs/slice_flops_3.rst`); bounding the hold repair's overshoot on those
inputs is the next step. These weaknesses stand:

- The hand-off SDCs' reference pins are chosen with all three corners loaded
  on the flow's extraction; sign-off picks one a corner, so the budgets can
  differ by a few ps (`doc/integration.rst`, Hand-off views).
- The timing views leave out exceptions given with `-to` or `-through`, and
  ASAP7 has one set of extraction rules, so the SPEF files of the three
  corners hold the same extraction.
- Two mutants survive sign-off's draw, within the pass marks: in the slice,
  `u_heap.u_level7_hold.hold_position[0]` stuck at 1, and in the top, the
  condition of the MBIST table enable in one slice copy stuck at 0. Formal
  runs prove that the holding register changes no output, and that the
  table enable changes none unless a wrapper's MBIST select pulses for one
  `clk` cycle, which `wrck` at 25 MHz cannot make (`runs/mutants_2.rst`,
  `make formal-mutants`).
- The proof of the BIST hand-over holds each level of `mbist_select` for
  two cycles or more, which the WIR always does; a one-cycle level is not
  covered.
- Neither level has spare cells, so a change that needs a gate is a new
  layout (`doc/floorplan_slice.rst`, Metal-only changes;
  `doc/floorplan_top.rst`, Revision ties).
- The drain bound of 7,600 cycles (`doc/interface.rst`, End of interval,
  step 3) is measured, with a margin of 2%, not derived
  (`doc/specification.rst`, Drain time). The bench's trailer monitor counts
  from the end's own descriptor, which is stricter than that bound where an
  end is taken before the drain of the end before it, so a legal run of that
  kind behind a drain of full tables could be reported as a miss. The
  bench's ready-drop check leaves out only ends with `rpt_tready` low or a
  slice in `mbist`, though the interface also excuses descriptors that wait
  for a busy slice.
- Sign-off's extraction writes a net that joins only slice pins with an
  empty connection list, which its timer cannot read. The top's scan step
  drives each such net from a buffer (103 nets, review row F5), so the
  layout has no such net left.
- `make ci` passed 7 of 7 steps in clean clones with an empty HOME: in
  974 s at 14 threads alone at commit `4916cba`, within the aim of 20
  minutes, and in 3,381 s at three threads beside the release run at commit
  `964579c`. `make check-clock-negative`, `make flat-timing-negative` and
  `make ir-maps-negative` need the routed layouts, so they are not part of
  it; they passed on the release run's build.

Known limits of the figures: the SRAMs have only typical views (derated by
10%) and no layout; sign-off's DRC checks a fifth of the die's 10 um windows
at each level (a second draw of windows on earlier layouts also passed,
`runs/top_signoff_3.rst`, `runs/top_signoff_4.rst`); ASAP7 has no antenna
rules and no LVS deck of its own.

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

`make signoff` rebuilds every level from synthesis to GDS, runs both whole
sign-off runs (without `--record`, so their `record` check compares them
with `runs/signoff.csv`) and then every project check and `make views`,
with one verdict line a step. `make signoff RELEASE=1` passes `--release` to
both sign-off runs. Pin the thread counts (`THREADS`, `TOP_FLOW_THREADS`,
`SIGNOFF_THREADS`), since the layouts depend on them; the recorded figures
come from eight threads. `make help` lists the other targets.

The hand-off views of both levels (GDS, LEF abstract, Liberty at SS, TT and
FF, netlist, SPEF at each corner and a stand-alone SDC for each mode) are
written by `make views` into `build/views/` (`doc/integration.rst`, Hand-off
views). The bump assignment is `flow/top/bumps.csv` (`make bumps`), and the
IR maps and instance table in `doc/` come from `make ir-maps`.

The machine's `signoff` command is the project's sign-off and must be
installed, as must the synthesis, place-and-route, simulation and equivalence
tools named in `tools/` (see `tools/README.rst`), Verilator, OpenROAD,
KLayout and ImageMagick (for the IR maps). `build/` holds every result and
is rebuilt by make.

| Path | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, floorplans, clock distribution, power grid, constraints, integration notes, design review, verification, checks, release note |
| `rtl/` | RTL of the top, the slice and shared units; `rtl/macros/` SRAM models |
| `tb/`, `model/` | testbench and reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock trunk and tree, routing and view scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and records, and the recorded sign-off figures |
| `scripts/`, `tests/` | the project's own checks and their test cases |
| `tools/` | tool commands, synthesis script and hooks |
| `eco/release_1_2/` | release 1.2's ECO patches, stages and configurations, outside the build and CI; they run at commit `ac237c7` |
