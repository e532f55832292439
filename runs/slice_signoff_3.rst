Slice sign-off with the SRAMs on their own leaf buffers
=======================================================

The third routed slice gives each SRAM a clock buffer of its own, aims the
tree at 40 ps of slew and repairs hold at SS, TT and FF. It was built with
``make route-slice gds-slice views-slice landing-slice`` and judged with
``make signoff-slice``, which runs every group of checks. Only the static
drop and the run record failed::

   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 2.1569 % (at most 0.4), 15.1 mV at u_heap.g_level6_bank[1].u_sram.u_macro (117.088, 65.904)
     fail drop/VSS: 2.1439 % (at most 0.4), 15 mV at u_heap.g_level6_bank[1].u_sram.u_macro (117.088, 65.904)
   ERROR record       0 of 1 items passed
     error run: runs/signoff.csv has no row for fsr_slice: run once with --record, and commit it
   SIGNOFF FAIL fsr_slice (not signed off): 27 passed; failed: ir, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``slice_route_2.rst``)
     - After
   * - Setup slack, SS, TT, FF
     - +31.2 ps at SS
     - +46.6, +140.1, +190.3 ps
   * - Hold slack, SS, TT, FF
     - +2.1 ps at TT
     - +32.3, +18.5, +8.5 ps
   * - Worst register clock slew at TT
     - 81.2 ps, 48 pins over 60 ps
     - under 60 ps at every pin (31.0 ps by sign-off's figure)
   * - Clock skew, port skew
     - not reported
     - 33.0 ps, 16.3 ps
   * - Clock latency
     - not reported
     - 233.9 ps
   * - Router and deck violations
     - 0, 0
     - 0, 0 (44,687 markers in rules that stock blocks break)
   * - Cells placed, cell area, utilization
     - 58,831, 9,775 um2, 58%
     - 57,439, 9,663 um2, 57%
   * - Power at the full-churn workload
     - 56.8 mW
     - 56.9 mW, of which 43.4 mW macros
   * - Static drop, VDD
     - 2.16%, 15.1 mV
     - 2.16%, 15.1 mV

The shift and MBIST modes give the same hold figures as the functional mode.
Equivalence with the synthesized netlist and with the RTL, the netlist
simulations of every bench run, crossings, LVS, DRC on 66 of 330 windows and
mutants passed.

Open items
----------

The drop is the same as in the run before, since the grid did not change.
It sits at the small heap banks, which by their Liberty views draw 2.8 mW
each, 5.5 mW for a register file, plus the 0.4 mW that sign-off adds, and
which reach the grid only where two or three M5 straps cross their M4
stripes. The standard cells reach 2.25 mV (0.32%) at the 99th percentile.
The macro power, 43.4 mW of 56.9 mW, rests on the typical-only views and is
an estimate, so this figure is too. The grid is part of the floorplan
scripts. Denser M5 straps, with more M4 to M5 vias over the heap column,
are the next change to try there.

The record error asks for a row in ``runs/signoff.csv``, which a run with
``--record`` writes. This run was made without it.

The DRC deck ran on a fifth of the die, as sign-off chooses for a block of
this size. The other windows were not checked.
