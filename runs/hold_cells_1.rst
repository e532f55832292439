Hold cells and repair buffers by cause
======================================

Release 1.0 routed the slice with 5,254 hold cells and 4,040 repair buffers
beside its 46,759 synthesized cells (57,735 routed), and the top with 5,952
hold cells and 7,301 repair buffers beside its 28,130 (43,951 routed). This
record classes both kinds of cell by the path they serve, follows the
largest classes to their causes, and gives the counts after the fixes.

The classes come from ``make classify-repairs`` (``scripts/classify_repairs.tcl``)
on the routed DEF and SPEF of each level. It follows every chain of hold
cells from its driver to the pins past it, takes the worst early path at FF
through those pins, and names the class by the path's ends: an SRAM pin, a
slice pin, a data or scan port, or two registers, which it splits into scan
hops (SI) and functional paths and then by whether both registers hang on
the same leaf net, on leaves of the same kind, or one behind a clock gate
and one on a free branch. Repair buffers are classed by what their chain
drives: SRAM pins, slice pins, ports, more than 12 loads (fanout), more
than 60 um of span (long wire), or else logic. The script stops with an
error on a layout that it cannot read and on one without hold cells (both
tried on ``build/missing.def`` and on the placed slice).

Causes
------

*Scan hops between leaves (slice).* The slice's chains are stitched by
location after the first global placement, before timing-driven placement
and long before the tree. On the release layout 4,079 of its hold cells
sat on QN to SI hops, nearly all between flops on different leaves, most of
them under different clock gates. Such a hop carries the unshared part of
the two clock paths into its hold check, with the 5% derates on it:

