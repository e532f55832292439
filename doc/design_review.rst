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
       rises 256 cycles after reset.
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
     - medium
     - Each word keeps a 12-bit signature of a flow refused for space in its
       spare bits; a newcomer whose signature matches is counted as a packet
       only. The remaining error (signature aliasing, signatures replaced by
       later refusals in the same set) is given by the model.
     - ``+test=cases`` (one refused flow sending many packets counts as
       one flow).
   * - S3
     - A packet that joins a newcomer in flight is lost when that newcomer is
       refused, so the sample depends on the gap between packets.
     - medium
     - Operations are decided in sequence order; a second packet of the same
       flow in one operation is evaluated after the first packet's outcome,
       as a newcomer on its own rank if the first was refused.
     - ``+test=cases`` (first packet refused by rank, next packet beats
       the root, with and without a gap).
