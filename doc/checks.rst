Project checks
==============

These checks cover the targets of the specification that sign-off does not
measure. Each reads the databases and reports as they stand, prints its
progress, and ends on a PASS or FAIL line. A missing or unreadable input is a
failure. Run the flow stages and the slice's sign-off first. Logs are written
to ``build/checks/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Limit
     - Fails when
   * - ``make check-ir``
     - the top's drop maps (``build/top_flow/reports/ir_*.csv``), the slice's
       sign-off drop maps and ``report.json``
     - 3.0% per rail at 1.25 times peak power, top plus slice
     - any slice instance and rail sums above 3.0%
   * - ``make check-slvt``
     - the final netlist of each level, else its latest placed DEF, else its
       synthesized netlist
     - SLVT at most 25% of the logic cells at each level
     - a level is over 25%, or has no netlist
   * - ``make check-slice-routed``
     - ``build/slice_flow/5_final.odb``
     - slice floorplan settings
     - metal above M6, metal on a reserved M6 track, a signal pin off the
       spine edge or off M5, utilization outside 0.45 to 0.65, or scan chains
       other than 16 from ``scan_in`` to ``scan_out`` of at most 850 flops
   * - ``make check-top-floorplan``
     - ``build/top_flow/results/3_place.odb``
     - top floorplan settings
     - a channel over 12 um, a spine other than 12 um, an end block over
       30 um, a slice whose pins do not face the spine, a pin off its
       interface's edge, or a top cell over a slice
   * - ``make check-clock``
     - the CTS database of the slice, and of the top once it exists
     - insertion delay at most 300 ps, skew at most 100 ps, at SS
     - a clock is out of bounds or has no arrivals

IR sum
------

The slice's drop comes from its own sign-off run, fed at the top's landing
points at 1.0 times the peak workload's power (the full-churn run), so it is
scaled by 1.25. The top's run assumes each slice at ``ir_slice_power_mw``
times ``ir_scale`` (``flow/top/settings.tcl``). Where the slice's own run draws
more, the top's drop is raised by that ratio, which overstates the top's own
cells. No credit is taken for a slice that draws less. The worst drop of each
rail inside the slice is added to the top's worst drop at each instance. A
share over 2.0% for the top or 0.4% for the slice, both at 1.0 times, is
flagged but does not fail the check.

To see the check fail, run ``make check-ir-negative``. It writes calm copies
of the maps with ``tests/cases/ir_raised_drop.py`` (which must pass), raises
``u_slice3`` VSS to 4.0% (which must fail there alone), and takes away one
map (which must fail).

Clock bounds
------------

Sign-off judges the port registers. This check reports the whole tree. The
insertion bound keeps the cost of 5% OCV on each side of the slice boundary
to 30 ps. The skew bound is a third of the 320 ps that the decision stage
leaves at SS. Arrivals carry the late derate, and clock gates and latches are
not counted as sinks.
