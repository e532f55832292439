Power grid and bumps
====================

The die (943.056 um by 301.320 um) is fed from 114 bumps, 57 of VDD and 57 of
VSS, which alternate at 50 um in a checkerboard over the whole die. The bumps
sit on the top's M9 straps. M9 feeds the M8 straps, and M8 feeds two things:
the top's own cells, through via stacks to its M5 straps and rails, and the
eight slices, through pairs of M7 straps that land on the slice's M6 straps.
The M6 straps are the slice's supply pins. Inside the slice they feed M5
straps and the M1 and M2 rails. Every static drop figure here is at the
0.70 V supply of the sign-off IR runs.

Grid
----

The figures below are those of ``flow/slice/settings.tcl``,
``flow/slice/pdn.tcl``, ``flow/top/settings.tcl`` and ``flow/top/pdn.tcl``,
checked against the shapes of the routed layouts. The via column gives the cut
pitch of the vias from the layer below. Where the scripts set none, the grid
generator chooses the via arrays.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Where it runs
     - Via cut pitch (um)
   * - slice
     - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row of the core
     - generator's choice
   * - slice
     - M5
     - vertical
     - 0.12
     - 0.96, VSS 0.24 left of VDD
     - the whole core, over the SRAMs too
     - generator's choice from M2, and M4 to M5 on the SRAM supply stripes
   * - slice
     - M6
     - horizontal
     - 0.032
     - 0.96 (15 tracks), VSS one track (0.064) above VDD
     - the core's width, on tracks n mod 15 = 1 (VDD) and 2 (VSS)
     - two cuts 0.06 apart at each M5 strap of the net
   * - top
     - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the top's rows
     - generator's choice
   * - top
     - M5
     - vertical
     - 0.12
     - 2.7, VSS 1.35 right of VDD
     - the full height in the channels and end blocks, the spine alone over
       the slices
     - generator's choice from M2
   * - top
     - M7
     - vertical
     - 0.288
     - 4.8, in pairs with 0.32 between VDD and VSS
     - over the slices only, the height of their M6 straps
     - 0.34 by 0.08 from M6
   * - top
     - M8
     - horizontal
     - 1.96
     - 6.0, VDD and VSS 3.0 apart
     - whole die
     - 0.08 from M7, and 0.08 in four rows from M5 in the top's rows
   * - top
     - M9
     - vertical
     - 2.0
     - 10.0, VDD and VSS 5.0 apart
     - whole die, as the top's supply pins
     - 0.114 from M8

In the top's frame the M9 straps of VDD lie at x = 9.246 + 10 k um and those
of VSS at x = 4.246 + 10 k um. The M8 straps of VDD lie at y = 5.43 + 6 k um and
those of VSS at y = 8.43 + 6 k um. The grid generator counts these offsets
from the core's corner (0.216 um, 0.27 um), not from the die's.

The M5 to M8 stacks of the top's rows have four rows of cuts. A stack as tall
as the M8 strap breaks the M6 width and V7 enclosure rules and blocks the
spine's M6 tracks, and the top's cells draw only about 25 mW. Over an SRAM no
M4 to M5 via stands within 0.15 um of its signal pins, because the kit's views
start their supply stripes 24 nm from those pins.

Landings on the slice
---------------------

Each M7 strap of the top lands on every slice M6 strap of its net that it
crosses, with a single cut, since the M7 strap (0.288 um) crosses a strap only
0.032 um tall. In the slice's own frame the M7 straps of VDD lie at
x = 4.952 + 4.8 k um and those of VSS at x = 5.560 + 4.8 k um. The pairs for
k = 0 to 42 are centred on the M6 straps, which run from x = 1.296 um to
210.816 um, and their centre pair lies on the slice's centre line.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - M6 straps of the slice
     - 145, at y = 2.960 + 0.96 k um
     - 145, at y = 3.024 + 0.96 k um
   * - M7 straps that land
     - 43, at x = 4.952 to 206.552 um
     - 43, at x = 5.560 to 207.160 um
   * - Landings on each copy
     - 6,235
     - 6,235
   * - Step along a strap, gap to its ends
     - 4.8 um, at most 4.264 um
     - 4.8 um, at most 4.264 um

The grid generator repeats the pair pattern to the slice's edge, so each slice
carries a 44th pair (x = 211.352 um and 211.960 um in its frame). It lies past
the ends of the M6 straps, lands on none of them and joins only M8. The grid
script checks that all eight copies, upper row mirrored, get the same landings
in the slice's frame. The slice's own IR run is fed at exactly these points
(``flow/slice/landing.toml``), so the drop along the thin M6 straps is counted
once, in the slice's share.

Bumps
-----

