Top closure: grid stacks, bump pads, port registers, LVT, routed ECO, scan order, port budgets
=============================================================================================

Five builds of the top from the floorplan or the scan stage on, each judged
by the flow's own extracted timing and by ``signoff run ... --only
slack,electrical`` (with ``clocks`` where named). They start from the layout
of ``top_signoff_2.rst`` (setup -128.9 ps at SS, hold -61.2 ps at FF, port
skew 129 ps, slew misses, DRC and drop failures). The slice under them is that
of ``slice_signoff_5.rst``. Flow figures are setup at SS and hold at FF after
extraction; cells are the top's own.

.. list-table::
   :header-rows: 1

   * - Build
     - Change (commit)
     - Tree stage
     - Global route, after repair
     - Routed, after the ECO
     - Sign-off
   * - 3
     - spine stacks of four cut rows, five feed points a strap under each
       pad, port registers packed at their pins, LVT repair, routed ECO stage,
       shift-mode budget on the slices' scan outputs (``d6cf41a``)
     - +15.6 / +12.0 ps
     - -238.8 / -88.8 ps
     - +7.3 / -82.3 ps, 50,028 cells
     - setup met; hold -75.1 ps at FF, 322 endpoints, on scan hops between
       gated clock branches; no slew miss
   * - 4
     - scan chains ordered by clock branch (``1abd0fa``)
     - +6.6 / +11.8 ps
     - -271.7 / -1.1 ps
     - +1.8 / +5.0 ps, 44,703 cells
     - setup -10.0 ps at 8 desc1 inputs; hold met; slew over the slice
       pin limit at 5 ``test_mode`` pins (322 ps against 292 ps); clocks
       pass (port skew 39.5 ps, clock slew 39.8 ps)
   * - 5
     - 10% slew and load margin in repair, ECO setup margin 15 ps
       (``f289dde``)
     - +6.6 / +11.8 ps
     - -107.2 / -48.8 ps
     - +31.7 / +5.3 ps, 44,931 cells
     - setup -10.5 ps at 28 desc1 inputs; hold met; slew 433 ps on the
       ``test_mode`` repeater chain
   * - 6
     - constraints read again once wires have values; ``test_mode`` timed
       in the flow
     - +28.5 / +11.8 ps
     - -86.9 / -40.6 ps
     - -29.9 / +5.7 ps, 46,015 cells
     - setup -22.7 ps at 163 input endpoints; hold met; no slew miss
   * - 7
     - hold from the data inputs repaired only in the ECO (``8cf5e06``)
     - +101.6 / +11.8 ps
     - -51.5 / -61.5 ps
     - +22.7 / +5.1 ps, 45,044 cells
     - **setup +40.5 ps, hold +4.6 ps, no slew, load or fanout miss**

What each change did
--------------------

*Grid.* The via stacks from the top's M5 straps to the M8 straps had M6 and
M7 pads as tall as the 1.96 um M8 strap, over the 0.64 um that M6 may be tall.
With four cut rows the pads are about 0.3 um. The kit's deck on two windows
of the new grid (the central channel at the spine, and a landing pair's end)
shows no M6.W.2 or V7.M7.EN.1, where the old grid had 54 (50 and 4).

*Bump pads.* Sign-off fed each M9 strap under a pad at one point. The pad
covers 16 um of the strap, so the bump file now gives five points 3.5 um apart
within it. On the same layout, sign-off's own drop script with the new
sources gave 1.51% on VDD, against 2.09%.

*Port registers.* The 832 registers on the desc and rpt port paths are packed
at the height of their pins in the end blocks before global placement. The
report beat registers had been spread over 200 um of the spine and clocked up
to 130 ps late; in build 4 sign-off's port skew was 39.5 ps against 50 ps.

*LVT repair and the routed ECO.* Synthesis maps to LVT, and repair now keeps
to it (52,000 RVT cells had come from repair before). The new ``eco`` stage
evens out the routed clock trees and repairs on the extracted layout: in build
3 it took setup from -99.4 ps after detailed routing to +10.3 ps. Its hold
repair there asked for 3,845 buffers on scan hops and the router could not
place their wires in the spine; each round was taken back.

*Scan order.* 261 of the 320 hold misses of build 3 were scan hops from one
gated clock branch to another, which differ by up to 140 ps on the routed
tree. Each chain part now visits its flops branch by branch: the global
route's hold at FF went from -88.8 ps to -1.1 ps, and the ECO closed hold.

*Margins.* Sign-off read 10% more slew than the flow at the slices'
``test_mode`` pins, and 12 ps less setup at the desc1 inputs. The slew came
from the net being held constant in the flow, so it carried no transition and
repair never saw it; freeing it in the flow (build 6) cleared it.

*Port budgets.* The desc inputs count from the clock pin nearest the mean
clock arrival, and that pin is chosen when the constraints are read. Each
stage read them before its wires had values, and the pin it chose sat up to
45 ps from the mean of the final layout. Hold repair at the tree and global
route stages put in delay cells for those picks, and they stayed: up to five
cells, 125 ps at FF and 366 ps at SS, on inputs that need about 56 ps at FF.
Sign-off read them as setup misses. Build 6 reads the constraints again once
the wires have values, and build 7 leaves hold from the data inputs to the
ECO alone, which repairs it once on the extracted layout.

Sign-off lines of build 7
-------------------------

::

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row fsr_top:electrical: remove the row
   FAIL  slack        72 of 73 items passed
           fail pending/*: nothing fails under the pending row fsr_top:slack: remove the row
   figures: period_ns=1 setup_slack_ns=0.040529 hold_slack_ns=0.004589

Both groups failed only on their stale pending rows, which were then taken
out. The whole run on build 7 is ``top_signoff_3.rst``.
