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
     - the slice's CTS database, and the top's routed database with its
       SPEF once it exists
     - insertion delay at most 300 ps, skew at most 100 ps, at SS
     - a clock is out of bounds or has no arrivals, or the top's SPEF is
       missing

IR sum
------

Both drops come from the levels' own sign-off runs at 1.0 times the peak
workload's power (the full-churn run), so both are scaled by 1.25. The
slice's run is fed at the top's landing points. The top's run counts each
slice at the power of the slice's own run, which sign-off puts on the slice's
M6 straps at its centre, so the top's figure at a slice already includes the
drop along those straps; adding the slice's own worst drop counts that part
twice, which errs on the safe side. The worst drop of each rail inside the
slice is added to the top's drop at each instance. A share over 2.0% for the
top or 0.4% for the slice, both at 1.0 times, is flagged but does not fail
the check. ``make check-ir-placed`` makes the same sum on the top's own
estimate at placement (``make ir-top``), before a top sign-off run exists.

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
not counted as sinks. A pin behind a clock inverter is found by its falling
edge arriving first, and its arrival is taken half a period earlier.

The slice is read at its tree stage with wires estimated from the placement.
The top is read routed, with the flow's SPEF, because its tree nets run in
the full spine: on the same tree the placement estimate gave 27 ps of skew
among the top's registers and the routed layout 236.6 ps. The slices' clock
pins are listed as ``partitions`` and are not counted as sinks, since the
registers behind them come later by the slice's own tree, which the top's
tree allows for. Those registers are measured by ``make flat-clock``.

The bounds were derived for the slice's own tree. The top's registers are
balanced against the latest register in each slice (the slice pin's arrival
plus the maximum clock tree path of its Liberty, about 250 ps at SS), and
the trunk reaches the slice pins after about 360 ps, so the top's insertion
cannot come within 300 ps. No bound has been derived for the top's tree or
the whole tree, and their figures stand in ``signoff/pending``.

Flat timing
-----------

Sign-off times each level on its own, and the top reads the slice through
its Liberty view, so no sign-off run sees a path that crosses a slice pin
with both clock trees in it. ``make flat-timing`` times the whole design
instead. It links the top's final netlist with the slice's final netlist in
each of the eight instances, reads the top's SPEF, and reads the slice's SPEF
once for each instance with ``read_spef -path``. Each session times one mode
at one corner (``func``, ``shift`` and ``mbist``, at SS and FF) with the top's
mode SDC and propagated clocks. Two sessions run side by side with two
threads each. A session takes about half a minute and 2.6 GB.

By default the inputs come from the whole sign-off runs of both levels
(``layout/final.v`` and ``parasitics/SS.spef`` or ``FF.spef`` under
``build/signoff/fsr_top_full`` and ``build/signoff/fsr_slice_full``), and the
summary prints the slacks of both runs' ``report.json`` beside the flat ones.
``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_SLICE_NETLIST``,
``FLAT_SLICE_SPEF``, ``FLAT_PORT_SDC`` and ``FLAT_SIGNOFF_REPORTS`` point it elsewhere, for
example at the top flow's own results before a top sign-off run exists.

The top's constraints see only the slice's pins, so the session adds what
the slice's own constraints hold inside it. The four SRAM masters get the
10% cell derate of ``fsr_slice.sdc``. The slice's crossings between ``clk``
and ``wrck`` are crossings between ``clk`` and ``tck`` at the top, and get the
slice's bound of one ``clk`` period without clock latency and no hold check.
The session fails if such a crossing ends in the top. The top's constraints
also take setup off the paths to the slices' ``scan_in`` pins outside the
shift mode; those are hierarchical pins here, which paths pass, so the
session gives the same exception through them.

Port budgets count from the clock pin nearest the mean arrival of the
registers. At the top, sign-off counts the top's own registers, the slices
being blocks; flat, the slices' registers would join the mean and draw it
about 100 ps earlier. So each session replaces the port delays that the
top's constraints give with those of the top's own sign-off run, with the
same reference pins (``FLAT_PORT_SDC``, by default the run's
``timing/MODE/CORNER/effective.sdc``, whose times are in ns). It stops on a
port delay line that it cannot read.

A session fails when a path group has negative setup or hold slack, an
endpoint is unconstrained, a level has drivers without parasitics (a driver
whose net reaches no other pin is left out), the top does not link or a slice
instance is linked as a cell, or an input is missing or unreadable. Each
session writes ``flat_timing.log``, the worst paths (``setup.rpt``,
``hold.rpt``), every failing endpoint with its place (inside the top, inside
a slice, or across the slice pins) and the annotation report to
``build/flat_timing/MODE_CORNER/``. SRAM delays rest on their typical-only
views, so every slack through an SRAM is an estimate.

The ``func`` session at SS also measures the whole ``clk`` tree: the latest
rising arrival at every register and SRAM clock pin of the top and of each
slice, with the arrival at each slice's ``clk`` pin, and the insertion delay
and skew of the top, of each slice and of the whole tree, against the bounds
of ``scripts/check_clock.tcl``. These figures do not decide the session's
timing verdict. ``make flat-clock`` runs that session alone and passes only
on its ``flat_clock: PASS`` line. The whole tree cannot meet the 300 ps
insertion bound, for the reason given under clock bounds, and its figures
stand in ``signoff/pending``.

To see the checks fail, run ``make flat-timing-negative``. It points
``flat-timing`` at a missing sign-off report, runs a session without the
slice netlist, runs one with the slice's SPEF cut after half of its nets
(which must fail at each of the eight slices and not at the top), runs one
with ``tests/cases/flat_tight_clock.sdc`` (600 ps of setup uncertainty, which
must fail more endpoints than the plain session), and runs one with
``tests/cases/flat_late_clock.sdc`` (``clk`` 400 ps late at its source, which
must fail the insertion bound 400 ps later).
