Top floorplan
=============

The top (``fsr_top``) places its eight slices in two rows of four around a
horizontal spine. The lower row (``u_slice0`` to ``u_slice3``, left to right)
stands in R0 and the upper row (``u_slice4`` to ``u_slice7``) is mirrored
about the x axis, so that the pins of every slice face the spine. Vertical
channels separate the columns, and an end block at each end of the spine
holds the ingress of its MAC, its hash unit and the side pins. The top's own
cells sit only in the spine, the channels and the end blocks. No row runs
under a slice.

The scripts are in ``flow/top/``, and every number that they use is in
``flow/top/settings.tcl``. The slice size is read from the slice abstract, so
the die follows the slice without edits. The figures below come from the
slice flow's abstract (212.112 um by 144.224 um) and the first synthesized top
netlist.

Sizes
-----

The columns are stepped on a grid of 0.432 um, the least common multiple of
the site width (0.054 um) and the M5 pitch (0.048 um), so every slice has its
M5 pins on the top's M5 tracks and its edges on whole sites. Both the end
block and the column step are rounded down to that grid, so that no channel
grows past its limit. The rows start on a grid of 0.192 um, the least common
multiple of the M4 and M6 pitches. The slice height is 0.032 um more than a
multiple of 0.192 um, so a mirrored copy one spine above keeps its M6 straps
and reserved tracks on the top's M6 tracks. The floorplan script checks both
and stops if a pin or strap is off track.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Slice, W x H
     - 212.112 x 144.224 um
     - slice abstract
   * - End block
     - 29.808 um
     - 30 um rounded down to 0.432 um
   * - Column step
     - 223.776 um
     - W + 12 um rounded down to 0.432 um
   * - Channel
     - 11.664 um
     - column step - W
   * - Spine
     - 12.000 um
     - exact
   * - Lower row at
     - y = 0.384 um
     - die margin of one row (0.27 um) rounded up to 0.192 um
   * - Die
     - 943.056 x 301.320 um
     - 2 x 29.808 + 3 x 223.776 + W, and 2 H + 12 um, each on whole sites
       and rows plus the margin

The margin of 0.216 um (four sites) at the sides and 0.27 um (one row) at top
and bottom keeps the rails and the via enclosures of the grid inside the die.

The plan estimated 872 um by 272 um for a slice of 194 um by 130 um. The die
grows with the slice, which has more flops than the plan counted.

Slice placement
---------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
   * - ``u_slice0`` to ``u_slice3``
     - x = 29.808, 253.584, 477.360, 701.136, y = 0.384
     - R0
   * - ``u_slice4`` to ``u_slice7``
     - same x, y = 156.608
     - MX

The orientation is chosen by query: the script finds the edge that holds the
slice's signal pins and mirrors the row on the other side of the spine, so a
slice abstract with its pins on the bottom edge gives MX below and R0 above.
The rows are cut 1 um around every slice, and taps go in every remaining row
at 25 um. Every row, including the short rows of the channels, has a tap.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``desc0_*``, ``rpt_*``
     - left
     - M4, M6
   * - ``desc1_*``
     - right
     - M4, M6
   * - ``clk``, ``rst_n``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - bottom, within the central channel (between ``u_slice1`` and
       ``u_slice2``)
     - M3
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - top, within the central channel
     - M3

The pins at the central channel use M3 because M5 carries the top's supply
straps there. Within each edge the pins are placed for wire length.

Routing layers
--------------

Top signals route on M2 to M7. Over a slice the top can use only M7 and the
free M6 tracks, because the slice abstract obstructs M1 to M5 and every M6
track but each third one. M8 and M9 carry power only. The spine is 12 um tall
and holds only about 190 M6 tracks, so the lanes and report chains need the
free M6 tracks over the slices. Note that an abstract with a whole-layer M6
obstruction closes them and leaves the spine alone for every horizontal
wire.

Power grid
----------

