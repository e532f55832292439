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
     - the slice's CTS database, and the top's routed database and DEF once
       they exist
     - the slice: insertion delay at most 300 ps, skew at most 100 ps, at
       SS; the top: the bounds of *Top clock distribution* (unshared clock
       path across the slice pins, port skew at SS, TT and FF, slice pin
       offset, register skew, ``tck``)
     - a figure is out of bounds or cannot be measured, or the top's
       extraction fails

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

``make check-clock`` measures the latest rising arrival at every register
clock pin of each level. Arrivals carry the late derate, and clock gates and
latches are not counted as sinks of a tree. A pin behind a clock inverter is
found by its falling edge arriving first, and its arrival is taken half a
period earlier.

The slice is read at its tree stage with wires estimated from the placement,
and its own tree must stay within 300 ps of insertion and 100 ps of skew at
SS. The insertion bound keeps the cost of 5% OCV on each side of the slice
boundary to 30 ps. The skew bound is a third of the 320 ps that the decision
stage leaves at SS.

The top is read routed because its tree nets run in the full spine: on the
same tree the placement estimate gave 27 ps of skew among the top's
registers and the routed layout 236.6 ps. Its wires are extracted first
(``scripts/check_clock_extract.tcl``, into
``build/checks/fsr_top_routed.spef``) by OpenROAD from the routed DEF, with
the kit's via resistance on the cut layers, which is how sign-off extracts
them. The router's own SPEF reads the port registers' clock 18 ps early at
SS (``runs/port_skew_1.rst``). ``CHECK_TOP_SPEF`` points the check at
another SPEF. The slices' clock
pins are not counted as sinks. The top's tree is judged against the bounds
below instead, which are derived in Top clock distribution. Here a register
is any cell with a clock pin that is neither a block nor a clock gate. The
check walks the netlist from each slice pin through logic alone to the top's
registers of ``clk`` on paths through that slice. It traces every clock pin
up through buffers, inverters and clock gates to the clock port, which gives
the last cell that two clock paths share.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Bound
     - Corners
   * - Unshared path
     - for each slice, the worst top register on its pins: the register's
       arrival and the slice pin's arrival, each less the arrival at their
       last shared cell, plus the slice's latest internal clock path
     - 970 ps
     - SS
   * - Port skew
     - latency of the latest port register less the mean latency of every
       ``clk`` sink, and that mean less the earliest port register
     - 40 ps each
     - SS, TT and FF
   * - Slice pin offset
     - mean arrival of the top's registers on a slice's pins, less the slice
       pin's arrival and 246 ps
     - within 50 ps either way
     - SS
   * - Register skew
     - the top's own rising-edge registers of ``clk``, latest less earliest
     - 100 ps
     - SS
   * - ``tck`` insertion
     - latest of the top's ``tck`` registers
     - 500 ps
     - SS
   * - ``tck`` skew
     - the top's ``tck`` registers and each slice's ``wrck`` pin at its
       arrival plus the slice's latest internal ``wrck`` path, latest less
       earliest
     - 100 ps
     - SS

The slice's latest internal clock path is the largest value in the rise
tables of the ``max_clock_tree_path`` arcs of its ``clk`` or ``wrck`` pin, in
the slice Liberty view that the check reads. The 246 ps is the mean arrival
of the slice's own port registers behind its pin, which is the arrival of the
reference pin of the slice's port budgets in the slice's sign-off run.

The port skew is measured as sign-off measures it. A sink is a register or
latch of ``clk`` outside the blocks, at its active edge, and its latency is
the midpoint of its early and late arrival there, less the time of that
source edge. A port register is a sink that captures from a data input with
an input delay, or launches to an output with an output delay, on a timed
path. The other figures take the latest rising arrival. The TT and FF
sessions read the libraries and the slice's view of their corner with the
same SPEF, and judge the port skew alone.

Each figure is printed on one line with PASS or FAIL, the figure, its bound
and where the worst case lies. The check fails when a figure is out of bounds
or cannot be measured, for example when a clock path breaks, an arrival is
missing or the Liberty view has no ``max_clock_tree_path`` arc for the pin.
The logs are ``check-clock-slice.log``, ``check-clock-extract.log`` and
``check-clock-top-ss.log`` (``-tt``, ``-ff``).

To see the check fail, run ``make check-clock-negative``. It runs the top as
constrained at SS and FF, then these cases, each of which must fail:

