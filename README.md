# Tomtit-FSR

Tomtit-FSR is the priority-sampling flow reporter of a SmartNIC with two
400 Gb/s MACs, in ASAP7 at 1.0 GHz. It takes one packet descriptor per cycle
from each MAC, computes a seeded 64-bit fingerprint of the flow and steers it
to one of eight hardened slices. Each slice keeps up to 511 flows of lowest
rank among those that its table has room for, with their packet and byte
counts, in a two-way flow table and a nine-level max-heap. At the end of an
interval the slices are drained to host memory over a 256-bit AXI4-Stream.

Release 1.2 is signed off: one `make signoff RELEASE=1 THREADS=8
TOP_FLOW_THREADS=8 SIGNOFF_THREADS=8` from a fresh clone with an empty build
folder, at commit `0fcb310`, rebuilt release 1.1 from the tree, held it to
the figures of its release run, carried the release 1.2 change on both
routed layouts as ECOs, and ran the whole sign-off of each ECO with
`--release` (`runs/signoff_all_5.rst`). Both runs ended in SIGNOFF PASS,
and all 34 steps passed with `signoff/pending` empty. The release note is
`doc/release.rst`.

Release 1.2 takes the signature of a flow refused for space from
`f[28:18]` and its way from `f[18]`, where `f[60:50]` aliased distinct
refused flows, and adds a revision field to the ID register and the
IDCODE. The tree keeps release 1.1's RTL, testbench and flows, so `make`
rebuilds its databases; the release 1.2 changes of RTL and tests are the
patches of `eco/`, applied to a copy (`make eco-tree`). The slice's change
is metal-only: 35 input pins move on the routed slice, with every cell and
fill cell where it was. The top's ECO adds the revision logic and 16 groups
of spare cells, and moves no start cell.

Release 1.1 stays signed off at commit `8505667` (`runs/signoff_all_4.rst`)
and release 1.0 at commit `8eb9cc9` (`runs/signoff_all_2.rst`); each
commit holds the command that rebuilt it. The release 1.2 run rebuilt
release 1.1's databases from this tree and found its figures equal
(`make check-base`); a checkout of `8eb9cc9` was not rebuilt again for
release 1.2.

![Routed slice](doc/images/fsr_slice_routed.png)

The routed slice of release 1.1, which release 1.2 changes only in the wires of 48 nets (212 x 144 um): four table banks along the bottom edge, the
heap banks in the middle column, pins on the top edge facing the spine.

![Routed top](doc/images/fsr_top_routed.png)

The routed top of release 1.2, from the release run (943 x 301 um), supply nets hidden: two rows of four slices
around the horizontal spine. The 12 um spine cannot hold all of the top's
horizontal wires, so they also run over the slices on the free M6 tracks and
on M7, up to about 40 um on either side. The clock enters at the bottom
centre and runs as a trunk up the central channel and along the spine
(`doc/clock_top.rst`).

## Release 1.2 ECO

Release 1.2's figures come from its release run (`runs/signoff_all_5.rst`,
commit `0fcb310`), release 1.1's from `runs/signoff_all_4.rst` (commit
`8505667`). The aims are those of the specification and of release 1.1:
setup at least +40 ps at SS and hold at least +5 ps at FF at each level and
in flat timing, port skew at most 40 ps, the clock bounds of
`doc/clock_top.rst`, the IR sum at most 2.389%, the released throughput,
and nothing else worse. The ECOs are recorded in `runs/slice_eco_1.rst` and
`runs/top_eco_1.rst`.

