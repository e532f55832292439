Runs
====

Each row is one run of the slice layout, from the netlist of synthesis to the
stage that it reached. Setup figures are at SS, hold figures at the worst
corner, all with the clock tree propagated from the clock tree stage on.
Overflow is counted at global route against the capacity that the layer
adjustments leave; none of the runs had a gcell edge over its real
capacity. The DRC count is the router's own check, then the sign-off deck
where it ran. Area is cells and macros over the core of 29,303 um2, without
fillers. Paths to and from the SRAM macros rest on their typical-only views,
so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - Placement after the ``out_ready`` change
     - placed, ideal clocks
     - -202.4 ps
     - -20,272 ps
     - not timed
     - not run
     - not run
     - 15,978 um2, 55%
     - ``slice_place_1.rst``
   * - First routed slice
     - sign-off, FAIL
     - +30.0 ps
     - 0
     - +8.1 ps (FF)
     - 106 tracks
     - 0, deck 0
     - 16,771 um2, 57%
     - ``slice_route_1.rst``
   * - SRAM clocks on register leaves
     - sign-off, FAIL
     - +24.7 ps (+31.2 ps by sign-off)
     - 0
     - +2.1 ps (TT, sign-off)
     - 99 tracks
     - 0, deck 0
     - 16,851 um2, 58%
     - ``slice_route_2.rst``
   * - SRAM clocks on own leaf buffers
     - sign-off, FAIL on IR only
     - +37.1 ps (+46.6 ps by sign-off)
     - 0
     - +8.5 ps (FF, sign-off)
     - 53 tracks
     - 0, deck 0
     - 16,739 um2, 57%
     - ``slice_signoff_3.rst``
   * - Dense M5 and M6 grid, landings every 4.8 um
     - sign-off, PASS
     - +38.1 ps (+48.2 ps by sign-off)
     - 0
     - +5.8 ps (FF, sign-off)
     - not counted
     - 0, deck 0
     - 16,624 um2, 57%
     - ``slice_ir_grid.rst``, ``slice_signoff_4.rst``
   * - Gated slice stores, pair line in the rank unit (release 1.1 RTL, layout A)
     - ``--only slack,power``
     - +29.2 ps (+29.7 ps by sign-off)
     - 0
     - +7.4 ps (FF; +6.8 ps by sign-off)
     - 1,330 tracks
     - 0, deck not run
     - 16,016 um2, 58%
     - ``slice_rtl_gating.rst``
   * - Copied rank fields in alternating polarity (release 1.1 RTL, layout B)
     - ``--only slack,power``
     - +35.4 ps (+41.7 ps by sign-off)
     - 0
     - +10.4 ps (FF; +9.7 ps by sign-off)
     - 2,618 tracks
     - 0, deck not run
     - 15,986 um2, 58%
     - ``slice_rtl_gating.rst``
   * - Scan chains stitched again by leaf after the tree, hold margin 8 ps,
       setup margin 20 ps (1,688 hold cells, 53,895 cells)
     - ``--only slack,electrical``, PASS
     - +38.2 ps (+48.1 ps by sign-off)
     - 0
     - +8.2 ps (FF; +7.8 ps by sign-off)
     - not counted
     - not run
     - 16,520 um2, 56%
     - ``hold_cells_1.rst``
   * - Release 1.1, joined: gated RTL, chains by leaf, cut resistance, SRAM
       clocks by arrival, repair on the routed layout, frozen outline
     - ``--only size,placement,routing,power,slack,...``, PASS
     - +38.6 ps (+42.9 ps by sign-off)
     - 0
     - +11.9 ps (FF; +10.8 ps by sign-off)
     - not counted
     - 0 router violations, deck not run
     - 8,611 um2, 48,556 cells
     - ``release_1_1_1.rst``
   * - Slice stores cut, third flop attempt (11,709 flops; not released)
     - ``--only`` on 15 groups, PASS
     - +45.5 ps (+47.3 ps by sign-off)
     - 0
     - +11.9 ps (FF; +10.0 ps by sign-off)
     - not counted
     - 0 router violations, deck not run
     - 8,206 um2, 46,437 cells
     - ``slice_flops_3.rst``

The first routed slice is not a valid layout: its SRAM clock pins were on
data nets, so its slack left the macros untimed.

Top runs
--------

