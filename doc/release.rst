Release 1.3
===========

Release 1.3 of Tomtit-FSR is the content of commit ``964579c``; the records
of its release run came in later commits. It mends three faults of function,
at both levels, and lays both levels out again from the tree. Its figures come
from one run, ``make signoff RELEASE=1 THREADS=8 TOP_FLOW_THREADS=8
SIGNOFF_THREADS=12`` on a fresh clone of that commit with an empty build
folder (``runs/signoff_all_6.rst``). Both whole sign-off runs ended in
SIGNOFF PASS under ``--release``, all 28 steps of the run passed, and ``signoff/pending`` is
empty. Release 1.2 stays signed off at commit ``0fcb310``.

The faults
----------

Each is legal input under ``doc/interface.rst``, and each case is in the
bench's ``ordering`` run (``runs/release_1_3_faults.rst``).

- A slice could hand its macros to memory BIST while its drain walked the
  heap, and then send wrong flow records. The scheduler raised ``core_idle``
  in the cycle in which the second end marker's ``drain_request`` started
  the drain, so the BIST controller took the macros a cycle later. It needed
  an End interval accepted 16 cycles before the Update-DR that loads
  WS_MBIST.
- The interval timer's end could fall between ``desc0`` and ``desc1`` of one
  cycle. The configuration unit took the expiry whenever the head pair had
  not issued half of itself in an earlier cycle, so a pair that issued
  ``desc0`` alone in the cycle of the expiry was split.
- The timer's end went ahead of every pair waiting in the pair buffer,
  however long it had waited. With the report output held or a slice in
  ``mbist``, descriptors accepted over a thousand cycles before the expiry
  were counted in the next interval.

The change
----------

- ``core_idle`` stays low in a cycle in which ``drain_request`` or the test
  block's ``clear_request`` is high (``rtl/slice/fsr_slice_scheduler.sv``),
  and the slice asserts that ``bist_mode`` and ``drain_busy`` are never high
  together. A formal proof on the scheduler, test control and drain holds
  it (``make formal-mutants``).
- At the expiry, the configuration unit counts the pairs in the pair buffer,
  the head among them, and ends the interval once the last of them has
  issued (``rtl/top/fsr_config.sv``, ``rtl/top/fsr_steer.sv``). An End, seed
  write or interval write issued in the meantime takes the timer end's
  place.
- The ID register and IDCODE read revision 3.
- The bench has the ``ordering`` run and monitors of the end rules in every
  run. The documents state the end rules, the reset of the test logic at
  power-up and the scan chains of this release.
- The tree holds release 1.2's RTL, model and benches, its ECO patches
  folded in. The release 1.2 ECO scripts and patches are kept in
  ``eco/release_1_2/`` and run at commit ``ac237c7``.
- The top's scan step drives each net that joins only slice pins from a
  buffer of the top (103 nets), since sign-off's extraction writes such a
  net with an empty connection list, which its timer cannot read.

Layout
------

Both levels are laid out by the flows of release 1.1 from the tree, at the
same outlines, pins, grids and bumps. The only change of flow is the scan
link buffers of the top. Nothing was carried over from release 1.2's
layouts, so sign-off's ``frozen`` check does not apply.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Sign-off verdict (``--release``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup, worst (SS)
     - +42.8 ps (release 1.2: +43.6 ps)
     - +45.0 ps (+55.8 ps)
   * - Hold, worst (FF)
     - +10.5 ps (+10.8 ps)
     - +10.9 ps (+9.7 ps)
   * - Port skew of ``clk`` (limit 50 ps; top aim 40 ps)
     - 18.5 ps
     - 22.9 ps SS, 29.7 ps TT, 33.1 ps FF (13.0, 24.1, 28.7 ps)
   * - Static drop at 1.0 times peak
     - 0.375% (limit 0.4%)
     - 1.371% (limit 2.0%)
   * - Power on the full-churn run (TT)
     - 49.97 mW (49.81 mW)
     - 419.3 mW with the eight slices (418.2 mW)
   * - Synthesized cells
     - 41,084 (41,457)
     - 27,460 (27,417)
   * - Cells placed and routed
     - 47,676 (48,556)
     - 41,823 of its own (43,089)
   * - Signal wire
     - 430,533 um (435,598 um)
     - 1,029,401 um (1,039,116 um)
   * - Flops behind a clock gate
     - 87.7%
     - 68.3%, 8,256 of 12,087
   * - Hold cells
     - 1,593 (2,078)
     - 4,157 (4,714)
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Mutants caught (all, control)
     - 29 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - Coverage (lines, branches)
     - 100%, 99.3%
     - 100%, 99.6%
   * - Throughput on the bench (descriptors, same flow, spread, admit a
       kilocycle)
     - 2000, 1000, 511.7, 500
     - 2000, 1000, 511.7, 500