| Figure | Release 1.1 | Release 1.2 | Aim |
|---|---|---|---|
| Base rebuilt from the tree, figures equal to release 1.1's | | 10 of 10 (`make check-base`) | all equal, met |
| Slice: whole sign-off, `--release` | PASS, 29 checks | PASS, 30 checks (`frozen` now applies) | SIGNOFF PASS, met |
| Slice ECO: cells added, removed, resized, moved | | 0, 0, 0, 0 | metal-only, met |
| Slice ECO: nets rerouted | | 48 | |
| Slice setup (SS) and hold (FF) | +42.9 ps, +10.8 ps | +43.6 ps, +10.8 ps | +40 ps and +5 ps, met |
| Slice port skew, static drop, power | 17.9 ps, 0.375%, 49.81 mW | 17.9 ps, 0.375%, 49.81 mW | not worse, met |
| Slice cells routed, wire | 48,556, 435,307 um | 48,556, 435,598 um | |
| Slice synthesized cells | 41,265 | 41,457, the patched RTL's synthesis that `equiv` compares with | at most 42,000, met |
| Top: whole sign-off, `--release` | PASS, 30 checks | PASS, 31 checks (`frozen` now applies) | SIGNOFF PASS, met |
| Top ECO: cells added, removed, resized, moved | | 266, 0, 0, 0 | no start cell moved or removed, met |
| Top ECO: nets rerouted | | 688 | |
| Top setup (SS) and hold (FF) | +54.3 ps, +9.2 ps | +55.8 ps, +9.7 ps | +40 ps and +5 ps, met |
| Top port skew, SS / TT / FF | 13.8 / 23.6 / 28.3 ps | 13.0 / 24.1 / 28.7 ps | at most 40 ps, met |
| Top register skew (SS), routed and flat | 83.2 ps, 83.2 ps | 81.1 ps, 80.5 ps | at most 100 ps, met |
| Top's unshared clock path to a slice register (SS) | 847.2 ps | 847.2 ps | at most 970 ps, met |
| Flat timing, setup (SS) and hold (FF) | +52.5 ps, +8.5 ps | +46.7 ps, +9.6 ps on the slice ECO's flow extraction; +52.5 ps, +9.6 ps on its sign-off extraction, as release 1.1 read it | +40 ps and +5 ps, met; not worse on the same extraction |
| IR sum, top and slice at 1.25 times peak | 2.148% | 2.148% | at most 2.389%, met |
| Die power (`power_mw` of the top) | 418.2 mW | 418.2 mW | at most 458 mW, met |
| Top's own cells routed | 42,807 | 43,089 (58 patch cells, 224 spares) | |
| Top synthesized cells | 27,397 | 27,417, the patched RTL's synthesis | at most 32,000, met |
| Throughput on the bench (desc, same flow, spread, admit a kilocycle) | 2000, 1000, 511.7, 500 | 2000, 1000, 511.7, 500 | not worse, met |
| Mutants caught, slice and top (all, control) | 29/30 and 19/20, 30/30 and 19/20 | 29/30 and 20/20, 30/30 and 19/20 | 85% and 70%, met |

## Release 1.1 recovery

Release 1.1's figures come from its release run (`runs/signoff_all_4.rst`,
commit `8505667`): its two whole sign-off runs and the project's checks that
`make signoff` runs after them (`make power-classes`, `make
clock-gating-routed`, `make classify-repairs`, `make check-clock`). Release
1.0's come from `runs/signoff_all_2.rst` (commit `8eb9cc9`). The hold cells
and repair buffers by class and the attempts on the missed aims are in
`runs/release_1_1_1.rst`, `runs/release_1_1_2.rst`, `runs/top_clock_3.rst`
and `runs/slice_flops_3.rst`.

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

Each figure comes from a release run: `runs/signoff_all_2.rst` for release
1.0 (commit `8eb9cc9`) and `runs/signoff_all_4.rst` for release 1.1 (commit
`8505667`), both `make signoff RELEASE=1 THREADS=8 TOP_FLOW_THREADS=8
SIGNOFF_THREADS=8` from a fresh clone: their two whole sign-off runs and the
project checks that `make signoff` runs after them. This README is at a
later commit, which changed documents only.