::

   126.20 ^ u_drain.g_entry[2].stored[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   164.26 v u_drain.g_entry[2].stored[14]$_DFF_P_/QN
   179.68 v hold12009/Y (BUFx2_ASAP7_75t_R)
   147.27 ^ u_drain.g_entry[1].stored[16]$_DFF_P_/CLK
    -10.54    clock reconvergence pessimism
     25.67   slack (MET)

Without its cell this hop had about 10 ps of hold at FF, so it was padded
only because repair aimed at 12 ps beyond the 8 ps hold uncertainty. The
fix stitches the chains again in the tree stage, once the leaves are known
(``flow/common/scan_restitch.tcl``): the flops are grouped by leaf net, the
leaves are cut from left to right into 16 chains of equal length, and each
chain runs down through the leaves of its left half and up through those
of its right half, each leaf's flops in nearest-neighbour order. Only 875
of the 12,867 hops then change leaf. The chains keep their pins, their
lock-up latches and a length of 804 or 805.

*Scan hops between leaves (top).* The top's chains are ordered by clock
branch before the tree, and about 4,250 of the 12,114 hops still crossed
leaves once the tree stood. The tree stage now orders each chain's own
flops leaf by leaf, from the leaf with the latest clock arrival to the
earliest, so that no hop between leaves is captured later than it is
launched (``flow/common/scan_reorder.tcl``), and writes the new order over
the stitch record that the scan shift test reads. In top 4, 1,446 hops
still cross leaves.

*Repair margins.* Both levels repaired hold to 12 ps (the top's routed ECO
to 11 ps) on top of the constraints' 8 ps hold uncertainty. Every class
ended with a mean hold slack of 25 ps to 40 ps at FF, so the margin is now
8 ps at both levels and in the top's ECO. The data inputs of the top keep
their extra margin of 15 ps for the reference pin that sign-off picks. Cut to
10 ps (top 4, on the 10.1 ps shift measured on the trunk's first layout),
sign-off read ``rpt_tready`` to ``u_report.trailer_loaded`` 18 ps below the
flow and failed hold at FF by 0.08 ps.

*Placement's own repair.* 3,503 of the slice's repair buffers and 5,523 of
the top's were put in by timing-driven global placement, which keeps its
repairs by default. Most of them ended with over 150 ps of setup slack.
Kept out (``-keep_resize_below_overflow 0``, slice 2), the slice's later
repair put most of the buffers back, and with the hold delay cells of the
same run its flow setup fell to +10.1 ps at SS. At the top
the placed repair then put in 2,317 buffers for slew and load, and the tree
stage's setup repair 6,998, so the routed count barely moved (top 3 against
top 4). Both levels keep the placer's repairs.

*Data inputs and register paths between leaves (top).* The desc inputs are
constrained with a minimum input delay of 0 at the mean clock arrival, and
their port registers stand at that arrival, so each of the 640 bits needs
about 30 ps of delay. The top's register paths between leaves of different
branches carry the 5% derates over some 400 ps of unshared trunk and branch,
and the cells that repair puts in for them leave about 30 ps of hold at FF. Neither is changed here; both would need
a change of the constraints or of the trunk.

Hold cells by class
-------------------

Release 1.0 is the layout of ``signoff_all_2.rst``. The slice after is
slice run 3 below, the layout of the committed scripts. The top after is top
run 5, the committed scripts on the views of that slice.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice, release 1.0
     - Slice, after
     - Top, release 1.0
     - Top, after
   * - SRAM inputs
     - 186
     - 208
     - n/a
     - n/a
   * - Slice pins
     - n/a
     - n/a
     - 62
     - 90
   * - Data input ports
     - 750
     - 789
     - 1,989
     - 1,945
   * - Scan input ports
     - 68
     - 62
     - 4
     - 0
   * - Scan hops, other leaf
     - 3,522
     - 281
     - 1,666
     - 826
   * - Scan hops, gated and free branch
     - 555
     - 69
     - 28
     - 270
   * - Scan hops, same leaf
     - 2
     - 0
     - 3
     - 0
   * - Functional, other leaf
     - 151
     - 228
     - 2,028
     - 2,077
   * - Functional, gated and free branch
     - 20
     - 51
     - 160
     - 587
   * - Functional, same leaf
     - 0
     - 0
     - 12
     - 118
   * - **Total**
     - **5,254**
     - **1,688**
     - **5,952**
     - **5,913**

Repair buffers by class
-----------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Slice, release 1.0
     - Slice, after
     - Top, release 1.0
     - Top, after
   * - SRAM pins
     - 181
     - 186
     - n/a
     - n/a
   * - Slice pins
     - n/a
     - n/a
     - 829
     - 1,425
   * - Ports
     - 733
     - 738
     - 126
     - 14
   * - Fanout over 12
     - 2,410
     - 2,424
     - 1,164
     - 866
   * - Long wire over 60 um
     - 41
     - 48
     - 4,865
     - 4,969
   * - Logic
     - 675
     - 693
     - 317
     - 299
   * - **Total**
     - **4,040**
     - **4,089**
     - **7,301**
     - **7,573**

Runs
----

Flow figures are the flow's own final timing on extracted wires: setup at
SS, hold at the worst corner (FF). Cells are the routed cells of the level
without fillers and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Repair buffers
     - Routed cells
     - Setup, hold
   * - Slice, release 1.0
     - none
     - 5,254
     - 4,040
     - 57,735
     - +38.1 ps, +6.0 ps
   * - Slice 1
     - scan chains stitched again by leaf
     - 1,418
     - 4,198
     - 53,692
     - +17.6 ps, +13.1 ps
   * - Slice 2
     - as 1, with hold delay cells in hold repair and placement's repairs
       kept out
     - about 1,260
     - not classed
     - 53,192
     - +10.1 ps, +12.0 ps
   * - Slice 3
     - as 1, leaves' flops in nearest-neighbour order, hold margin 8 ps,
       setup margin 20 ps
     - 1,688
     - 4,089
     - 53,895
     - +38.2 ps, +8.2 ps
   * - Top, release 1.0
     - none
     - 5,952
     - 7,301
     - 43,951
     - +29.7 ps, +11.5 ps
   * - Top 1
     - chains ordered leaf by leaf (nearest neighbour), margins 8 ps
     - 6,280
     - 7,420
     - 44,187
     - +24.1 ps, +12.9 ps
   * - Top 2
     - leaves from late to early, data inputs' extra margin 10 ps
     - 5,258
     - 7,523
     - 43,562
     - +29.6 ps, +8.2 ps
   * - Top 3
     - as 2 on the views of slice 3, placement's repairs kept out
     - 4,882
     - 7,136
     - 43,553
     - +21.7 ps, +8.2 ps
   * - Top 4
     - as 2 on the views of slice 3
     - 5,758
     - 7,573
     - 44,133
     - +27.6 ps, +8.0 ps
   * - Top 5
     - as 4, data inputs' extra margin back at 15 ps (the committed scripts)
     - 5,913
     - 7,573
     - 44,288
     - +18.8 ps, +8.0 ps

Slice 2 lost its setup on a heap path whose end had taken a hold delay cell
(HB1xp67, 89 ps at SS) and on paths that placement's repair had buffered, so
neither change was kept. In slice 1 and slice 3 the flow's setup moved by
20 ps between two layouts of the same netlist, so the slice now repairs
setup to 20 ps.

Top 1 ordered each chain's leaves by nearest neighbour. The hops between
leaves of different branches then drew more cells than before, which led to
the order by arrival of top 2. Tops 2 to 4 differ by up to 900 hold cells,
though they differ only in the slice views or in one placement option, so
one layout cannot tell a change of a few hundred cells.

Sign-off and checks
-------------------

Each level was run as ``flock /var/cache/tomtit-fsr/signoff.lock signoff run
CONFIG --only slack,electrical -j 4`` on the final layouts (the slice with
``signoff/fsr_slice.toml``, the top with the limits and the slice views that
``make signoff-top`` joins):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Electrical
   * - Slice 3
     - +48.1 ps (release +48.2 ps)
     - +7.8 ps (release +5.8 ps)
     - 19 of 19 pass
   * - Top 4
     - +51.5 ps
     - -0.08 ps, ``rpt_tready`` (FAIL)
     - 19 of 19 pass
   * - Top 5
     - +45.8 ps (release +48.0 ps)
     - +4.4 ps, ``rpt_tready`` (release +10.6 ps)
     - 19 of 19 pass

``make check-slice-routed`` passes on slice 3 (16 chains of 804 or 805
flops, every scan flop chained, reserved M6 tracks free), and ``make
test-netlist-final`` passes on the routed netlists of slice 3 and top 5:
scan shift through all 16 slice chains and all 32 top chains, the broken
copy failing on exactly its three chains, and the reset X checks.

What was not done or not checked
--------------------------------

The aims of release 1.1 are met only for the slice's hold cells (1,688
against 2,600). The slice's routed cells (53,895) stay over 50,000, the
top's hold cells (5,913) over 3,000 and its routed cells (44,288) over
39,000 and above release 1.0. At the top the data inputs (1,945 cells) and
the register paths between leaves (2,783) remain, whose causes are named
above and left as they are.

Not run on these layouts: the whole sign-off runs, port skew and the clock
checks (``clocks``, ``make check-clock``, ``make flat-clock``), the IR runs
and ``make check-ir``, flat timing, DRC and LVS. The grid, the pins, the
outlines and the bumps are those of release 1.0, but both levels were
placed again and their trees, chains and cells have moved, so those figures
are unchecked.

Top 5 passes sign-off's slack and electrical groups, but its hold at FF
(+4.4 ps, ``rpt_tready`` to ``u_report.reply_read[0]``, then
``desc0_data[286]`` at +6.0 ps) misses the aim of +5 ps. The data inputs
are now repaired to 8 ps plus 15 ps in the flow, 3 ps less than in release
1.0, and sign-off's reference pin takes up to 18 ps of that. A larger extra
margin for the data inputs alone (18 ps) would restore the release's 26 ps
for them; it was not run.

The global-route stage's hold repair put in about ten cells an endpoint at
both levels (890 cells for 67 endpoints in slice 3), which was not traced.