* ``tests/cases/clock_late_port_registers.sdc`` sets 100 ps on the clock
  wires of the left end's port registers, which must fail the late port
  skew at SS and FF and the register skew. (60 ps served on the tree from the
  ``clk`` pin; on the trunk the left port registers are 509 of the 832, so
  60 ps moves their side only 23 ps from the mean.)
* ``tests/cases/clock_late_slice_pin.sdc`` sets 200 ps on the wire into
  ``u_slice3/clk``, which must fail that slice's unshared path and pin offset
  and move both by about 200 ps.
* ``tests/cases/clock_late_tck.sdc`` delays ``tck`` by 100 ps at its source
  and the wire into ``u_slice5/wrck`` by 150 ps, which must fail the ``tck``
  insertion, moved by 100 ps, and the ``tck`` skew.
* ``tests/cases/clock_late_other_registers.sdc`` sets 100 ps behind every
  branch buffer of the trunk that feeds no port register, which lifts the
  mean by about 90 ps and must fail the early port skew at SS.
* A copy of the slice's SS view without its ``max_clock_tree_path`` arcs must
  leave the unshared paths and the ``tck`` skew unmeasured.
* A missing SPEF must fail the check.

A clock latency set on a register pin is dropped once the clock is
propagated, so the cases set the wire's delay with ``set_assigned_delay``,
which takes the place of the wire's routed delay of a few ps. On the
present layout the register skew fails as constrained too, so its case shows
the failure but no change.

Hold by path class
------------------

``make check-clock-hold`` times the hold of the routed top at FF twice. The
first session reads it as the flow's finish stage does: SS and FF in one
session, the router's SPEF and the flow's constraints after the tree, with
``scan_en`` and ``test_mode`` free. The second reads FF alone on the check's
extraction with the committed functional constraints, as sign-off does. The
endpoints are sorted into slice boundary, port registers, scan hops, SRAM
inputs and the top's other registers, and the five worst paths of each class
in the second reading are printed with the first reading's slack beside them
(``CHECK_HOLD_PATHS`` sets the count). A path's drop from the first reading
to the second must stay below the margin that the flow repairs it to, which
is 11 ps, or 26 ps from the data inputs whose hold the routed ECO repairs
15 ps further. The top holds no SRAM, so that class is empty there. A class
fails when one of its listed paths drops by its margin or more, and the
check fails when nothing is timed or the first reading is missing or
unreadable. The logs are ``check-clock-hold-flow.log`` and
``check-clock-hold.log``.

On the release layout the check fails on the top's registers, where paths
from the centre branch to the column branches drop by up to 14.5 ps among
the listed ones (``runs/port_skew_1.rst``). It is not part of ``make
checks``.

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
slice, with the arrival at each slice's ``clk`` pin. It judges the top's tree
against the bounds of ``make check-clock`` (see Clock bounds), with the
slices' real registers in place of their Liberty view. The slice's latest
internal clock path is then its latest clock pin less the arrival at its
``clk`` pin. The pin offset compares the mean of the top's registers on a
slice's pins with the mean arrival of the slice's rising-edge registers, from
which the slice's port budgets count. Each ``wrck`` pin counts at the slice's
latest ``wrck`` register. The netlists carry no pin places, so the port skew
is left to ``make check-clock``. The whole tree's insertion (its latest clock
pin) and skew (latest less earliest, over the top and every slice) are
reported without a bound. These figures do not decide the session's timing
verdict. ``make flat-clock`` runs that session alone and passes only on its
``flat_clock: PASS`` line.

To see the checks fail, run ``make flat-timing-negative``. It points
``flat-timing`` at a missing sign-off report, runs a session without the
slice netlist, runs one with the slice's SPEF cut after half of its nets
(which must fail at each of the eight slices and not at the top), runs one
with ``tests/cases/flat_tight_clock.sdc`` (600 ps of setup uncertainty, which
must fail more endpoints than the plain session), and runs one with
``tests/cases/flat_late_clock.sdc`` (``clk`` 400 ps late at its source, which
must move the whole tree's insertion by 400 ps and leave every clock bound as
it was), and runs one with ``tests/cases/clock_late_slice_pin.sdc``, which
must fail the unshared path and the pin offset of ``u_slice3`` and move both
by about 200 ps.
