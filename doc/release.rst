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
