Tomtit-FSR specification
========================

Tomtit-FSR is the priority-sampling flow reporter of a SmartNIC with two
400 Gb/s MACs. Each MAC hands it one packet descriptor per cycle at 1.0 GHz.
The block computes a seeded 64-bit fingerprint of each flow key and steers
the descriptor to one of eight slices by fingerprint. Each slice keeps up to
511 flows of lowest rank among those that its table has room for, with their
packet and byte counts over the interval. The rank of a flow is a hash of its
fingerprint divided by its first packet's bytes times its class weight, so
the sample favours heavy flows and heavy classes while every flow has a
chance proportional to its weight. At the end of an interval the slices are
drained to host memory over a 256-bit AXI4-Stream, together with each
slice's threshold, the lowest rank that left the sample, which software needs
to scale the counts.

The ports, registers and record formats are given in ``interface.rst``, the
units and their cycle contract in ``microarchitecture.rst``, the floorplans in
``floorplan_slice.rst`` and ``floorplan_top.rst``, and the constraints in
``constraints.rst``. This document gives the sizes, budgets and margins and
how they were derived.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Estimate of the requirements
     - Size in the locked limits
   * - Top
     - ``fsr_top``
     - 1
     - 16,000 own cells
     - 32,000
   * - Slice, hardened
     - ``fsr_slice``
     - 8 (``u_slice0`` to ``u_slice7``)
     - 26,000 each
     - 52,000

The slice is a hardened partition, placed eight times. ``HEAP_LEVELS`` is 9,
so each slice keeps k = 511 flows; the heap levels 6 to 8 in SRAM fix it at
9.

The sizes in the locked limits are ceilings, not a plan. Sign-off fails a
synthesized netlist of more than 1.5 times the size (78,000 cells for the
slice and 48,000 for the top, buffers and ties aside), although its report
calls the size planned. The design's size against the estimate is given
under Size below.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - ``mbist``
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10.0 ns
     - 1.0 ns
   * - ``tck``
     - ``tck`` (top), ``wrck`` (slice)
     - 40 ns
     - 40 ns
     - 40 ns

``tck`` is asynchronous to ``clk``. Every crossing between them is an
``fsr_sync`` two-flop synchronizer: the wrapper's MBIST select and start
toggle into ``clk``, and the MBIST done, fail and running bits back into
``wrck``. The WBR samples the slice's port values in the ``wrck`` domain,
which is a test-only observation used while traffic is quiet, and is listed as
such in the crossing configuration.

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 30 ps setup and
8 ps hold uncertainty and 5% on-chip variation. The SRAM macros have a single
typical view, so their arcs are derated by 10% and every figure that rests on
them is an estimate.

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and
``clk`` runs at 100 MHz. In ``mbist`` both are 0, the BIST controllers own the
macros of a slice that is in ``WS_MBIST``, and that slice takes nothing from
its queue.

Resets
------

``rst_n`` resets the ``clk`` domain alone. It is synchronized at the top by
three ``fsr_reset_sync`` instances (asynchronous assertion, two-flop release):
one at the centre, whose output is distributed as a registered reset that
asserts with the pin and is released in the same cycle at every slice, and one
for each end block,
placed halfway to the centre, which clears the port flops of
``desc*_ready`` and ``rpt_tvalid`` at once.
Its end starts every slice's clear, because the heap levels in SRAM keep their
old contents. The top holds ``desc*_ready`` low for the first 255 cycles
after reset (the interface gives the exact edge), which covers the clear (128
cycles for the level-8 banks) and the reset's distribution.

``trst_n`` resets the ``tck`` domain alone: the TAP and, through ``wrstn``,
every wrapper. A wrapper that leaves ``WS_MBIST`` this way ends the slice's
``mbist`` mode through the synchronizer; the slice stops its BIST controller
and clears before it takes traffic again.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload
     - Goal
   * - ``desc_per_kcycle``
     - Full churn, spread keys, both inputs always valid
     - at least 2000
   * - ``slice_same_flow_per_kcycle``
     - One flow into one slice every cycle
     - at least 1000
   * - ``slice_spread_per_kcycle``
     - Established flows, spread keys, into one slice
     - at least 500
   * - ``slice_admit_per_kcycle``
     - New root-beating flows into one slice
     - at least 500