Across the hierarchy: flat timing passes in every mode and corner (+44.9 ps
setup at SS, +10.4 ps hold at FF); the IR sum at 1.25 times peak is at most
2.153% (``u_slice7`` VDD) against 2.389%; the top's unshared clock path to a
slice register is 861.6 ps against 970 ps, its register skew 61.2 ps routed
and flat against 100 ps, and tck 449.7 ps of insertion and 36.5 ps of skew
against 500 and 100 ps; every scan chain of both routed netlists shifts, and
no control output is unknown after reset.

Limits
------

- Setup at the top is 10.8 ps below release 1.2's and its port skew is 5 to
  10 ps higher, on a layout of its own. Both keep their aims.
- Neither level has spare cells. Release 1.2's 16 spare groups were part of
  its ECO and are not in this layout.
- The slice's flops, the top's own routed cells and the top's hold cells
  still miss release 1.1's recovery aims.
- The same two mutants as in release 1.2 survive sign-off's draw, within
  the pass marks (``runs/mutants_2.rst``).
- The drain bound of 7,600 cycles (``doc/interface.rst``, End of interval,
  step 3) is measured, not derived.
- The known limits of releases 1.1 and 1.0 below still hold.

Release 1.2
===========

Release 1.2 of Tomtit-FSR is the content of commit ``0fcb310``; the records of its release run came in later commits. It is
release 1.1 with one change of function, carried as an ECO on the routed
layouts of release 1.1 at both levels, and a revision field that tells it
from release 1.1. Its figures come from one run, ``make signoff RELEASE=1
THREADS=8 TOP_FLOW_THREADS=8 SIGNOFF_THREADS=8`` on a fresh clone of that
commit with an empty build folder (``runs/signoff_all_5.rst``). The run rebuilt release 1.1 at both levels
from the tree and found its sign-off figures equal to those of release 1.1,
carried the change on both routed layouts, and ran the whole sign-off of
each ECO with ``--release`` and every project check after them. Both runs
ended in SIGNOFF PASS, all 34 steps passed, and ``signoff/pending`` is
empty. Releases 1.0 and 1.1 keep the commands that built them at their
commits; this tree rebuilt release 1.1's databases in the run
(``make check-base``), and release 1.0 was not rebuilt again.

The fault
---------