VDD and VSS bumps alternate at 50 um in a checkerboard that is centred on the
die, with every 16 um pad inside it: 19 columns by 6 rows, 57 bumps of each
net. Within a bump column the M9 VDD straps run 2.284 um left of the bump
centres and the VSS straps 2.716 um right of them, each net every 10 um (the
grid's offsets count from the core's corner, 0.216 um by 0.27 um inside the
die, so the intended 2.5 um lands 0.216 um to the left). So the
pad of either net covers two straps of its own net. A pad feeds each of them
over its whole height, so the feed points of the top's IR check are five
points on each of those straps, 3.5 um apart within the pad: 570 for each
net (``scripts/bumps.tcl`` writes them to ``flow/top/bumps.toml``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch of each net (um)
     - Where
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
     - top's rows
   * - M5
     - straps
     - 0.12
     - 2.7
     - top's rows, stopping short of the slices
   * - M7
     - VDD and VSS strap pairs, 0.32 um apart, on the slice's M6 straps, 44
       pairs a slice repeated to its edge (the last lands on no slice strap
       and joins M8 only)
     - 0.288
     - 4.8
     - over the slices only
   * - M8
     - straps, VDD and VSS interleaved at 3 um
     - 1.96
     - 6.0
     - whole die
   * - M9
     - straps under the bumps, interleaved at 5 um
     - 2.0
     - 10
     - whole die, pins of the top

The M6 to M7 vias use a cut pitch of 0.34 um by 0.08 um, M7 to M8 0.08 um and
M8 to M9 0.114 um, which keeps the cut spacing of the kit's rules. The top's
own cells reach M8 from the M5 straps by via stacks of four cut rows, whose
M6 and M7 pads are about 0.3 um tall: a stack as tall as the 1.96 um M8 strap
breaks the 0.64 um that M6 may be tall (M6.W.2) and the M7 enclosure of its
V7 cuts (V7.M7.EN.1), and blocks the spine's M6 tracks. The top's cells draw
about 25 mW, which the smaller stacks carry.

Each M7 strap lands on every slice M6 strap of its net that it crosses. With
the current abstract that gives 6,235 landings of each net on 145 straps of a
slice, 4.8 um apart along the strap and at most 4.3 um from a strap end. The
script checks that all eight copies get the same pattern, in the slice's own
frame, and writes it to ``build/top_flow/results/slice_landing.toml`` as the
``[power]`` sources of the slice's own IR run.

Static IR drop
~~~~~~~~~~~~~~

The top's share is 2.0% of the supply at 1.0 times the peak power, and the
sum of the top's drop at a slice and the slice's own drop may take 3.0% at
1.25 times. Sign-off feeds the grid at the 570 points of each net's bumps and
puts each slice's current, from the slice's own power run (56.95 mW), on its
M6 straps at its centre. M8 and M9 take 0.4 ohm per square, the value that
sign-off uses. The figures below are those of the top's whole sign-off run
(``runs/signoff_all_2.rst``) and of ``make check-ir``.

.. list-table::
   :header-rows: 1

   * - Net
     - Top drop at 1.0 times peak
     - Top plus slice at 1.25 times peak, worst instance
   * - VDD
     - 1.536% at ``u_slice7``
     - 2.389% at ``u_slice7``
   * - VSS
     - 1.558% at ``u_slice0``
     - 2.383% at ``u_slice0``

On the earlier layout of ``runs/top_signoff_2.rst``, fed at one point of each
strap under a pad, sign-off read 2.09% on VDD; its drop script on that layout
with the five points a strap gave 1.51%. With one point, the thin M9 strap
carries the bump's current along its length into that point. The placed-stage estimate of ``make ir-top`` is kept as a quick check
before routing.

The worst points are the landings near the middle of each slice, where the
slice draws its current. With an earlier abstract they lay in the top's own
rows beside the clock gates of the end blocks, and halving the M5 pitch from
5.4 um to 2.7 um took the worst drop there from 2.01% to 1.45%.

Placement
---------

The repeater registers of the spine are fixed before the other cells move,
because a chain of registers between two anchors has the same wire length
wherever its stages sit and the placer would bunch them. Each stage of a pipe
is packed into the spine rows at its share of the way between the pipe's
anchors, which are the middle of the left end block, the middle of the central
channel and the middle of the right end block.

.. list-table::
   :header-rows: 1

   * - Pipe
     - From, to
     - Stages at x (um)
   * - ``u_feed0``, ``u_return_pipe``
     - left end, centre
     - 167.1, 319.3
   * - ``u_feed1``
     - right end, centre
     - 775.9, 623.7
   * - ``u_message_pipe``
     - centre, left end
     - 319.3, 167.1
   * - ``u_notice_rightward``
     - left end, right end
     - 197.6, 380.2, 562.9, 745.5
   * - ``u_notice_leftward``
     - right end, left end
     - the same, in reverse order
   * - ``u_hold_left``, ``u_hold_right``
     - centre, each end
     - 243.2, 699.8

The chain of each end's reset synchronizer (``u_reset_left``,
``u_reset_right``) is fixed in the same way, halfway between its end block
and the centre, at 243.2 um and 699.8 um. The ``rst_n`` pin stands at the
central channel, and ``rst_n`` must reach every synchronizer within the
1000 ps bound of the constraints. Left to the placer, the synchronizers went
to x = 150 um and 830 um, and the buffer tree of ``rst_n`` missed the bound by
276 ps. In the end blocks the wire would be longer still, about 590 um from
the pin. Halfway, ``rst_n`` arrives within 650 ps, and the synchronizer's
second stage clears the port registers of its end over an ordinary one-cycle
recovery path.