Figures of the top come from its own flow (setup at SS, hold at FF, after
extraction) and, where it ran, its sign-off run. Cells are the top's own,
without the slices.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Record
   * - First routed top, old slice grid
     - sign-off, stopped after the timing and layout groups
     - -85.1 ps (-407.9 ps by sign-off, a scan input)
     - -603.0 ps
     - -58.0 ps (FF)
     - 422 edges over the adjusted capacity, none over the real one
     - 0
     - 48,191
     - ``top_route_1.rst``
   * - Dense slice grid, landings every 4.8 um, pin-cleared reset
     - sign-off, FAIL
     - -334.3 ps (-397.5 ps by sign-off, -265.1 ps on functional paths)
     - -64,362 ps
     - -170.3 ps (FF)
     - 17,194 edges over the adjusted capacity, none over the real one
     - 0
     - 55,469
     - ``top_signoff_2.rst``
   * - Spine stacks, bump pads, port registers, LVT, routed ECO (build 3)
     - ``--only slack,electrical``
     - +7.3 ps (met by sign-off)
     - 0
     - -82.3 ps (FF; -75.1 ps by sign-off)
     - not counted
     - 0
     - 50,028
     - ``top_route_3.rst``
   * - Scan chains by clock branch (build 4)
     - ``--only slack,electrical,clocks``
     - +1.8 ps (-10.0 ps by sign-off, desc1 inputs)
     - 0
     - +5.0 ps (FF; +3.0 ps by sign-off)
     - not counted
     - 0
     - 44,703
     - ``top_route_3.rst``
   * - Repair margins (build 5)
     - ``--only slack,electrical``
     - +31.7 ps (-10.5 ps by sign-off)
     - 0
     - +5.3 ps (FF; +7.0 ps by sign-off)
     - not counted
     - 0
     - 44,931
     - ``top_route_3.rst``
   * - Constraints read on wires, test_mode timed (build 6)
     - ``--only slack,electrical``
     - -29.9 ps (-22.7 ps by sign-off)
     - -3,405 ps
     - +5.7 ps (FF; +6.0 ps by sign-off)
     - not counted
     - 0
     - 46,015
     - ``top_route_3.rst``
   * - Input hold in the ECO alone (build 7)
     - whole sign-off
     - +22.7 ps (+40.5 ps by sign-off)
     - 0
     - +5.1 ps (FF; +4.6 ps by sign-off)
     - not counted
     - 0
     - 45,044
     - ``top_route_3.rst``, ``top_signoff_3.rst``
   * - Tree without non-default rule, tree nets held to M6-M7 (trial 4)
     - whole sign-off
     - +23.4 ps (+23.1 ps by sign-off)
     - 0
     - +10.9 ps (FF; +10.7 ps by sign-off)
     - not counted
     - 0
     - 44,178
     - ``top_clock_1.rst``, ``top_signoff_4.rst``
   * - Clock trunk along the spine, branches by column, port and end block
       (trial 13), data inputs' hold repaired 15 ps beyond the margin
     - whole sign-off
     - +29.7 ps (+48.0 ps by sign-off)
     - 0
     - +11.5 ps (FF; +10.6 ps by sign-off)
     - not counted
     - 0
     - 43,951
     - ``top_clock_2.rst``, ``top_signoff_5.rst``, ``signoff_all_1.rst``
   * - Release 1.0 layout read again by the clock check on sign-off's
       extraction and by the hold comparison (no new layout)
     - routed, project checks only
     - +29.7 ps (+48.0 ps by sign-off)
     - 0
     - +11.5 ps (FF; +10.6 ps by sign-off and in its setup)
     - not counted
     - 0
     - 43,951
     - ``port_skew_1.rst``
   * - Chains ordered leaf by leaf after the tree, hold margins 8 ps, on the
       slice whose chains are stitched again by leaf (top 5)
     - ``--only slack,electrical``, PASS
     - +18.8 ps (+45.8 ps by sign-off)
     - 0
     - +8.0 ps (FF; +4.4 ps by sign-off, ``rpt_tready``)
     - not counted
     - not run
     - 44,288
     - ``hold_cells_1.rst``
   * - Release 1.1, joined: gated top RTL on the release 1.1 slice, data
       inputs repaired 20 ps beyond the ECO's margin
     - ``--only size,placement,power,slack``, PASS
     - +23.3 ps (+36.4 ps by sign-off)
     - 0
     - +10.8 ps (FF; +3.7 ps by sign-off)
     - not counted
     - not run
     - 41,935
     - ``release_1_1_1.rst``
   * - Release 1.1 at ``08af0d9`` (registers of two pipelines renamed),
       rebuilt from an empty build folder
     - whole sign-off, SIGNOFF PASS, recorded
     - +23.6 ps (+43.5 ps by sign-off)
     - 0
     - +8.0 ps (FF; +6.4 ps by sign-off)
     - not counted
     - 0
     - 43,037
     - ``release_1_1_2.rst``
   * - Attempt 1 on the register skew: gate trees with a buffer at least
       every 60 um (six flow threads)
     - routed, ``make check-clock``
     - +2.4 ps
     - 0
     - +9.5 ps (FF)
     - not counted
     - not run
     - 42,135
     - ``release_1_1_2.rst``
   * - Attempt 2: as attempt 1, and a 40 ps reserve on every branch for the
       routed trim (six flow threads)
     - routed, ``make check-clock``
     - +5.4 ps
     - 0
     - +8.8 ps (FF)
     - not counted
     - not run
     - 42,738
     - ``release_1_1_2.rst``
   * - Attempt 3: clock gates at the middle of their registers before the
       trees are built
     - whole sign-off, 28 checks passed (``levels`` failed on a copied
       slice run)
     - +41.1 ps (+54.3 ps by sign-off)
     - 0
     - +10.4 ps (FF; +9.2 ps by sign-off)
     - not counted
     - 0
     - 42,807
     - ``top_clock_3.rst``
   * - Attempt 3 on the views of the third slice flop attempt
     - routed, ``--only slack``
     - +6.1 ps (+25.3 ps by sign-off)
     - 0
     - +11.0 ps (FF)
     - not counted
     - not run
     - 40,337
     - ``slice_flops_3.rst``
   * - The same, inputs' hold counted from the fast mean, port branches
       rounded to fewer pads
     - routed, ``--only slack``
     - +7.1 ps (+23.6 ps by sign-off)
     - 0
     - +11.0 ps (FF)
     - not counted
     - not run
     - 40,086
     - ``slice_flops_3.rst``
   * - Release 1.2 functional ECO on the rebuilt release 1.1 top, slice ECO
       views
     - ECO routed, ``--only`` slack, electrical, clocks, routing, power, ir,
       frozen and equiv
     - +43.7 ps (+55.8 ps by sign-off)
     - 0
     - +10.2 ps (FF; +9.7 ps by sign-off)
     - not counted
     - 0
     - 43,089
     - ``top_eco_1.rst``
   * - Release 1.3 top laid out from the tree
     - ``--only size,slack``, ERROR: the extraction's SPEF has 96 nets that
       join only slice pins with no connection, and the timer stops on it
     - +17.8 ps (flow)
     - 0
     - +11.0 ps (FF, flow)
     - not counted
     - 0
     - 41,101
     - ``signoff_all_6.rst``
   * - The same with a buffer on each net that joins only slice pins
     - ``--only size,slack``, then ``placement,routing,record``
     - +27.1 ps (+45.0 ps by sign-off)
     - 0
     - +12.1 ps (FF; +10.9 ps by sign-off)
     - not counted
     - 0
     - 41,823
     - ``signoff_all_6.rst``

