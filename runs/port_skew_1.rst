Port skew and hold on the release layout
========================================

The release 1.0 layout (``runs/signoff_all_2.rst``) was read by the
project's clock check and by its whole top sign-off run, and the two
disagreed on the port skew of ``clk`` by 17 to 27 ps. Its worst hold path
(``u_feed1.stage[1][9]`` to ``u_feed1.stage[1][28]``, a scan hop) was
repaired by the flow to its 11 ps margin and read 0.4 ps lower by sign-off.
Both were traced on that layout, in scratch sessions at four threads, against
the sign-off run's own script, log, ``sta.tsv`` and ``report.json``. No
layout was rebuilt and no sign-off run was made.

Port skew
---------

Sign-off reads each register's latency as the midpoint of its early and late
arrival at its active edge. Its mean is that of all 12,180 ``clk`` sinks of
the top (registers and the 32 scan lock-up latches, without the slices and
the clock gates), and its port skew is the distance of the furthest of the
829 port registers from that mean::

  port_skew/func/SS/clk  0.025822 ns (at most 0.05), u_ingress1.ready_q$_DFF_PN0_/CLK at 0.5665, mean 0.5407; 0 of 829 port registers over
  port_skew/func/FF/clk  0.0331 ns (at most 0.05), u_ingress1.ready_q$_DFF_PN0_/CLK at 0.3793, mean 0.3462; 0 of 829 port registers over

The check took the late arrival and the mean of the port registers alone
(572.9 ps at SS). The port registers sit later than the whole tree, by
12.5 ps at SS and 27.5 ps at FF on sign-off's wires, so that mean hid most of
the skew.

The wires differed too. The check read the router's SPEF of the finish
stage. Sign-off extracts the DEF with OpenROAD after giving the cut layers
the kit's via resistance, which the technology LEF leaves out. Timed on each
SPEF with the same libraries and constraints, the midpoint latencies
compare with sign-off's ``sink`` lines as follows, at SS:

.. list-table::
   :header-rows: 1

   * - Wires
     - Port registers, mean (range)
     - Every sink, mean
   * - Router's SPEF (``6_final.spef``)
     - -18.4 ps (-25.0 to -14.0)
     - -6.9 ps
   * - OpenROAD, no via resistance
     - -20.2 ps
     - -18.4 ps
   * - OpenROAD with the kit's via resistance
     - +0.03 ps (-0.06 to +0.11)
     - -0.06 ps

The last SPEF equals sign-off's ``parasitics/SS.spef`` but for its date line.
Given the same cut resistance, the router's own extraction changed none of
the latencies.

The check now measures as sign-off does: midpoint latencies, the mean of
every sink, port registers found on timed paths from clocked data inputs and
to clocked outputs, and a TT session beside SS and FF. Its wires come from
``scripts/check_clock_extract.tcl``, which extracts the routed DEF with
OpenROAD and the via resistance of the kit's ``setRC.tcl`` (55 s at four
threads). The router's extraction stays for the flow.

.. list-table::
   :header-rows: 1

   * - Reading
     - SS
     - TT
     - FF
   * - Check before, router's SPEF (release run's ``make check-clock``)
     - 8.7 ps
     - not run
     - 8.6 ps
   * - New measure, router's SPEF (``make check-clock-top-ss
       CHECK_TOP_SPEF=build/top_flow/results/6_final.spef``)
     - 11.3 ps
     - not run
     - 24.6 ps
   * - New check (``make check-clock``)
     - 25.8 ps
     - 32.0 ps
     - 33.1 ps
   * - Sign-off (``report.json``, clocks)
     - 25.8 ps
     - 32.1 ps
     - 33.1 ps

The check's mean is 540.7 ps at SS, 416.9 ps at TT and 346.2 ps at FF, as
sign-off's. Both count 829 port registers; the sets were not compared name
by name. The 40 ps aim holds at every corner, with 6.9 ps to spare at FF.

The new wires also move the other figures of the top's check a little:
unshared path 881.8 to 889.1 ps, slice pin offsets -14.9 to +0.2 ps before
and -15.9 to -5.8 ps after, register skew 69.9 to 69.6 ps, ``tck`` insertion
405.3 to 403.9 ps and ``tck`` skew 67.8 to 67.2 ps. Every one stays within its
bound.