The registers on the paths of the data ports at each end (``desc0_*`` and
``rpt_*`` on the left, ``desc1_*`` on the right) are packed into the rows of
their end block before global placement, next to the edge and each at the
height of its pins (``flow/top/port_registers.tcl``): 509 on the left and
323 on the right, none more than 5.5 um from its pins' height. They are fixed
while the placer draws their other logic towards them, and freed for
legalization and repair after it. The port budgets leave the path between
such a register and its pin a fixed share of the period, and the port skew
limit asks that these registers get their clock within 50 ps of their mean.
Left to the placer, the report beat registers had spread up to 200 um along
the spine, and their clock arrived up to 130 ps after the others.

The other cells are then placed by timing-driven global placement at a target
density of 0.7, repaired for slew and load, and legalized. No placement region
is used. The netlist is flat and only registers keep their unit's name, so a
region can hold a unit's registers but not its logic. Such regions also kept
other cells out of their area and made timing far worse.

Global placement does not swell cells for routing room
(``place_max_inflation`` is 1.0). The spine carries most of the top's
horizontal wires, and when the placer swelled the cells there, it pushed
hundreds of them over the slices, where there are no rows. Legalization then
moved them by up to 101 um, away from their logic and without a buffer on the
new wire. Over three seeds of the placer on one netlist, the worst WNS was
-119 ps with swelling and +37 ps without it, and on a later netlist -108 ps
and +74 ps. A trial global route of a placement without swelling still ends
with no overflow.

The placed figures below rest on the slice abstract, which has no timing view
yet, and on ideal clocks, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top cells after repair
     - 33,877 (5,610 um2)
   * - Fill of the top's rows
     - 16.4% of 34,184 um2
   * - Setup WNS, TNS at SS
     - +129 ps, 0
   * - Failing endpoints
     - 0
   * - Largest move in legalization
     - 20 um
   * - Trial global route
     - no overflow after 9 rounds, 3.5% of the die above 100% of the
       detailed router's fill

The run record *Top placement closure* gives the rounds that led here. Placed
timing also moves with the target density. With the first netlist, densities
of 0.55 to 0.85 gave WNS between -142 ps (0.7) and -649 ps (0.6). With an
earlier abstract, fixing the repeaters took the WNS from -335 ps to -207 ps
and the failing endpoints from 971 to 176.

Nine pins exceed the 320 ps slew limit, all on nets driven by slice outputs
(``lane*_credit`` and ``wso``). These have no driver model until the slice's
Liberty is read (``SLICE_LIB``), so their slews of up to 860 ps are not real.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result under ``build/top_flow/``
   * - ``make floorplan-top``
     - ``results/1_floorplan.odb`` and ``.def``
   * - ``make bumps``
     - rewrites ``flow/top/bumps.toml`` and the bump assignment
       ``flow/top/bumps.csv`` from the floorplan's die
   * - ``make pdn-top``
     - ``results/2_pdn.odb``, ``.def`` and ``slice_landing.toml``
   * - ``make place-top``
     - ``results/3_1_global_place.*``, ``results/3_place.*`` and
       ``reports/place.png``
   * - ``make ir-top``
     - ``reports/ir_VDD.csv`` and ``ir_VSS.csv``
   * - ``make scan-top``
     - ``results/3_scan.odb`` and ``scan_chains.txt``
   * - ``make cts-top``
     - ``results/4_cts.odb``
   * - ``make route-top``
     - ``results/5_1_global_route.odb``, ``5_route.odb``, ``5_2_eco.odb``,
       and ``6_final.odb``, ``.def``, ``.v`` and ``.spef``
   * - ``make gds-top``
     - ``results/6_final.gds`` with the slice's GDS merged

The netlist comes from synthesis (``build/synth/fsr_top/fsr_top.v``) and the
slice abstract from the slice flow (``SLICE_LEF``). The sign-off
configuration of the top must include ``flow/top/bumps.toml``, which holds its
``[power]`` sources. If the die changes, you must run ``make bumps`` and
commit the new file, because the grid step stops on a bump file made for
another die.