The trunk's first whole sign-off (``top_signoff_5.rst``) was stopped on a
1.7 ps input hold miss before the fix named in its row.

Whole runs
----------

Each row is one ``make signoff`` from a fresh clone with an empty build
folder, at eight threads for every step.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Slice sign-off
     - Top sign-off
     - Project checks
     - Verdict
     - Record
   * - First clean run
     - ``e66c2bd``
     - SIGNOFF PASS
     - SIGNOFF FAIL on ``record`` (setup moved by the trunk, not recorded)
     - all pass
     - FAIL
     - ``signoff_all_1.rst``
   * - Release 1.0, ``RELEASE=1`` (``--release`` to both runs)
     - ``8eb9cc9``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - all pass
     - PASS
     - ``signoff_all_2.rst``
   * - Release 1.1, ``RELEASE=1`` (``--release`` to both runs)
     - ``fecd4d6``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - all pass but ``check-clock`` and ``flat-clock`` (top register skew,
       listed)
     - OPEN
     - ``signoff_all_3.rst``
   * - Release 1.1, second run, gates in the middle of their registers
     - ``8505667``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - all pass
     - PASS
     - ``signoff_all_4.rst``
   * - Release 1.2, ``RELEASE=1``: release 1.1 rebuilt and checked, ECOs at
       both levels, ``--release`` to both ECO runs
     - ``0fcb310``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - all pass, ``check-base`` 10 of 10 figures equal
     - PASS
     - ``signoff_all_5.rst``
   * - Release 1.3, first try: new layouts of both levels
     - ``ef4c716``
     - SIGNOFF PASS
     - stopped in its run: the bench's drain hold monitor failed in
       sign-off's simulator build
     - not run
     - stopped
     - ``signoff_all_6.rst``
   * - Release 1.3, second try, the monitor mended
     - ``22b45b3``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - all pass
     - PASS, but the slice's runs left out the ``ordering`` run
     - ``signoff_all_6.rst``
   * - Release 1.3, ``RELEASE=1``, the slice's runs with ``ordering``
     - ``964579c``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - all pass
     - PASS
     - ``signoff_all_6.rst``

Function checks
---------------

Each row is a pair of ``--only lock,design,bench,mutants,coverage`` runs, the
slice's and then the top's, at four threads. Mutants are caught out of 30
drawn over all modules and out of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice mutants
     - Top mutants
     - Coverage, lines and branches
     - Record
   * - Release 1.2 on the patched copy, March check in ``mbist``
       (``fn_slice_eco``, ``fn_top_eco``)
     - 29 of 30, 20 of 20
     - 30 of 30, 19 of 20
     - slice 100% and 99.3%, top 100% and 99.6%
     - ``mutants_2.rst``