A newcomer that the table refuses for space (``doc/interface.rst``, Slice
behaviour, step 5) is counted as a new refused flow unless its signature is
found in one of the two words of its set. Up to release 1.1 the signature was
``{f[60:50], 1'b1}``, written into the word of way ``f[50]``. Those bits are
the top bits of the rank's dividend ``u = f[60:29]``, and a newcomer is
refused for space only when its rank is below the root's, so for nearly every
refused newcomer they are 0 and distinct refused flows share a signature. The
count of flows refused for space was therefore low, and the more so the more
flows an interval has. Review row S2 counts on the signature telling distinct
refused flows apart.

The change
----------

- The signature is ``{f[28:18], 1'b1}`` and the way is ``f[18]``: bits
  outside the rank's dividend and outside the set index. In the table's RTL
  that is ``st1_tag[19:9]`` in place of ``st1_tag[51:41]`` at the stage-1
  compare and way select, and ``st2_tag[19:9]`` in the word written in stage
  3 (``eco/release_1_2/1_table_signature.patch``). The reference model, the slice's unit
  model and the specification change with it, and the bench has a directed
  case (``run_space_signatures``): distinct newcomers refused for space in
  one full set, with equal ``f[60:50]`` and different ``f[28:18]``, count as
  distinct flows, and a repeated one counts as packets.
- The ID register's revision field [19:16] and the IDCODE's version [31:28]
  read 4'h2, from tie cells of their own (``u_revision``,
  ``eco/release_1_2/2_revision.patch``) that a later metal-only change can reconnect.
- The bench's memory BIST run checks that March C- wrote and read every
  word of every macro of every slice, and names a macro that it missed
  (``eco/release_1_2/3_mbist_coverage.patch``).
- At commit ``0fcb310`` the RTL, testbench and flows of the tree stayed
  those of release 1.1; the release 1.2 changes were the patches of
  ``eco/``, applied to a copy of the tree by ``make eco-tree``. Release 1.3
  folds them into the tree and keeps the ECO files in ``eco/release_1_2/``. At ``0fcb310``, ``make check-base`` rebuilt release 1.1 from
  the tree and held its figures to those of ``runs/signoff_all_4.rst``.

The ECOs
--------

The slice's ECO is metal-only: 35 input pins move between existing nets
(``runs/slice_eco_1.rst``), derived by ``eco/release_1_2/flow/slice/eco_patch.py`` from a
simulation of the routed netlist against the synthesis of the patched RTL,
and the 45 touched nets are routed again on the routed base. No cell is
added, removed, resized or moved, and the slice has no spare cells.
Sign-off's ``frozen`` check keeps the base layers, placement, pins, pin order
and outline of release 1.1's ``5_final.def``, and ``equiv`` proves the result
equal to the patched RTL's synthesis.

The top's ECO adds the logic that the patched synthesis gives for the eight
registers that read the revision ties, and 16 spare groups of 14 cells by the
plan of ``runs/top_eco_1.rst`` (scripts in ``eco/release_1_2/``), on the routed top of release
1.1, and routes the changed nets (``runs/top_eco_1.rst``). Its ``frozen``
check keeps placement, pins, pin order, outline, ports, clock trees and the
layers V7 to M9; its exceptions are the 32 spare flops, whose clock pins are
tied. The 16 free ``TIEHIx1`` of the spare groups connect to nothing, so the
check does not count them among the top's 282 new cells. At both levels the
router also redrew nets that the change did not touch (3 at the slice, 616
at the top, 30 of them clock nets); the clock cells stayed where they were.

.. list-table::
   :header-rows: 1

   * - Level
     - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - Slice
     - 0
     - 0
     - 0
     - 0
     - 48
   * - Top
     - 266
     - 0
     - 0
     - 0
     - 688

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Sign-off verdict (``--release``)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Setup, worst (SS)
     - +43.6 ps (release 1.1: +42.9 ps)
     - +55.8 ps (+54.3 ps)
   * - Hold, worst (FF)
     - +10.8 ps
     - +9.7 ps (+9.2 ps)
   * - Port skew of ``clk`` (limit 50 ps; top aim 40 ps)
     - 17.9 ps
     - 13.0 ps SS, 24.1 ps TT, 28.7 ps FF (13.8, 23.6, 28.3 ps)
   * - Static drop at 1.0 times peak
     - 0.375% (limit 0.4%)
     - 1.367% (limit 2.0%)
   * - Power on the full-churn run (TT)
     - 49.81 mW
     - 418.2 mW with the eight slices
   * - Synthesized cells (of the patched copy)
     - 41,457 (41,265)
     - 27,417 (27,397)
   * - Cells placed and routed
     - 48,556
     - 43,089 of its own (42,807): 58 patch cells, 224 spares
   * - Signal wire
     - 435,598 um (435,307 um)
     - 1,039,116 um (1,037,100 um)
   * - Flops behind a clock gate
     - 87.7%
     - 68.2%, 8,256 of 12,113 with the 32 spare flops (68.3%)
   * - Hold cells
     - 2,078
     - 4,714
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Mutants caught (all, control)
     - 29 of 30, 20 of 20 (19 of 20)
     - 30 of 30, 19 of 20
   * - Coverage (lines, branches)
     - 100%, 99.3%
     - 100%, 99.6%
   * - Throughput on the bench (descriptors, same flow, spread, admit a
       kilocycle)
     - 2000, 1000, 511.7, 500
     - 2000, 1000, 511.7, 500

Across the hierarchy: flat timing passes in every mode and corner (+46.7 ps
setup at SS, +9.6 ps hold at FF; release 1.1 +52.5 ps and +8.5 ps); the IR
sum at 1.25 times peak is at most 2.148% (``u_slice7`` VDD) against 2.389%;
the top's unshared clock path to a slice register is 847.2 ps against 970
ps, its register skew 81.1 ps routed and 80.5 ps flat against 100 ps, and
tck 446.9 ps of insertion and 62.5 ps of skew against 500 and 100 ps; every
scan chain of both routed netlists shifts, and no control output is unknown
after reset.

Limits
------

- The slice's figures other than its wires and the moved pins are those of
  release 1.1, since the ECO moves no cell; its power and drop were measured
  again by its own sign-off run.
- Flat setup in the run is 5.8 ps below release 1.1's. Its worst path lies
  inside every slice (``u_heap`` level 4) and is read on the slice ECO's own
  extraction (``6_final.spef``), where release 1.1 read the slice sign-off
  run's. On the sign-off run's extraction, flat timing of the release build
  gives +52.5 ps of setup at SS and +9.6 ps of hold at FF, release 1.1's
  setup (``runs/signoff_all_5.rst``).
- The top's ECO redrew 616 nets of the base, 30 of them clock nets. The
  clock bounds still hold, but those wires are not held by the ECO.
- The slice has no spare cells, so its next change is metal-only only if it
  needs no new gate (``doc/floorplan_slice.rst``, Metal-only changes). The
  top's next change could use its 16 spare groups (``runs/top_eco_1.rst``).
- Two mutants still survive sign-off's draw, within the pass marks: the
  slice's level-7 holding register bit and the top's MBIST table enable of
  one slice copy. Formal runs (``make formal-mutants``, ``runs/mutants_2.rst``)
  prove the first changes no output and the second none unless a wrapper's
  MBIST select pulses for one ``clk`` cycle, which ``wrck`` cannot make. The
  slice's MBIST read enable survivor of release 1.1 is killed by the bench's
  March check.
- A slice can enter ``mbist`` with its drain still walking the heap (review
  row E5); the RTL outside the table is frozen for this release, so it stays
  open.
- The known limits of releases 1.1 and 1.0 below still hold.

Release 1.1
===========

Release 1.1 of Tomtit-FSR is the content of commit ``8505667``. It recovers
cells and power that the function does not need, at the outlines, pins, grid
and bumps of release 1.0, so that the top's floorplan, ``flow/top/bumps.csv``
and the hand-off's physical views stay as released. Its figures come from
one run, ``make signoff RELEASE=1 THREADS=8 TOP_FLOW_THREADS=8
SIGNOFF_THREADS=8`` on a fresh clone of that commit with an empty build
folder (``runs/signoff_all_4.rst``). Both sign-off runs, with ``--release``,
ended in SIGNOFF PASS, every project check after them passed, and
``signoff/pending`` is empty. A first release run at commit ``fecd4d6``
(``runs/signoff_all_3.rst``) had found the skew among the top's own
registers at 113.3 ps against its 100 ps bound, and the tree stage was
changed for it (``runs/top_clock_3.rst``). Release 1.0 stays buildable: a
checkout of commit ``8eb9cc9`` rebuilds it with the command of its section
below.

What changed
------------

- The rank unit carries only a pair's fingerprint and weight-zero flag, in a
  line that steps every second cycle, beside the divider. Its stages, and the
  wide stage registers of the table, drain and scheduler, sit behind clock
  gates, and copied fields alternate in polarity from register to register,
  so no inverter stands between the QN-only flops.
- The top gates its seldom-changing registers, and its delay line has four
  stages, one having moved into the feed pipes.
- The slice's scan chains are stitched again leaf by leaf once its clock
  tree stands, and the top orders each chain's flops by leaf.
- Both flows extract with the kit's via resistance, so their timing equals
  sign-off's. The slice hangs its SRAM clocks on the register tree by
  arrival, repairs setup and hold once more on its extracted routed layout,
  and keeps the frozen outline.
- The top's tree stage moves every clock gate to the middle of its
  registers before the gated trees are built.
- The project's clock check measures the port skew as sign-off does, and
  ``make signoff`` also counts the gated share of both routed netlists, the
  hold cells and repair buffers by class, and the standard cells' power by
  class.
- The testbench and reference model are those of release 1.0, unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Sign-off verdict (``--release``)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup, worst (SS)
     - +42.9 ps (release 1.0: +48.2 ps)
     - +54.3 ps (+48.0 ps)
   * - Hold, worst (FF)
     - +10.8 ps (+5.8 ps)
     - +9.2 ps (+10.6 ps)
   * - Port skew of ``clk`` (limit 50 ps)
     - 17.9 ps
     - 13.8 ps SS, 28.3 ps FF (25.8 ps, 33.1 ps)
   * - Static drop at 1.0 times peak
     - 0.375% (limit 0.4%)
     - 1.367% (limit 2.0%; 1.558%)
   * - Power on the full-churn run (TT)
     - 49.81 mW (56.95 mW)
     - 418.2 mW with the eight slices (478.4 mW)
   * - Synthesized cells, flops
     - 41,265, 12,526 (46,759, 13,233)
     - 27,397, 12,081 (28,130, 12,199)
   * - Flops behind a clock gate
     - 87.7% (55.2%)
     - 68.3% (67.4%)
   * - Cells placed and routed
     - 48,556 (57,735)
     - 42,807 of its own (43,951)
   * - Hold cells
     - 2,078 (5,254)
     - 4,714 (5,952)
   * - Outline
     - 212.112 x 144.224 um
     - 943.056 x 301.320 um
   * - Mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Coverage (lines, branches)
     - 100%, 99.3%
     - 100%, 99.6%

Across the hierarchy: flat timing passes in every mode and corner (+52.5 ps
setup at SS, +8.5 ps hold at FF); the IR sum at 1.25 times peak is at most
2.148% against 3.0%; the top's unshared clock path to a slice register is
847.2 ps against 970 ps and its register skew 83.2 ps against 100 ps; every
scan chain of both routed netlists shifts; no control output is unknown
after reset.

Limits
------

- Recovery aims missed: slice flops (12,526 against 11,800), the top's own
  routed cells (42,807 against 39,000) and hold cells (4,714 against 3,000);
  the causes and the attempts are in ``runs/release_1_1_1.rst``,
  ``runs/release_1_1_2.rst`` and ``runs/slice_flops_3.rst``. A third change
  of the slice's stores reached 11,709 flops, but with its views the top's
  data inputs kept 23.6 ps of setup by sign-off, so it is not in the
  release.
- The top's register skew (83.2 ps) stays above release 1.0's 69.9 ps; the
  latest registers are now steer entries whose 196 registers spread over
  220 um of the spine.
- The known limits of release 1.0 below still hold, but for the port skew
  of the project's clock check, which now reads as sign-off does.

Release 1.0
===========

Release 1.0 of Tomtit-FSR is the content of commit ``8eb9cc9``. Its figures
come from one run, ``make signoff RELEASE=1 THREADS=8 TOP_FLOW_THREADS=8
SIGNOFF_THREADS=8`` on a fresh clone of that commit with an empty build
folder (``runs/signoff_all_2.rst``). The run rebuilt both levels from the
RTL to GDS, ran the whole sign-off of each with ``--release`` and then every
project check and ``make views``. Both sign-off runs ended in SIGNOFF PASS,
every project check passed, and ``signoff/pending`` is empty.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - Specification, interface, microarchitecture
     - ``doc/specification.rst``, ``doc/interface.rst``,
       ``doc/microarchitecture.rst``
   * - RTL of both levels, frozen at ``3e675fd``
     - ``rtl/``
   * - Reference model and self-checking testbench
     - ``model/``, ``tb/``
   * - Constraints of each level and mode
     - ``constraints/``, ``doc/constraints.rst``
   * - Floorplans, grids, bump assignment
     - ``doc/floorplan_slice.rst``, ``doc/floorplan_top.rst``,
       ``doc/power_grid.rst``, ``flow/top/bumps.csv``
   * - The top's clock distribution and its bounds
     - ``doc/clock_top.rst``
   * - Layout flows of both levels
     - ``flow/``, ``mk/``, ``tools/``
   * - Sign-off configurations and recorded figures
     - ``signoff/``, ``runs/signoff.csv``
   * - Integration notes and the hand-off views' description
     - ``doc/integration.rst``
   * - Design review, verification and the project's checks
     - ``doc/design_review.rst``, ``doc/verification.rst``,
       ``doc/checks.rst``

The hand-off views are not committed: ``make views`` (which ``make
signoff`` runs last) writes them into ``build/views/fsr_slice/`` and
``build/views/fsr_top/``. For the slice: LEF abstract, Liberty at SS, TT and
FF, GDS, netlist, SPEF at each corner and an SDC for each mode. For the top:
GDS with the slice's GDS merged, LEF abstract, Liberty at SS, TT and FF,
netlist, SPEF at each corner and an SDC for each mode. The release run wrote
all 24 files.

Figures
-------

All from ``runs/signoff_all_2.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Sign-off verdict (``--release``)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup, worst (SS)
     - +48.2 ps
     - +48.0 ps
   * - Hold, worst (FF)
     - +5.8 ps
     - +10.6 ps
   * - Port skew of ``clk`` (limit 50 ps)
     - 23.1 ps
     - 25.8 ps SS, 33.1 ps FF
   * - Static drop at 1.0 times peak
     - 0.375% (limit 0.4%)
     - 1.558% (limit 2.0%)
   * - Power on the full-churn run (TT)
     - 56.95 mW
     - 478.4 mW with the eight slices
   * - Cells placed and routed
     - 57,735
     - 43,951 of its own
   * - Outline
     - 212.112 x 144.224 um
     - 943.056 x 301.320 um
   * - Mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage (lines, branches)
     - 100%, 99.4%
     - 100%, 99.7%

Across the hierarchy: flat timing of the top with its routed slices passes
in every mode and corner (+46.7 ps setup at SS, +5.8 ps hold at FF); the sum
of the top's and a slice's drop at 1.25 times peak is at most 2.389%
against 3.0%; the top's clock tree meets its derived bounds (unshared clock
path to a slice register 881.8 ps against 970 ps, register skew 69.9 ps
against 100 ps); every scan chain of both routed netlists shifts; and no
control output is unknown after reset.

Known limits
------------

- The SRAM macros have only a typical view and no layout. Their arcs are
  derated by 10%; every figure through them is an estimate.
- Sign-off's DRC checks a fifth of each die's 10 um windows. ASAP7 has no
  antenna rules, and its LVS traces metal to the cells' pins without device
  extraction.
- ASAP7 has one set of extraction rules, so the three corners' SPEF files
  hold the same extraction.
- The timing views leave out exceptions given with ``-to`` or ``-through``,
  and the hand-off SDCs' reference pins can differ from sign-off's by a few
  ps (``doc/integration.rst``).
- The project's clock check reads the top's port skew 17 to 27 ps lower than
  sign-off does; sign-off's figures are the ones given above.
- The whole design has 505,831 cells as routed, 2.26 times the requirements'
  estimate of about 224,000, within the locked ceilings of each level; the
  specification's Size section gives the count unit by unit.