Back end
--------

The stages after placement run with eight threads, each from the database of
the stage before, and each reads the slice's Liberty of its corners (SS and
FF in one session).

*Scan* swaps the flops for scan flops and stitches 32 chains, each through a
share of the top's flops, a lock-up latch and four slice chains. Within its
share a chain visits the flops clock branch by clock branch (the net on their
clock pin: the clock itself or a clock gate's output), and within a branch in
10 um strips. A scan hop between two gated branches carries their skew into
its hold check; ordered by place alone, 261 hops failed hold by up to 82 ps on
the routed tree. ``scan_en`` gets a buffer tree. Every net that joins only
slice pins (the links between a slice's chains, and the wrapper port from one
slice to the next) gets a buffer of the top (``scan_link_buffer_*``), since
sign-off's extraction writes such a net with an empty connection list, which
its timer cannot read. There are 103 of them.

Once the tree stands, the clock tree stage orders each chain's top flops
again, leaf by leaf, from the leaf with the latest clock arrival to the
earliest, so that a hop between leaves is never captured later than it is
launched, and writes the new order over the stitch record. About 1,450 of
the 12,114 hops still change leaf (``runs/hold_cells_1.rst``).

*Clock tree.* The tree of ``clk`` reaches the top's registers and the eight
slice clock pins, which count with the slices' insertion delay from their
Liberty, and is built with a skew bound of 30 ps and a slew bound of 45 ps.
Its nets get no non-default rule. The builder's default of double spacing
on every level took tracks that the full spine does not have, and the router
led those nets out over the slices and back (``runs/top_clock_1.rst``).
The constraints are then read again on the estimated wires: the port
budgets count from the clock pin nearest the mean arrival, chosen when the
constraints are read. Repair at SS and FF follows.

*Global route* runs on M2 to M7 (clocks M4 to M7). Each tree net that drives
only tree cells or slice pins is first held to M6 and M7 and to 1.2 times its
span plus 20 um, so that it is routed first and does not go round. The stage
then evens out the trees on the routes, reads the constraints again and repairs on the routed wires. Repair
keeps to LVT and keeps 10% of each slew and load limit in hand; hold repair
alone may use the kit's hold delay cells.

*Route* fills the rows and routes in detail.

*ECO* takes the fillers out, extracts the layout, reads the constraints
again, evens out the routed trees, and repairs setup, slew and load to a
15 ps margin on the extracted wires, routing each round's changes and
extracting again; it then reads the constraints once more and repairs hold
the same way, to 8 ps beyond the constraints' hold uncertainty as in the
stages before. Hold from the desc and rpt_tready inputs is repaired only here,
once, on the extracted layout, with 15 ps more for the reference pin that
sign-off picks. The fillers go back in.

*Finish* checks placement, supplies and the router's rules, writes the final
database, DEF, netlist and SPEF, and times the layout at both corners.

The flow itself times ``test_mode`` as a signal, and the slices' scan outputs
at the shift mode's budget, which its functional constraints leave out
(``flow/top/tree_constraints.tcl``). ``runs/top_route_3.rst`` gives the builds
that led to this flow.

Revision ties
-------------

The ID register's revision field and the IDCODE's version come from four tie
cells of their own (``u_revision``), which synthesis keeps. Release 1.3 reads
4'h3.

.. list-table:: Revision ties of release 1.3
   :header-rows: 1

   * - Instance
     - Cell
     - Revision bit
     - Value
   * - ``u_revision.u_bit0``
     - ``TIEHIx1``
     - 0
     - 1
   * - ``u_revision.u_bit1``
     - ``TIEHIx1``
     - 1
     - 1
   * - ``u_revision.u_bit2``
     - ``TIELOx1``
     - 2
     - 0
   * - ``u_revision.u_bit3``
     - ``TIELOx1``
     - 3
     - 0

Each bit reaches both the ID register's read data and the IDCODE capture
value from its own tie. To change a bit in metal, move its loads from the
tie's output to the output of a tie of the other value. The layout of release
1.3 has no spare cells, so that is the only change it can take in metal
alone.

Release 1.2 was an ECO on the routed top of release 1.1, with 16 groups of
spare cells. Its scripts, the patch's derivation and the spare groups are
kept in ``eco/release_1_2/`` and recorded in ``runs/top_eco_1.rst``. Release
1.3 lays the top out again from the tree.