A slice's table pipeline takes one operation every two cycles, reading both
ways of a set in an even cycle and writing in an odd one, so spread keys run
at one descriptor every two cycles without a bank conflict. Two consecutive
descriptors of one flow share an operation, so a single flow runs at one
descriptor a cycle. The heap accepts one replace-root operation every two
cycles, which matches the admission rate.

Under full churn each slice receives on average two descriptors in eight
cycles and serves one in two, a load of one half. The queue's occupancy then
falls off roughly as exp(-1.6 n) (the arrival process is binomial with two
trials of probability 1/8 a cycle against a deterministic service of one half),
so the probability that a slice holds more than 12 entries in any cycle is
below 1e-8.

Credits
~~~~~~~

The top keeps a credit counter for each slice and lane. A descriptor is sent
only with a credit, and each entry that leaves a slice's queue returns one, so
no queue overflows and no ready signal crosses the die. The credit round trip
is the number of cycles from the top's credit decision to the credit's return:
the lane repeaters to the slice, the slice's input register and queue write,
the queue read, the credit flop, and the repeaters back. With the spine's
register stages this comes to about 10 cycles. A lane that sends one
descriptor a cycle to one slice (the same-flow workload) needs at least that
many credits to never wait, so each lane has 16 credits and the queue has 32
entries.

Timing budgets
--------------

The tightest cycle of the slice is a heap level's child read, in which the
SRAM data, the forwarding mux, the rank compare and the select all fall:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - SRAM clock to output, 218 ps derated by 10%
     - 240
   * - Forwarding mux of a pending write
     - 30
   * - 36-bit rank compare, two children and the moving node
     - 110
   * - Select and next-level read address mux, with the BIST mux
     - 70
   * - Wire to the next level's bank
     - 60
   * - SRAM address setup
     - 55
   * - Setup uncertainty
     - 30
   * - Total
     - 595

The table pipeline's tag compare (SRAM data, forwarding mux, 52-bit compare)
comes to about 470 ps, and the decision stage, whose 40-bit byte add with its
forwarding mux must close in one cycle so that one flow can be updated every
cycle, to about 650 ps at SS.

Descriptor ports keep 500 ps of the period outside the block and report ports
400 ps, both against the mean clock arrival at the port registers. Every top
port has a register next to its pin. Slice ports are registered on both sides
of the boundary; the split of the period between the top's wire and the
slice's own path is derived in ``constraints.rst``.

Power and IR drop
-----------------

The static drop limit is 3% of the supply per rail at 1.25 times the peak
workload's power, counted as the top's drop to a slice plus the slice's own.
Static drop scales with current, so at 1.0 times the power the sum may reach
2.4%, shared as 2.0% for the top and 0.4% for the slice. The peak workload is
the testbench's full-churn run. Each macro is taken as accessed every cycle:
1.6 mW per 256x128, 0.8 mW per 128x64 and 0.4 mW per smaller macro, or
9.6 mW of macro power per slice.

The slice's grid uses single minimum-width M6 straps, because every third M6
track is reserved for the top. The drop along those straps is counted in the
slice's own IR run, which is fed at the points where the top lands its via
stacks, at most 10 um apart along each strap.

Test
----

Every ``clk`` flop is on a scan chain. The slice has 16 chains with a
lock-up latch at each scan output, and the top has 32 chains, each through
its own flops and four slice chains. TAP, wrapper and reset-synchronizer
flops are outside the chains, and so are the three port flops that the end
synchronizers clear asynchronously. The integration notes give the chains'
lengths (Test access). Clock gates are ICG cells
behind ``fsr_clock_gate`` with the test enable on ``scan_en``. Each slice runs
March C- over its ten macros at ``clk`` speed, started and read through its
IEEE 1500 wrapper from the top's TAP.

Size
----

The requirements estimate about 224,000 cells and 80 SRAMs as placed: 16,000
cells for the top and 26,000 for each of the eight slices. The design is
counted here at its full size, with k = 511, which the memory list fixes
(heap levels 6 to 8 in SRAM). No logic was added or cut for the count.

Counting by unit
~~~~~~~~~~~~~~~~