| Target | Limit | Release 1.0 | Release 1.1 | From |
|---|---|---|---|---|
| Slice: whole sign-off, `--release` | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | slice sign-off |
| Top: whole sign-off, `--release` | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks | top sign-off |
| Slice setup and hold, every mode and corner | >= 0 | +48.2 ps (SS), +5.8 ps (FF) | +42.9 ps (SS), +10.8 ps (FF) | slice sign-off |
| Top setup and hold, every mode and corner | >= 0 | +48.0 ps (SS), +10.6 ps (FF) | +54.3 ps (SS), +9.2 ps (FF) | top sign-off |
| Flat timing, top with routed slices | >= 0 | +46.7 ps (SS), +5.8 ps (FF) | +52.5 ps (SS), +8.5 ps (FF) | `make flat-timing` |
| Top port skew of clk | <= 50 ps | 25.8 / 32.1 / 33.1 ps (SS / TT / FF) | 13.8 / 23.6 / 28.3 ps | top sign-off |
| Clock slew at registers (TT) | <= 60 ps | slice 31.7 ps, top 35.1 ps | slice 31.5 ps, top 35.2 ps | both sign-offs |
| Slice clk tree, insertion and skew (SS) | 300 ps, 100 ps | 269.9 ps, 92.3 ps | 268.8 ps, 42.3 ps | `make check-clock` |
| Top's clk tree: unshared clock path to a slice register (SS) | <= 970 ps | 881.8 ps; 863.6 ps flat | 847.2 ps; 818.6 ps flat | `make check-clock`, `make flat-clock` |
| Top's clk tree: register skew (SS) | <= 100 ps | 69.9 ps; 69.6 ps flat | 83.2 ps (536.2 to 619.4 ps); 83.2 ps flat | `make check-clock`, `make flat-clock` |
| Top's clk tree: offset at the slice pins (SS) | +-50 ps | -14.9 to +0.2 ps; -1.7 to +8.5 ps flat | -4.5 to +15.9 ps; +16.7 to +36.1 ps flat | `make check-clock`, `make flat-clock` |
| Whole clk tree, top and slices (SS) | no bound | 472.1 to 609.2 ps (137.1 ps) | 522.3 to 619.4 ps (97.1 ps) | `make flat-clock` |
| tck insertion and skew (SS) | 500 ps, 100 ps | 405.3 ps, 67.8 ps | 446.9 ps, 62.4 ps | `make check-clock` |
| Slice static IR at 1.0x peak | <= 0.4% | 0.375% | 0.375% | slice sign-off |
| Top static IR at 1.0x peak | <= 2.0% | 1.558% VSS, 1.536% VDD | 1.367% VSS, 1.343% VDD | top sign-off |
| IR, top plus slice at 1.25x peak | <= 3.0% | 2.389% worst (u_slice7 VDD) | 2.148% worst (u_slice7 VDD); all 16 instance rails pass | `make check-ir` |
| DRC and LVS | no error | 0 at both levels, LVS pass | 0 at both levels, LVS pass | both sign-offs |
| desc_per_kcycle (full churn) | >= 2000 | 2000 | 2000 | bench `+test=workload` |
| slice_same_flow_per_kcycle | >= 1000 | 1000 | 1000 | bench `+test=slice_rate` |
| slice_spread_per_kcycle | >= 500 | 511.7 | 511.7 | bench `+test=slice_rate` |
| slice_admit_per_kcycle | >= 500 | 500 | 500 | bench `+test=slice_rate` |
| Outline goals | slice <= 30,600 um2, top <= 284,200 um2 | 30,591.6 um2, 284,161.6 um2 | the same | both sign-offs (`goals`) |
| Slice cells | 52,000 ceiling (26,000 estimate) | 46,759 synthesized, 57,735 routed | 41,265 synthesized, 48,556 routed | slice sign-off |
| Top's own cells | 32,000 ceiling (16,000 estimate) | 28,130 synthesized, 43,951 routed | 27,397 synthesized, 42,807 routed | top sign-off |
| Whole design, top and eight slices | about 224,000 cells and 80 SRAMs (estimate) | 402,202 synthesized, 505,831 routed | 357,517 synthesized, 431,255 routed; 80 SRAMs | specification, Size |
| SLVT share | <= 25% per level | 0% at both levels | 0% at both levels | `make check-slvt` |
| Slice outline and utilization | 3:2, 50% at start | 212.112 x 144.224 um, 57.2% routed | the same outline, 53.5% routed | slice sign-off |
| M6 reservation over the slice | every third track free | free in the routed slice | free in the routed slice | `make check-slice-routed` |
| Top floorplan | channels <= 12 um | 943.056 x 301.320 um, channels 11.664 um, spine 12.0 um | the same | `make check-top-floorplan` |
| Mutants caught | 85% all, 70% control | slice 29/30 and 19/20, top 29/30 and 19/20 | slice 29/30 and 19/20, top 30/30 and 19/20 | both sign-offs |
| Coverage | 90% lines and branches | slice 100% / 99.4%, top 100% / 99.7% | slice 100% / 99.3%, top 100% / 99.6% | both sign-offs |
| Scan shift, routed netlists | every chain | 16 slice chains of up to 805 flops, 32 top chains of up to 3,596; all pass | 16 slice chains of 760 flops, 32 top chains; all pass | `make test-netlist-final` |

