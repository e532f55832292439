Top clock trunk
===============

The top's ``clk`` tree was the builder's own, grown from the pin with
clustering (``runs/top_clock_1.rst``). Its branches to the slice pins and to
the top's registers parted next to the root, so a path across a slice pin
paid 5% OCV on up to 1,152 ps of unshared clock, and the gated ``u_steer``
branches came last: routed, the top's registers spread from 601.7 to
732.1 ps and port skew was 46.7 ps at SS against the 50 ps limit. These
trials built the trunk of *Top clock distribution* instead, each from the
same scan database (``3_scan.odb`` of the layout of ``runs/top_signoff_4.rst``)
through the clock stages, in scratch folders, with eight threads. Figures are
the flow's own at SS on the placement estimate (tree stage), the global
routes and the extracted layout (finish stage); ``make check-clock`` gives
the routed bounds.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree stage
     - Global route
     - Routed
   * - 1
     - trunk of ``BUFx24``, wide rule on M6 and M7
     - slice pins 314-342 ps, target 576 ps
     - not run
     - not run
   * - 2
     - ``BUFx24`` repeaters every 120 um
     - slice pins 350-358 ps, target 600 ps
     - not run
     - not run
   * - 3
     - ``BUFx16f`` nodes, wide rule
     - slice pins 298-317 ps, target 552 ps
     - setup -312.5 ps; 85 um of a trunk net on M4, 296 ps slew
     - not run
   * - 4
     - ``BUFx16f``, no wide rule, leaf trees in one call
     - as 3
     - setup -39.8 ps
     - setup +16.5 ps, hold +6.7 ps (FF); registers 365-681 ps
   * - 5
     - repeaters every 120 um, or the balance again on the global routes
     - target 570 ps
     - setup -343 to -397 ps
     - not run
   * - 6
     - gated trees built first, then the branches
     - registers 522-567 ps, port 10.5 ps
     - setup -39.2 ps
     - setup +43.4 ps, hold +8.6 ps; registers 545-623 ps, port 18.4 ps
   * - 7
     - last pad sized to the gap
     - registers 531-574 ps, port 6.6 ps
     - setup +33.4 ps
     - setup +62.1 ps, hold +6.0 ps; registers 541-641 ps, port 20.9 ps
   * - 8
     - copies of clock gates allowed
     - identical to 7
     - not run
     - not run
   * - 9
     - 7 with the pads counted again in the ECO stage
     - as 7
     - as 7
     - setup +52.1 ps, hold +7.3 ps; registers 525-607 ps, port 16.8 ps;
       unshared path up to 1,002 ps
   * - 10
     - every register at a slice's pins on that slice's column
     - column 3 at 682 ps against 576 ps
     - setup -307 ps; column 3 at 886 ps
     - stopped
   * - 11
     - only those within the column, clock gates included
     - registers 536-589 ps
     - setup not recorded; column 2 at 751 ps
     - setup +15.9 ps, hold +11.4 ps; registers 564-725 ps, unshared up to
       1,048 ps
   * - 12
     - plain registers within the column, clock gates on their nearest
       node, scan pins left out
     - registers 531-589 ps
     - as 11
     - setup +12.2 ps, hold +11.1 ps; registers 543-608 ps, port 17.0 ps;
       unshared up to 1,011 ps
   * - 13
     - plain registers in the spine beyond their column on the nearest column
       of their slice's side
     - registers 536-575 ps
     - not recorded
     - setup +64.5 ps, hold +11.4 ps; registers 540-612 ps, port 9.6 ps;
       every bound met

The wide rule (trial 3) made the router take parts of the trunk off the full
M6 of the spine onto M4, and the trunk's slew reached 296 ps. Repeaters
between the nodes (trial 2 and 5) cost about 30 ps a stage at SS, more than
they saved on the wire. Balancing again on the global routes (trial 5)
replaced every pad at a stage whose hold cells had been placed for the old
balance, and repair could not recover setup.

In trial 4 the builder made the trees below the branches and behind the clock
gates in one call, and did not count the gated trees' insertion: inside a
branch the gated registers came 100 to 200 ps after the plain ones
(``u_steer`` entries at 690 ps against the branch's plain registers at
370 ps). Building the gated trees first (trial 6) let the branch trees count
them, and the spread on the estimate fell to 46 ps.

Routed, the right end came 20 to 27 ps before the left (trial 7). The ECO
stage now reads the extracted layout, counts each branch's pads again and
routes the changes (trial 9). The first attempt found that the stage's own
extraction before repair had never reached the timer: the router times
extracted wires only after they are written to a SPEF file and read back,
so the trim writes and reads one. The ECO stage's repair keeps its own
extraction.

Trial 9 met every bound but the unshared path, which failed where a register
at a slice's pins stands in the centre branch. Trial 10 hung every such
register on its slice's column, which stretched column 3's branch from the
centre to the right end block, and trial 11 took only those within the
column but with their clock gates, which put the gated ``u_steer`` entries on
column 2's branch. Both branches came far later than their target and could
not be trimmed back.

Trial 12 kept the clock gates on their nearest node and took the plain
registers within the column, which kept every branch within its target; but
the registers of columns 2 and 3 that stand by the centre shared only the
centre node with their slices (1,011 ps). Trial 13 hangs a plain register
at a slice's pins that stands in the spine beyond the slice's column on the
nearest column node on the slice's side of the centre, so that it shares at
least that node with the slice. It is the flow as committed.

``make check-clock`` on trial 13's routed layout, against the tree from the
``clk`` pin (the layout of ``runs/top_signoff_4.rst``), both at SS unless
marked:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Tree from the pin
     - Trial 13
   * - Unshared clock path, worst slice
     - 970 ps
     - 1,152.3 ps (``u_slice1``)
     - 881.8 ps (``u_slice5``)
   * - Port skew, late and early against the mean
     - 40 ps
     - 37.6 and 22.5 ps
     - 8.8 and 8.2 ps
   * - Port skew at FF
     - 40 ps
     - 23.0 and 15.0 ps
     - 5.9 and 8.6 ps
   * - Slice pin offset, worst
     - 50 ps
     - +72.7 ps
     - -14.9 ps
   * - Top register skew
     - 100 ps
     - 130.4 ps (601.7 to 732.1 ps)
     - 69.9 ps (541.9 to 611.8 ps)
   * - ``tck`` insertion and skew
     - 500 and 100 ps
     - 425.2 and 47.6 ps
     - 405.3 and 67.6 ps

The flow's own final timing of trial 13 was +64.5 ps setup at SS and
+11.4 ps hold at FF. These are the scratch trial's figures; the layout that
``make route-top`` builds from the same scripts is judged by its own sign-off
run.