The bump array has 19 columns and 6 rows at a pitch of 50 um, centred on the
die with every pad inside it. Pads are 16 um squares. The first bump (A1) is
at (21.53 um, 25.66 um), rows are lettered A to F from the bottom and columns
numbered 1 to 19 from the left. A bump is VDD where its column and row indices
add up to an even number, so A1 is VDD. ``flow/top/bumps.csv`` lists every
bump with its net, centre in the top's frame and pad size.

Each pad covers two M9 straps of its own net, and feeds both over 14 um of its
height at five points 3.5 um apart (y = bump - 7 um to bump + 7 um). That
gives 10 feed points a bump and 570 a net (``flow/top/bumps.toml``, the
``[power]`` sources of the top's sign-off). Sign-off centres each 2 um feed
square on the strap under it.

.. list-table::
   :header-rows: 1

   * - Columns
     - VDD bumps
     - VSS bumps
     - M9 straps fed by a VDD bump
     - M9 straps fed by a VSS bump
   * - 1, 3, ..., 19
     - rows A, C, E
     - rows B, D, F
     - x = bump - 2.284 um and bump + 7.716 um
     - x = bump - 7.284 um and bump + 2.716 um
   * - 2, 4, ..., 18
     - rows B, D, F
     - rows A, C, E
     - as above
     - as above

So two of every five M9 straps of a net are fed by a bump, every 100 um along
the strap, and the other three take their current from M8. On the full-churn
workload at 1.25 times its power, 478.4 mW x 1.25 at 0.70 V, a bump carries
15.0 mA on average.

When the die changes, run ``make bumps`` and commit both generated files. The
grid stage stops on a feed-point file made for another die.

Static IR drop
--------------

The specification allows 3.0% per rail at 1.25 times the peak workload's
power, as the top's drop at a slice plus the slice's own. It is shared out as
2.0% for the top and 0.4% for the slice, each at 1.0 times in its own sign-off
run. The top's run feeds its grid at the 570 points of each net and draws each
slice's current (49.97 mW in release 1.3, from the slice's run) on the
slice's M6 straps at its centre. The slice's run feeds its grid at its 6,235 landings. Both runs use
the same workload (the testbench's full-churn run) and the specification's SRAM
powers, so their figures rest on the SRAMs' typical views and are estimates.

Putting the whole slice current on one point overstates the top's drop at
that point, and the sum adds the slice's worst point, wherever it lies, so the
sum is an upper bound.

.. include:: ir_instances.rst

The worst points of release 1.3's run (``signoff_all_6``):

.. list-table::
   :header-rows: 1

   * - Rail
     - Top's worst point at 1.25 times
     - Slice's worst point at 1.25 times
   * - VDD
     - 1.685% (11.79 mV) at the centre of ``u_slice7``
     - 0.469% (3.28 mV) at the supply pin of ``u_heap.g_level7_bank[0]``'s
       SRAM (93.6 um, 42.0 um)
   * - VSS
     - 1.714% (12.00 mV) at the centre of ``u_slice0``
     - 0.436% (3.05 mV) at the same SRAM pin

The top's drop differs from slice to slice because the bumps of the two nets
alternate: a slice centre that lies near a bump of one net lies between bumps
of the other.

.. figure:: images/ir_top_VDD.png

   Static drop of the top's VDD at 1.25 times peak power (``signoff_all_6``),
   the run's map at 1.0 times scaled by 1.25. Each slice's current enters at
   its centre, as sign-off places it. Dots are the feed points under the VDD
   pads.

.. figure:: images/ir_top_VSS.png

   Static drop of the top's VSS, drawn in the same way.

.. figure:: images/ir_slice_VDD.png

   Static drop of the slice's VDD at 1.25 times peak power
   (``signoff_all_6``), fed at its landings (dots). Each SRAM draws its
   current at one pin (circles).

.. figure:: images/ir_slice_VSS.png

   Static drop of the slice's VSS, drawn in the same way.

Each picture keeps the worst drop of the cell pins in each small square
(0.8 um on the top, 0.75 um on the slice), and a square with no pin is grey.
The colour scale runs to the level's share at 1.25 times (2.5% and 0.5%).

Regenerating
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make bumps``
     - ``flow/top/bumps.toml`` and ``flow/top/bumps.csv`` from the top's
       floorplan
   * - ``make ir-maps``
     - the four maps in ``doc/images/`` and ``doc/ir_instances.rst`` from the
       IR outputs of the last whole sign-off run of each level
   * - ``make ir-maps-negative``
     - cuts the top's VDD map in mid-line and at a line end, then takes it
       away, and passes only if the maps and the table fail on each

``make ir-maps`` fails when an input is missing or a line cannot be read, when
a map's worst drop differs from its run's log or report, or when the top's run
was not made with the slice run that is given. Set ``IR_TOP_RUN`` and
``IR_SLICE_RUN`` to the records of new runs. The pictures are drawn with
ImageMagick (``magick``).