Power on the full-churn run is 49.81 mW a slice and 418.2 mW for the die in
release 1.1 (56.95 mW and 478.4 mW in release 1.0), of which 398.5 mW is the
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

Open: release 1.1 misses three recovery aims (table above): the slice's
flops, after three attempts, and the top's own routed cells and hold cells,
whose causes and attempts are in `runs/release_1_1_1.rst` and
`runs/hold_cells_1.rst`. The third attempt on the slice's flops met the count but cost the
top's data inputs their setup margin, and is kept out of the release
(`runs/slice_flops_3.rst`); bounding the hold repair's overshoot on those
inputs is the next step. These weaknesses stand:

- The hand-off SDCs' reference pins are chosen with all three corners loaded
  on the flow's extraction; sign-off picks one a corner, so the budgets can
  differ by a few ps (`doc/integration.rst`, Hand-off views).
- The timing views leave out exceptions given with `-to` or `-through`, and
  ASAP7 has one set of extraction rules, so the SPEF files of the three
  corners hold the same extraction.
- Three mutants survive the release 1.1 runs, within the pass marks: in
  the slice, `u_heap.u_level7_hold.hold_position[0]` stuck at 1 and an
  MBIST read enable (`u_test.u_mbist.l7_bist_ren`) stuck at 1; in the top,
  the condition of the MBIST table enable in one slice copy stuck at 0.
  In release 1.2 the SRAM models check that memory BIST took a whole March
  at every word of every macro (`eco/3_mbist_coverage.patch`), which catches
  the read enable. Formal runs prove that the holding register changes no
  output, and that the table enable changes none unless a wrapper's MBIST
  select pulses for one `clk` cycle, which `wrck` at 25 MHz cannot make.
  Sign-off still counts these two as survivors, one at each level
  (`runs/mutants_2.rst`, `make formal-mutants`).
- A slice can enter `mbist` with its drain still walking the heap, when
  both end markers have been taken and its pipelines empty in the cycle
  after the MBIST hold rises. The drain then sends wrong records. A formal
  cover reaches the case on the scheduler, test control and drain
  (`runs/mutants_2.rst`). It stays open in release 1.2, whose RTL outside
  the table is frozen.
- The top's ECO rerouted 688 nets, 616 of them nets of the base and 30 of
  those clock nets; the clock cells stayed, and the clock bounds still
  hold, but those wires are not held by the ECO (`runs/top_eco_1.rst`).
- The slice has no spare gates, so its next change is metal-only only if
  it needs no new gate (`doc/floorplan_slice.rst`, Metal-only changes).
- `make ECO=1 flat-timing` reads the slice ECO's own extraction
  (`6_final.spef`), where release 1.1 read the slice sign-off run's, and
  gives +46.7 ps of setup at SS. Run again on the release build with the
  slice sign-off run's extraction (`FLAT_SLICE_SPEF`), it gave +52.5 ps and
  +9.6 ps, release 1.1's setup (`runs/signoff_all_5.rst`); the default of
  `ECO=1` still points at the flow's extraction.
- `make ci` passed 7 of 7 steps in 1,657 s at 14 threads alone in a clean
  clone with an empty HOME (commit `e147e70`), and in 2,346 s at six threads beside the
  release 1.2 run, in a clean clone with an empty HOME (commit `0fcb310`),
  over the aim of 20 minutes; its function checks now run on the patched
  copy of release 1.2. At eight threads alone it passed in 1,218 s at
  commit `f456645`. `make
  check-clock-negative`, `make flat-timing-negative` and `make
  ir-maps-negative` need the routed layouts, so they are not part of it;
  the last two passed with `ECO=1` on the release 1.2 run's build
  (`runs/signoff_all_5.rst`), and `check-clock-negative` was last run on
  release 1.0's build.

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
