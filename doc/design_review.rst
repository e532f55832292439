Design review
=============

Each row gives a failing case found in the review of the plan, its severity,
the fix or the reason for none, and the test or run that covers it. Test
names are the testbench runs (``+test=NAME``) of ``tb/fsr_tb.sv``; unit
benches are under ``tests/unit``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A replace-root operation reads a level-7 node as a child on the edge
       where the operation two cycles ahead writes it. The two-port bank
       returns the old word, a node is duplicated and one is lost.
     - high
     - A pending write is forwarded into the compare on an address match at
       levels 6, 7 and 8, inside the child-read cycle, including the holding
       register of the single-port banks.
     - Heap unit bench (back-to-back operations along one path); heap-order
       assertions in ``fsr_heap``; ``+test=cases`` (R1 case).
   * - R2
     - A root flow updated while it is evicted writes its counts over the
       newcomer in its old slot; a read just before the newcomer's write sees
       a stale tag; an empty root's slot field retires a live flow in slot 0.
     - high
     - Admissions, retirements and updates are decided in sequence order in
       one table stage, so a retired slot's valid bit is clear before the
       next operation's tag compare. The previous operation's write is
       forwarded on a {way, set} match. An empty root retires nothing.
     - ``+test=cases`` (update during eviction, admission into a freed
       slot, flow in slot 0 during the first fill).
   * - R3
     - With 511 flows in 512 two-way sets, about 29% of sets are full in
       steady churn, so some root-beating newcomers are refused for space.
     - high
     - No hardware fix: the table geometry and heap levels are fixed by the
       requirements. Refusals for space are counted by flow (with a 12-bit
       signature per word), packet and byte in status record 1, and software
       scales by the admitted share. The model gives the expected rate.
     - ``+test=workload`` checks the counts against the model;
       ``make model-rate`` prints the rate.
   * - R4
     - A 16-entry queue driven by ready with 11 to 14 descriptors in flight
       stalls the inputs under full churn.
     - high
     - Exact credits for each slice and lane, 16 per lane, over a 32-entry
       queue; the depth is derived from the credit round trip in the
       specification.
     - ``+test=workload`` (``FIGURE desc_per_kcycle``); queue overflow
       assertion in ``fsr_slice_queue``.
   * - R5
     - Lane 0 from the left end and lane 1 from the right reach a slice in
       different cycles, so desc1 can overtake desc0 and a new flow is
       ranked on the wrong first packet.
     - high
     - Both lanes pass the same number of register stages to every slice,
       and the two descriptors of one acceptance cycle reach the centre as a
       pair.
     - ``+test=cases`` (one new flow on both inputs in one cycle, 1,500
       and 64 bytes, into a slice of each column).
   * - R6
     - A core reset clears flop levels and the valid vector but not the 448
       heap nodes in SRAM, which then hold stale or unknown nodes.
     - high
     - The end of ``rst_n`` starts every slice's clear, and ``desc*_ready``
       stays low for the first 255 cycles after reset.
     - ``+test=reset`` (core reset mid-traffic with a full heap, access in
       the first ready cycle); the four-state run after reset.
   * - R7
     - A TAP reset during MBIST switches the SRAM muxes inside a ``clk``
       cycle and leaves March data and a running controller behind.
     - high
     - The wrapper mode reaches ``clk`` through ``fsr_sync`` into a mode
       register; every exit from ``mbist`` stops the controller and runs the
       clear before traffic resumes.
     - ``+test=reset`` (``trst_n`` mid-traffic and mid-BIST, then traffic).
   * - R8
     - A descriptor accepted in the interval's last cycle reaches its slice
       after a separately started drain has read and cleared it.
     - medium
     - An end-of-interval marker follows the last descriptor down both lanes;
       a slice drains once both markers have left its queue and its
       pipelines are idle.
     - ``+test=drain`` (descriptors in flight to every slice in the cycles
       before an End interval descriptor).
   * - R9
     - Taking a configuration alone would need ``desc1_ready`` to react to
       ``desc0_data`` within the cycle, across the die.
     - medium
     - Ready leaves a register. Each input delays its descriptors by one
       stage more than the end-to-end configuration crossing, so both ends
       apply a configuration between the same two descriptors and no input
       pauses.
     - ``+test=config`` (configuration on desc0 with a packet on desc1 in
       one cycle, and the reverse).
   * - R10
     - The drop along the slice's thin M6 straps is counted at neither level
       when the slice's IR run is fed over whole pins and the top's only at
       the bumps.
     - medium
     - The top lands via stacks on every slice M6 strap at a pitch of at most
       10 um (4.8 um since ``slice_ir_grid``), and the slice's IR run is fed
       at those landing points (``flow/slice/landing.toml``).
     - Slice sign-off run ``slice_signoff_5`` (0.375%), top sign-off run
       ``top_signoff_4`` (1.558%) and ``make check-ir``, which adds the top's
       drop at each slice to the slice's own at 1.25 times peak power
       (2.389% worst, against 3.0%).
   * - R11
     - The top's named registers and two hash units exceed the 16,000-cell
       estimate.
     - low
     - No register at the slice ports beyond lane repeaters and merges; the
       count is taken at the first synthesis and the planned size corrected.
     - First synthesis of ``fsr_top`` (``runs/``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - A seed write accepted on desc0 in cycle T must reach desc1's hash
       before desc1's descriptors from T onwards, across 872 um in under
       450 ps, or they are hashed with the old seed.
     - high
     - Both inputs delay their descriptors ahead of the hash by one stage more
       than the registered crossing between the ends, and each end applies
       the configuration at the same place in the sequence.
     - ``+test=config`` (seed write on one input, packets on the other in the
       same and following cycles).
   * - S2
     - A refused flow counts as a new flow with every packet, so the
       admitted share of flows, and the scale factor, is far off.

       A signature of f[60:50] holds the top bits of the rank's dividend,
       which are nearly always 0 for a flow refused for space, so distinct
       refused flows alias. In the model (one slice, uniform fingerprints,
       one packet a flow, constant byte count and weight), 1,636 flows were
       counted where 1,765 distinct flows were refused at 2 million flows per
       slice per interval (7% low), and 1,754 of 1,983 at 6 million (12% low).
     - medium
     - Each word keeps a 12-bit signature of a flow refused for space in its
       spare bits; a newcomer whose signature matches is counted as a packet
       only. The remaining error (signature aliasing, signatures replaced by
       later refusals in the same set) is given by the model.

       The signature is taken from f[28:18] and written into way f[18], bits
       outside the dividend f[60:29] and the set f[8:0]. The same model runs
       then count 1,764 and 1,982 flows.
     - ``+test=cases`` (one refused flow sending many packets counts as
       one flow; three newcomers with equal f[60:50] and distinct f[28:18]
       in one full set of every slice, two of them sent again, give exactly
       3 flows and 5 packets refused for space).
   * - S3
     - A packet that joins a newcomer in flight is lost when that newcomer is
       refused, so the sample depends on the gap between packets.
     - medium
     - Operations are decided in sequence order; a second packet of the same
       flow in one operation is evaluated after the first packet's outcome,
       as a newcomer on its own rank if the first was refused.
     - ``+test=cases`` (first packet refused by rank, next packet beats
       the root, with and without a gap).

Review of the top clock distribution
------------------------------------

The plan of *Top clock distribution* was reviewed before its tree was built,
with the requirements and the architecture, for faults shown by a concrete
case. Runs are recorded in ``runs/top_clock_2.rst``. Every check named in
the last column ran again, and passed, in the release run of ``make
signoff`` (``runs/signoff_all_2.rst``): ``make check-clock``, ``make
flat-clock`` and the top's sign-off with its port skew, hold in every mode
and setup. The negative cases (``make check-clock-negative``, ``make
flat-timing-negative``) are not part of that run; they were run on its
build afterwards, and every bad input failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - Each of the 16 ``u_steer`` entry gates (``ICGx1``) clocks 196 flops
       spread over x = 428.7 to 683.9 um; on the earlier tree 27 ps of
       spread on the estimate became 130.4 ps routed, and the plan left the
       part below the gates unchanged.
     - high
     - The trees behind the gates are built first, then the branch trees,
       which count the gated insertion; every branch is trimmed again on the
       extracted layout in the ECO stage. Copies of the gates were tried and
       the builder made none.
     - ``make check-clock`` (register skew), run top_clock_2 trials 6 to 10
   * - C2
     - The 600 ps bound on unshared paths left out the padding and each
       register's place in its branch; pads at columns 1 and 2 on the slice
       side count twice, and registers at a slice's pins that hang from
       another node share only the trunk with it (up to 1,002 ps routed).
     - medium
     - Pads for the slice pins go in front of the column's feed, which both
       the slices and the column's registers share; every register on a path
       through a slice's pins that stands within the column hangs from that
       column. The bound is derived again as 970 ps (48.5 ps of cost, 5% of
       what the period leaves), since 600 ps needs branches across the spine
       (trial 10).
     - ``make check-clock`` and ``make flat-clock`` (unshared path per slice)
   * - C3
     - The 50 ps offset at the slice pins was derived without OCV and on
       means, while hold is checked pair by pair.
     - medium
     - The bound stays on means and protects the budget split; hold repair at
       the pins is expected and stated.
     - ``make check-clock`` (slice pin offset), sign-off hold at FF
   * - C4
     - The target taken as the midpoint of the slice Liberty's clock tree
       paths can be 55 ps from the mean of the slice's port registers.
     - medium
     - The target is the slice's port-register mean, 246 ps at SS, the
       arrival of the reference pin of the slice's port budgets.
     - ``flow/top/settings_clock.tcl``, ``make check-clock``
   * - C5
     - The balance runs on the placement estimate of the clock wires and is
       never corrected after routing.
     - medium
     - The ECO stage counts the pads again on the extracted layout and routes
       the changed nets; a balance on the global routes was tried and
       dropped (setup fell to -343 ps).
     - run top_clock_2 trials 5, 9 and 10
   * - C6
     - The pads are LVT cells standing in for wire; the plan named no corner
       and had no FF step, yet claimed 40 ps at SS and FF.
     - medium
     - The balance is made at SS; port skew is checked at SS and FF.
     - ``make check-clock`` (port skew at SS and FF), sign-off port skew
   * - C7
     - The spine's worst cut is at x = 437 um with 156 of 187 M6 tracks in
       use and 24 more under via stack pads, so 17 tracks are free, not 43;
       the wide rule needs three of them.
     - medium
     - The count is corrected. The wide rule is not used, after it drove the
       trunk onto M4 and setup to -312 ps.
     - run top_clock_2 trial 2
   * - C8
     - The ``tck`` bounds (2 ns insertion) let OCV cost 200 ps on a hold path
       between the TAP and a wrapper.
     - medium
     - ``tck`` insertion is bounded at 500 ps and skew at 100 ps, with each
       ``wrck`` pin counted with the slice's latest ``wrck`` register.
     - ``make check-clock`` and ``make flat-clock`` (tck)
   * - C9
     - Scan is stitched before the trunk, and 39 scan hops join flops of
       different branches.
     - low
     - Left to hold repair, which counts the skew of each hop.
     - sign-off hold in the shift mode
   * - C10
     - The 300 ps bound from the end blocks to the centre rested on paths
       between the ends, which the notice pipes do not have.
     - low
     - Dropped; the paths across the centre are timed by sign-off.
     - sign-off setup
   * - C11
     - ``u_steer`` has 20 clock gates, not 22; the TAP has 51 ``tck``
       registers, six on the falling edge; the port branch's target was not
       stated.
     - low
     - Counts corrected; the port branches take the top's target.
     - ``doc/clock_top.rst``
   * - C12
     - The bounds of the plan were checked nowhere.
     - low
     - ``make check-clock`` and ``make flat-clock`` judge them, at SS and FF
       where stated, and fail on bad inputs
       (``make check-clock-negative``).
     - ``make check-clock-negative``, ``make flat-timing-negative``

Review of release 1.0 and of the recovery
-----------------------------------------

Release 1.0 (``runs/signoff_all_2.rst``) was read again for two differences
between the project's own readings and sign-off's, and the RTL changes of the
recovery (gated stores, the rank unit's pair line, the top's shorter delay
line) were reviewed against the specification by working concrete cases
through them. The RTL review ran release 1.1 against release 1.0 cycle by
cycle, on the ports of the slice and of the top, in two lockstep benches
outside the repository (4.2 million slice cycles and 1.0 million top cycles
over several seeds, with stalls, resets in mid-traffic, markers, status reads
and every configuration operation). They found no difference, and a planted
fault (the left end's notice delay set to 0) was found within 1,800 cycles.
Scan shift through the new gates and MBIST entry with traffic were checked by
reasoning only.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - V1
     - On one layout the project's clock check read the top's port skew as
       8.7 ps at SS and 8.6 ps at FF, and sign-off as 25.8 ps and 33.1 ps.
       The check took the late arrival against the mean of the port
       registers alone, and read the flow's extraction, whose cuts had no
       resistance.
     - medium
     - The check takes the midpoint of early and late arrival against the
       mean of every ``clk`` sink, on an extraction with the kit's via
       resistance, and reads 25.8, 32.0 and 33.1 ps against sign-off's
       25.8, 32.1 and 33.1 ps. The flow's extraction takes the same via
       resistance.
     - ``make check-clock``, ``make check-clock-negative``,
       ``runs/port_skew_1.rst``
   * - V2
     - The top's worst hold path was repaired to the flow's 11 ps margin and
       sign-off read 0.4 ps less. Paths from the centre branch to columns 2
       and 3 lost up to 21 ps between the flow's wires and sign-off's, more
       than the margin.
     - medium
     - The difference came from extraction alone (cut resistance). Both
       levels' flows now extract with the kit's via resistance, so their
       repair sees sign-off's wires, and the slice repairs hold once more
       on its extracted routed layout.
     - ``make check-clock-hold``, ``runs/port_skew_1.rst``,
       ``runs/release_1_1_1.rst``
   * - V3
     - The rank unit's pair line steps every second cycle, while a pair's
       second enters one cycle after its first and can leave when the line
       already holds the next first.
     - none
     - No fault: the table takes the fingerprint only from a first, and the
       second's byte count and rank move with the divider. A first without
       a second, weight-0 firsts and firsts two to four cycles apart were
       run.
     - ``make bench-all``, rank and slice unit benches, sign-off mutants
   * - V4
     - Registers of two different clock gates copy each other with no logic
       between them (pair line, divider copies, notice pipes), so a skew
       between the gates is a hold risk that the RTL cannot show.
     - low
     - Left to layout. The slice's hold repair on its extracted routed
       layout fixed the copies that lost up to 22 ps after routing.
     - sign-off hold at FF, ``make classify-repairs``
   * - V5
     - Gating the top's report buffer and steer entries puts each entry's
       registers on a tree of its own below its branch, and the branch
       balance evens out only the branch's mean, so the spread among the
       top's registers can grow past the 100 ps bound of
       ``doc/clock_top.rst``.
     - medium
     - Closed. On the first release 1.1 layout the skew was 113.3 ps,
       because each entry gate stood at one end of its registers. The tree
       stage now moves every gate to the middle of its registers before its
       tree is built, and the skew is 83.2 ps with the port skew within its
       aim.
     - ``make check-clock``, ``make flat-clock``,
       ``runs/release_1_1_2.rst``, ``runs/top_clock_3.rst``

Review of the release 1.2 change
--------------------------------

Release 1.2 was carried as an ECO on the routed layouts of release 1.1. The
change and the way it was carried were reviewed for faults shown by a
concrete case, beside row S2 above. The checks of rows E1 to E3 ran in
release 1.2's ``make signoff`` at commit ``0fcb310``. Release 1.3 lays both
levels out again, so they no longer run (``eco/release_1_2/``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - The ECO's base is not the released layout: a flow or tool change
       since release 1.1 gives another database, and the patch lands on it.
     - high
     - Both levels are rebuilt from the tree, which holds release 1.1, and
       their sign-off figures are held to those of the release run.
     - ``make check-base`` (10 of 10 figures equal in the release run,
       ``runs/signoff_all_5.rst``), ``check-base-negative``
   * - E2
     - A patch found by random simulation passes every endpoint while a
       compare still reads the old bits. The table's signature compare of
       12 bits came true in about one pattern in 4,000, so the first patch
       left it on ``st1_tag[51:41]``.
     - high
     - The patch script reads the macros' buses bit by bit and sets half
       of its patterns sparse, so field compares come true often. The
       routed ECO netlist is proved equal to the new synthesis.
     - slice sign-off ``equiv`` and ``frozen`` (``runs/slice_eco_1.rst``;
       passed in the release run, ``runs/signoff_all_5.rst``)
   * - E3
     - A metal-only change of the slice moves a cell or a fill cell, so the
       base layers change.
     - medium
     - The ECO stage only moves pins and reroutes, and stops if the cell
       count changes. Sign-off keeps ``base_layers`` and ``placement``.
     - slice sign-off ``frozen`` (0 cells added, removed, resized or moved
       in the release run, ``runs/signoff_all_5.rst``)
   * - E4
     - The bench passes while the table macros of one slice are never
       tested, as with the table enable of one slice held.
     - medium
     - With ``+mbist_coverage`` the macro models count a whole March C-
       sequence at every word and fail the run where one is missing.
     - bench ``+test=mbist`` at both levels, ``runs/mutants_2.rst``
   * - E5
     - A slice can enter ``mbist`` with its drain still walking the heap,
       when both end markers have been taken and the pipelines empty in the
       cycle after the MBIST hold rises. The drain then reads the macros
       through the BIST port and sends wrong records.
     - medium
     - Closed in release 1.3, row F1.
     - row F1
   * - E6
     - The slice has no spare gates, so a later change that needs a gate
       cannot be metal-only.
     - low
     - Open by design of release 1.1. The slice's floorplan document lists
       what a metal-only change can use; a change of the base layers must
       add spares by the top's plan.
     - ``doc/floorplan_slice.rst``, Metal-only changes

Review of the release 1.3 change
--------------------------------

Release 1.3 mends three faults of function, in the slice's BIST hand-over
and in the place of the interval timer's end, and lays both levels out again
from the tree. Every check in the last column runs in ``make signoff`` and in
``make ci`` unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - F1
     - An End interval accepted 16 cycles before the Update-DR that loads
       WS_MBIST: the slice raises ``core_idle`` in the cycle in which its
       second marker starts the drain, hands its macros to the BIST
       controller, and drains wrong flow records.
     - high
     - ``core_idle`` stays low in a cycle in which ``drain_request`` is
       high. The slice asserts that ``bist_mode`` and ``drain_busy`` are
       never high together.
     - bench ``+test=ordering`` (leads 13 to 19 cycles), formal proof
       ``tests/formal/bist_entry.sby`` task ``mended`` and cover task
       ``without_drain_term`` (``make formal-mutants``, not in ``make
       signoff``)
   * - F2
     - A mode register that comes back two cycles after a BIST run: the
       ``core_idle`` of the run's last cycle hands the macros over again
       while the clear starts.
     - low
     - ``core_idle`` also stays low in the cycle of ``clear_request``. Found
       by the proof of F1, which fails without it. The WIR changes only at an
       update, so the case needs a two-cycle level of ``mbist_select``.
     - formal proof of F1, with each level of ``mbist_select`` held two
       cycles or more
   * - F3
     - The timer expires in a cycle in which ``desc0`` of a pair issues
       alone: the end falls between ``desc0`` and ``desc1``. A status read
       and a packet of one cycle land in different intervals, and an End in
       ``desc1`` ends an empty interval of its own.
     - high
     - The timer's end falls behind every pair in the pair buffer at the
       expiry, the partly issued head included, and takes effect only at a
       pair boundary.
     - bench ``+test=ordering``, pairs at the timer's end (status read and
       packet on both inputs, End beside a packet at the expiry)
   * - F4
     - Pairs wait in the pair buffer for a reply slot or a slice's credit,
       for over a thousand cycles, and the timer's end goes ahead of all of
       them: descriptors accepted long before the expiry count in the next
       interval.
     - high
     - As F3. An End, seed write or interval write issued while the
       timer's end waits cancels it, since it ends the interval or restarts
       the timer at its own place.
     - bench ``+test=ordering``, held report output and a slice in ``mbist``
       through the expiry
   * - F5
     - Sign-off's extraction writes a net that joins only slice pins with an
       empty connection list, and its timer stops on it. The new layout has
       103 such nets.
     - medium
     - The top's scan step drives every such net from a buffer of the top.
     - top sign-off ``slack`` and ``parasitics``
   * - F6
     - A document bound that no test holds: ready after an end, inputs held
       through a drain, the time to the trailer, reply order within a
       source, a read after an end.
     - medium
     - The bench monitors each rule in every run.
     - every bench run