Synthesis flattens each level, and in its netlist only registers and clock
gates keep the name of their unit. The other cells are numbered, and so are
most of the cells that the layout flow adds (in the routed slice, 13,308 of
57,735 cells carry a unit's path). A count of the final netlist by name
prefix would therefore place only the flops.

The tables below come from a second synthesis of each level with the same
libraries, constraints and settings as the first, in which every module is
kept as a group of cells while the logic is still optimised across the
module borders. Each cell of its flat netlist then begins with the path of
its module, and the cells are counted by the first instance of the level on
that path. ``make size-units`` runs it and writes ``units.tsv`` and
``counts.txt`` to ``build/size_units/fsr_slice/`` and ``fsr_top/``. It
leaves ``build/synth/`` alone.

The flops of each unit equal those of the flat synthesis
(``build/synth/*/registers.tsv``) at both levels. The slice comes to the
same 41,265 cells as its flat synthesis. The top comes to 27,483, which is
4 more than its flat synthesis (27,479). Logic at a module border is given
to one side by the synthesis tool, so the split of such logic between two
units (a wrapper's BIST
multiplexer, for example) is approximate.

Cells are standard cells, without the SRAM macros and the slices. Inverters
are counted apart because the kit's scan flops have only a QN output, so
most flops are followed by an inverter. The last column is the unit's share
of its level's estimate.

.. list-table:: Slice, by unit (``build/size_units/fsr_slice/units.tsv``)
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Flops
     - Inverters
     - Of 26,000
   * - Port registers and boundary logic
     - ``fsr_slice`` itself
     - 2,299
     - 184
     - 708
     - 8.8%
   * - Input queue
     - ``u_queue``
     - 6,245
     - 2,930
     - 248
     - 24.0%
   * - Scheduler
     - ``u_scheduler``
     - 385
     - 103
     - 28
     - 1.5%
   * - Rank unit
     - ``u_rank``
     - 7,684
     - 2,475
     - 1,375
     - 29.6%
   * - Table pipeline, with 4 SRAM wrappers
     - ``u_table``
     - 8,743
     - 2,092
     - 1,915
     - 33.6%
   * - Heap, with 6 SRAM wrappers
     - ``u_heap``
     - 11,124
     - 3,584
     - 1,270
     - 42.8%
   * - Drain and clear
     - ``u_drain``
     - 2,421
     - 736
     - 560
     - 9.3%
   * - Wrapper, test control and MBIST
     - ``u_test``
     - 2,364
     - 422
     - 568
     - 9.1%
   * - Slice
     -
     - 41,265
     - 12,526
     - 6,672
     - 158.7%

.. list-table:: Top, by unit (``build/size_units/fsr_top/units.tsv``)
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Inverters
     - Of 16,000
   * - Ingress, MAC 0
     - ``u_ingress0``
     - 2,515
     - 1,271
     - 839
     - 15.7%
   * - Ingress, MAC 1
     - ``u_ingress1``
     - 2,345
     - 1,205
     - 740
     - 14.7%
   * - Hash (x2)
     - ``u_hash0``, ``u_hash1``
     - 4,313
     - 808
     - 718
     - 27.0%
   * - Spine pipes
     - ``u_feed0``, ``u_feed1``, ``u_notice_rightward``,
       ``u_notice_leftward``, ``u_message_pipe``, ``u_return_pipe``,
       ``u_hold_left``, ``u_hold_right``
     - 2,354
     - 1,236
     - 1,102
     - 14.7%
   * - Columns (x4)
     - ``g_column[0..3].u_column``
     - 2,667
     - 1,436
     - 513
     - 16.7%
   * - Steer and pair buffer
     - ``u_steer``
     - 6,504
     - 3,670
     - 531
     - 40.6%
   * - Configuration and interval control
     - ``u_config``
     - 1,494
     - 423
     - 232
     - 9.3%
   * - Report merge
     - ``u_report``
     - 3,555
     - 1,943
     - 436
     - 22.2%
   * - TAP
     - ``u_tap``
     - 179
     - 51
     - 55
     - 1.1%
   * - Reset synchronizers (x3)
     - ``u_reset``, ``u_reset_left``, ``u_reset_right``
     - 63
     - 38
     - 25
     - 0.4%
   * - Buffers and inverters between units
     - ``fsr_top`` itself
     - 1,494
     - 0
     - 1,350
     - 9.3%
   * - Top
     -
     - 27,483
     - 12,081
     - 6,541
     - 171.8%

Both levels exceed their estimate by the flops that the function holds and
the inverters behind them. Flops and inverters alone make 19,198 cells of
the slice, 74% of its estimate, and 18,622 of the top, more than its whole
estimate. The largest stores are these:

- the rank unit's divider pipeline, 18 stages (1,611 flops), with the byte
  count and second flag of each operation (306 flops) and the pair line
  (558 flops);
- the heap's levels 0 to 5, 63 nodes of 46 bits (2,898 flops);
- the input queue, 32 entries of 91 bits (2,912 flops);
- the table's 1,024-bit valid vector;
- the top's pair buffer, 16 entries of 196 bits (3,136 flops);
- the top's report buffer, 8 entries of 163 bits (1,304 flops);
- each ingress unit's delay line, 4 stages of 150 bits (600 flops).

Stores of the top
~~~~~~~~~~~~~~~~~

Every store of the top is sized by one of four things. The 500 ps input and
400 ps output budgets leave room for nothing but a register next to each
data pin. A signal crosses the spine in one register stage per column pitch.
Both ends deliver a descriptor in every cycle. Credits and report beats come
back from the slices after a round trip. The table gives each store, what
fixes its depth and width, and how its clock runs. A store is gated when it
changes seldom (a write, a message or one entry of several in a cycle). A
store that takes new data in nearly every cycle of the full-churn run runs on
the free clock, since a gate would save nothing there and its insertion delay
cost hold buffers on the paths between neighbouring stages. The input and
decode registers are the exception. On the free clock (trial layout 3
below) the data inputs took 2,022 hold cells against 1,779 with their gates
(layout 4), and the worst input setup in the flow fell to +2.6 ps.

.. list-table::
   :header-rows: 1

   * - Store
     - Depth and width
     - Flops
     - Follows from
     - Clock
   * - Input and decode registers (``fsr_ingress``)
     - 1 x 320 and 1 x 150 at each end
     - 940
     - input budget
     - gated by the accept and by valid
   * - Delay line (``fsr_ingress``)
     - 4 x 150 at each end
     - 1,200
     - configuration crossing
     - free
   * - Hash stages (``fsr_hash``)
     - 2 x 155 and 1 x 91 at each end
     - 808
     - two mix rounds a cycle
     - gated by valid
   * - Spine pipes (``u_feed0``, ``u_feed1``, ``u_notice_*``,
       ``u_message_pipe``, ``u_return_pipe``, ``u_hold_*``)
     - feeds 3 x 92, notices 4 x 66, messages 2 x 75, returns 2 x 2,
       holds 1 x 1
     - 1,236
     - spine hops
     - payload of the notices gated by valid, the rest free
   * - Pair buffer (``fsr_steer``)
     - 16 x 196 and the head
     - 3,136
     - hold round trip
     - one gate an entry
   * - Credits (``fsr_steer``)
     - 16 x 5
     - 80
     - credit round trip
     - free
   * - Column registers (``fsr_column``)
     - 4 x 359
     - 1,436
     - registered slice ports
     - free
   * - Report buffer (``fsr_report``)
     - 8 x 163
     - 1,304
     - report round trip
     - one gate an entry
   * - Reply queue (``fsr_report``)
     - 4 x 72
     - 288
     - reply credits
     - one gate an entry
   * - Configuration (``fsr_config``, both ``fsr_ingress``)
     - registers of the map and the interval sequence, the seed and the
       weights at each end
     - 679
     - register map
     - one gate a register, ACCEPTED and the timer free

Delay line. A configuration descriptor updates the seed or the weights at
both ends, and each end must apply it between the same two descriptors of
the sequence. The notice crosses the die in ``CROSSING_STAGES`` = 4 spine
hops and leaves from the input register, so a descriptor must wait 4 cycles
after its decode stage before it reaches the hash, where the seed is used.
The line carries the compressed 128-bit key, because the seed is added to
the whole key before the first mix round, and with it the operation, the
byte count and the class (150 bits). Up to release 1.0 the notice left from
the decode stage and the line had 5 stages. The fifth stage has moved into
the two feed pipes, which carry 92 bits, so the pins-to-centre latency is
still 12 cycles and the ports see the same cycles as before.

Pair buffer. One pair arrives a cycle at most. After the occupancy (head
included) reaches the hold level of 3, a pair can still arrive in each of
the next 14 cycles: 12 from the pins to the centre and 3 for ``hold`` to
reach ``desc*_ready`` (the hold register, its repeater and the ready
register), less the cycle in which the level is seen. The buffer and the
head must therefore hold 3 + 14 = 17 pairs, which is 16 entries and the
head. The hold level sets how often ``desc*_ready`` falls, so it stays as
released. An entry holds both descriptors (2 x 91 bits), their valid bits
and their class bits (2 x 6). The class bits could be worked out from the
entry, but the head's issue decision starts from them. Classifying the head
after the read mux instead missed setup by 182.9 ps in the flow's final
timing at SS (``u_steer.read_select`` to ``u_steer.target1``).

Report buffer. A drain moves 8 x 511 flow records and the status records
over the 256-bit stream, one record a beat. A slot is granted only for room
that no beat in flight has claimed. For a slice in column c a slot holds its
entry for 7 + 2c cycles, from the grant to the beat's departure, so at the
far column (13 cycles) 8 entries allow 0.62 beats a cycle. The slice's own
record buffer holds a record for 6 cycles, from its heap read to its
departure, so its 4 entries allow 0.67 beats a cycle. A grant that reaches
the slice before its next record is ready comes back empty, so the two loops
together give less than either alone. The requirements set no drain time,
but the inputs stay held through a drain, so a smaller buffer would lengthen
the hold at every interval end and change what the ports see. An entry keeps
the slice index beside the 160-bit record, because the grant can move to the
next slice while records of the last one are still buffered.

Drain time. The interface states the drain bound (End of interval, step 3):
7,600 cycles, counted from the end or from the trailer of the end before it,
whichever comes later. The configuration unit takes an end only once the
trailer of the end before it has gone, so drains go one after another, and
every end that is taken before ready falls, the timer's among them, adds a
drain of its own. A bound counted from an end's own descriptor therefore
does not exist. The bound is measured, not derived, on ends whose earlier
drains were done. The bench prints the longest time from an end to its
trailer in each run, and the workload run's full drain of 4,105 beats takes 7,355 cycles (0.56
beats a cycle). A full drain behind a backlog of packets for one slice took
7,419 cycles in a simulation outside the bench, and the bound adds 2% to it.
A slice answers a SLICE_STATUS read only once its pipelines are idle, so
such reads mixed into that backlog lengthened a drain to 7,947 cycles, and
the bound leaves them out.

Spine pipes and columns. Each spine pipe has one stage per hop of its
route, and each column registers the lanes, credits, grant and report chain
once, because slice ports are registered on both sides. Their widths are
those of the lane word, the report record and the notice. The column
registers stay on the free clock, because they feed slice pins and the clock
trunk keeps such registers on the column's own branch. Gating them moved
their clock off that branch, and the report chain between columns 2 and 1
missed setup by 145.1 ps in the flow's final timing at SS.

Configuration. SEED, WEIGHTS, INTERVAL and INTERVALS, the two ends' copies
of the seed and the weights, the trailer's interval number and record count,
the reply slots and the request and message registers each load through
their own clock gate, whose enable includes the reset. Each of these
replaced an enable multiplexer on every bit. The notice pipes load their
payload only with their valid bit, because the input register that feeds
them changes with every descriptor under full churn. The message pipe stays on
the free clock. Gated in the same way, its first two stages gave the worst
hold path of layout 4 in sign-off (+2.7 ps at FF, ``u_message_pipe.stage``),
against +10.6 ps at the release.

Trial layouts. Each trial below was taken through ``make synth-top`` and
``make route-top THREADS=4 TOP_FLOW_THREADS=4``, on a slice built at the same
thread count. The figures are the flow's own (``build/synth/fsr_top/counts.txt``
and ``build/top_flow/reports/summary.txt``). Hold cells are the instances
named ``hold*``, counted by the register they lead to. At four threads the
release RTL gives the same 43,951 routed cells as the release run.

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesized cells
     - Routed cells
     - Hold cells (at data inputs)
     - Setup, SS
     - Hold, FF
   * - Release 1.0
     - 28,130
     - 43,951
     - 5,952 (768)
     - +29.7 ps
     - +11.5 ps
   * - 1: the gates of this section, the column registers gated, class
       bits dropped, delay line free
     - 27,128
     - 42,532
     - 5,097 (1,783)
     - -182.9 ps
     - +11.2 ps
   * - 2: the gates of this section, 5-stage delay line free
     - 27,493
     - 42,200
     - 4,996 (1,312)
     - +15.9 ps
     - +11.6 ps
   * - 3: as 5, with the message pipe gated and the input and decode
       registers free
     - 27,414
     - 42,621
     - 4,819 (2,022)
     - +2.6 ps
     - +11.3 ps
   * - 4: as 5, with the message pipe gated
     - 27,479
     - 42,470
     - 4,931 (1,779)
     - +8.0 ps
     - +11.3 ps
   * - 5: this RTL
     - 27,397
     - 42,498
     - 4,488 (1,906)
     - +16.3 ps
     - +11.1 ps

The gates and the free delay line took 1,500 to 2,600 hold cells off the
registers inside the top (5,184 at the release, 2,582 in layout 5). The hold
cells at the data inputs moved the other way. Their number depends on the
clock pin that the port budgets count from, which is the register clock pin
nearest the mean arrival of all registers, so it moves with every change of
the register population. In layouts 2 to 5 the worst setup path runs from a
``desc*_data`` pin to its input register through those hold cells.
Sign-off's slack group (``signoff run ... --only slack``) read layout 4 at
+16.3 ps setup at SS (``desc1_data[319]`` to its input register) and +2.7 ps
hold at FF, and layout 5 at +26.6 ps setup at SS (``desc1_data[62]`` to its
input register) and +7.2 ps hold at FF (``desc0_data[11]``), against +48.0 ps
and +10.6 ps at the release. The setup margin of layout 5 is therefore
smaller than the release's, and the cause is the input hold cells, not a
path inside the top.
Of the top's 12,081 flops in layout 5, 8,256 (68.3%) are behind a clock
gate, against 8,223 of 12,199 (67.4%) at the release. On the full-churn
run sign-off's power group gives the top's own cells of layout 5 19.2 mW, of
which 4.55 mW is clock, against 22.8 mW and 5.28 mW at the release (TT). With
the slices at 56.95 mW each, as their own power run on the same slice layout
gives, the die comes to 474.8 mW against 478.4 mW.

Slice stores
~~~~~~~~~~~~

Each store of the slice is sized by a requirement or by the pipeline that
serves one. The table below gives the reason for each depth and width, and
what was cut for release 1.1 where the reason did not hold.

.. list-table::
   :header-rows: 1

   * - Store
     - Size
     - Follows from
     - Release 1.1
   * - Input queue
     - 32 entries of 91 bits
     - The depth is the 16 credits of each lane (see Credits). The width is
       the 90-bit lane word and the lane that wrote it, which the credit
       return needs.
     - Kept. The credits exceed the round trip of about 10 cycles, and each
       credit fewer on both lanes would save two entries (182 flops), but the
       count is the top's, and fewer credits change its stalls.
   * - Heap levels 0 to 5
     - 63 nodes of 46 bits
     - k = 511 in nine levels, of which the memory list places levels 6 to
       8 in SRAM. A node is a 36-bit rank and a 10-bit slot.
     - Kept, one clock gate a node.
   * - Valid vector
     - 1,024 bits
     - One bit a slot. The 128-bit table word has no spare bit, and the
       clear must empty the table in one cycle, within the heap's 128-cycle
       fill, which a sweep of 256 rows would not.
     - Kept, 32 groups of 32 bits behind clock gates.
   * - Rank unit
     - 18 stages
     - One operation a cycle (see the microarchitecture's rank unit), so
       every stage holds its own divider state, byte count and second flag.
     - The 62-bit pair word (fingerprint and weight-zero flag) moves every
       second cycle in 9 registers instead of 18 (558 flops saved). The low
       remainder bits that are always zero are not stored (100 flops).
   * - Scheduler issue registers
     - 91 bits
     - One operation for the rank unit.
     - The separate pair fingerprint register (64 flops) was cut, because
       the issue registers hold the first's fingerprint while the second is
       compared.
   * - Drain record buffer
     - 4 entries of 158 bits
     - The walk counts records in flight against free entries, so that a
       table word always finds room. Four entries cover the records on the
       heap and table reads and the registered ``out_ready``. The two top
       bits of the 160-bit record are zero and are not stored.
     - Kept.
   * - Table stage registers
     - stages 0 to 3
     - The four-stage pipeline of the table (see the microarchitecture).
     - Kept, each stage behind a clock gate.

Every wide register that loads at most every second cycle sits behind a
clock gate: the rank unit's stages, the table's stages and counters, the
drain's node and word registers and the scheduler's issue registers. The
synthesized slice has 10,991 of its 12,526 flops (87.7%) behind a clock
gate, against 7,308 of 13,233 (55.2%) in release 1.0. You can count them
with ``make clock-gating-share``, which reads the synthesized netlist
(``CLOCK_GATING_NETLIST`` names another).

Whole design
~~~~~~~~~~~~

The placed counts are those of the routed layouts judged by the whole
sign-off runs of a release run of ``make signoff``: ``runs/signoff_all_2.rst``
for release 1.0, ``runs/signoff_all_4.rst`` for release 1.1 and
``runs/signoff_all_5.rst`` for release 1.2, whose synthesized counts are
those of the patched copy that its ECOs followed, and ``runs/signoff_all_6.rst``
for release 1.3. They count
standard cells without taps and fillers, as sign-off does. The SRAMs as
placed are the ten macros in the final DEF of the slice, in each of the
eight slice instances of the top's final DEF. The synthesized counts are
those of ``build/synth/``, from which both layouts were built. The top's
count of release 1.0 is 28,130, against 28,372 at the RTL freeze, because
the constraint change of commit ``c080081`` came after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Release 1.0, synthesized
     - Release 1.0, routed
     - Release 1.1, synthesized
     - Release 1.1, routed
     - Release 1.2, synthesized
     - Release 1.2, routed
     - Release 1.3, synthesized
     - Release 1.3, routed
   * - Top's own cells
     - 16,000
     - 28,130
     - 43,951
     - 27,397
     - 42,807
     - 27,417
     - 43,089
     - 27,460
     - 41,823
   * - Cells of one slice
     - 26,000
     - 46,759
     - 57,735
     - 41,265
     - 48,556
     - 41,457
     - 48,556
     - 41,084
     - 47,676
   * - Whole design, top and eight slices
     - 224,000
     - 402,202 (1.80 times)
     - 505,831 (2.26 times)
     - 357,517 (1.60 times)
     - 431,255 (1.93 times)
     - 359,073 (1.60 times)
     - 431,537 (1.93 times)
     - 356,132 (1.59 times)
     - 423,231 (1.89 times)
   * - SRAM macros
     - 80
     - 80
     - 80
     - 80
     - 80
     - 80
     - 80
     - 80
     - 80

In release 1.0 the taps added 4,496 cells to each slice and 12,635 to the
top (48,603 in all), which neither column counts; release 1.1 keeps both
outlines and their rows.

In release 1.0 the routed slice held 10,976 cells more than its netlist,
and the routed top 15,821 more. The names that the layout flow gives in the
final netlists account for most of them: in the slice, 5,254 hold cells,
4,040 repair buffers, 1,056 clock tree buffers and 385 port buffers, and in
the top, 7,301 repair buffers, 5,952 hold cells, 1,220 clock cells (59 of
them the trunk's nodes, branch buffers and pads), 882 port buffers and 560
load buffers. In release 1.1 the routed slice holds 7,291 cells more than
its netlist (2,078 hold cells, 3,162 repair buffers and 1,078 clock
buffers among them) and the routed top 15,410 more (4,714 hold cells, 5,357
repair buffers and 1,107 clock buffers among them), as ``make
classify-repairs`` and ``make power-classes`` count them.

RTL freeze
----------

The RTL is frozen at commit ``3e675fd``, the last commit that changed
``rtl/``. At that commit:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Outline
   * - Slice
     - 46,769 (46,759 cells and 10 macros), 13,233 flops
     - 212.112 x 144.224 um, 30,592 um2
   * - Top
     - 28,380 (28,372 cells and 8 slices), 12,199 flops
     - 943.056 x 301.320 um, 284,162 um2

From the freeze on, the coverage check runs in CI with the mutants, and an
RTL change needs a reason from a run report, a design review finding or a
failing test, named in its commit message.

Release 1.1 changed the RTL once more, to recover cells and power at the
frozen outlines, pins, grid and bumps. Each commit names the figure that it
recovers (``9542696``, ``074b822`` and ``5508f45`` in the slice, ``8df2cac``,
``bb17bdd`` and ``d118a77`` in the top). The outlines stay those of the
freeze, so the slice's floorplan no longer sizes its core from the netlist.
At release 1.1:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Flops behind a clock gate
   * - Slice
     - 41,265 cells and 10 macros, 12,526 flops
     - 10,991 (87.7%), from 7,308 (55.2%)
   * - Top
     - 27,397 cells and 8 slices, 12,081 flops
     - 8,256 (68.3%), from 8,223 (67.4%)