``make check-clock-negative`` passed with the new cases. The left port
registers 100 ps late read 114.8 ps late at SS and 126.2 ps at FF, and every
register behind the other branches 100 ps late lifts the mean to 630.5 ps
and reads the port registers 82.7 ps early. The slice pin, ``tck`` and
Liberty cases failed as before, and a missing SPEF failed with ``wires not
read``.

Hold
----

The worst path was timed in the flow's setup and in sign-off's, changing one
thing at a time, in the router. Sign-off's own figure is from its ``sta.tsv``
at FF.

.. list-table::
   :header-rows: 1

   * - Session
     - Slack
   * - Flow's finish stage: SS and FF loaded, router's SPEF, flow's
       constraints after the tree
     - +11.55 ps
   * - FF alone, router's SPEF, flow's constraints
     - +11.55 ps
   * - FF alone, router's SPEF, committed constraints
     - +11.55 ps
   * - FF alone, sign-off's SPEF, flow's constraints
     - +10.63 ps
   * - FF alone, sign-off's SPEF, committed constraints
     - +10.63 ps
   * - Sign-off (OpenROAD)
     - +10.65 ps

Loading several corners, the clock reference pin and the constraints move
nothing on this path, and the two timers agree within 0.1 ps on the five
worst paths of every class. The extraction makes the whole 0.9 ps. Both
clock paths arrive later on sign-off's wires (launch 309.2 to 320.6 ps,
capture 353.9 to 366.7 ps), the capture side by 1.4 ps more. The
reconvergence credit grows by 1.2 ps (38.5 to 39.7 ps), and the launch
register's clock to output is 0.8 ps faster. The routed repair's last round
ended at +11.05 ps (``eco.log``), and the finish stage's fresh extraction
reads +11.55 ps, so the 0.4 ps quoted against the margin is the sum of these
two steps.

``make check-clock-hold`` (``scripts/check_clock_hold.tcl``) compares the
flow's reading with sign-off's setup on the check's extraction, by class, on
the five worst paths of each as sign-off reads them:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst, sign-off's setup
     - Change from the flow
     - Margin
   * - Slice boundary
     - +33.47 ps
     - +1.02 to +1.23 ps
     - 11 ps
   * - Port registers (``desc1`` inputs)
     - +10.90 ps
     - -14.49 to -15.29 ps
     - 26 ps
   * - Scan hops
     - +10.63 ps
     - -0.25 to -0.92 ps
     - 11 ps
   * - SRAM inputs
     - none at the top
     -
     -
   * - Top registers
     - +11.93 ps
     - -0.10 to -14.54 ps
     - 11 ps

The check fails on the top registers: ``u_steer.lane1_data[22]`` to
``g_column[2].u_column.slice_lane1_data[22]`` reads 26.46 ps in the flow and
11.93 ps in sign-off's setup. Over every path that sign-off reads below
30 ps, the largest drops from the flow are 20.6 ps (top registers, 11 paths
of 11 ps or more), 20.9 ps (scan hops, 3 paths) and 16.2 ps (port
registers, within their 26 ps). Twelve of the 14 paths of the first two
classes run from ``u_steer``, on the centre branch, to registers of columns
2 and 3. At SS, sign-off's
wires clock ``u_steer`` about 6 ps earlier than the router's and columns 2
and 3 about 9 and 15 ps later. These paths passed sign-off only because the
flow read them with more than their margin.

At the slice, timed at FF alone with its committed constraints, the
five worst paths of each class move by +0.2 to +3.4 ps (ports), -0.7 to
+0.4 ps (registers), -2.3 to -1.4 ps (SRAM inputs) and -1.3 to -0.3 ps (scan
hops) from the flow's SPEF to sign-off's, and no path that sign-off reads
below 30 ps loses more than 3.5 ps. The slice's repair margin of 12 ps
covers that.

So the flow's margin covers the difference on the slice, on the top's slice
boundary, port registers and scan hops within a branch, but not on hold paths
between the centre branch and the outer columns. The flow's routed repair
still times on the router's extraction, and ``flow/`` was left as it is. A
repair on wires extracted as here, or a margin of about 22 ps on those paths,
would close the gap.

Not run
-------

No layout stage or sign-off run was made. Hold was compared at FF in the
functional mode alone, the slice with its committed constraints rather than
its flow's. The slice pins' and ``tck`` figures and ``make flat-clock`` keep
their own wires and were not compared with sign-off.
