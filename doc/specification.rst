Tomtit-FSR specification
========================

Tomtit-FSR is the priority-sampling flow reporter of a SmartNIC with two
400 Gb/s MACs. Each MAC hands it one packet descriptor per cycle at 1.0 GHz.
The block computes a seeded 64-bit fingerprint of each flow key, steers the
descriptor to one of eight slices by fingerprint, and each slice keeps the
511 flows of lowest rank seen in the interval with their packet and byte
counts. The rank of a flow is a hash of its fingerprint divided by its first
packet's bytes times its class weight, so the sample favours heavy flows and
heavy classes while every flow has a chance proportional to its weight. At the
end of an interval the slices are drained to host memory over a 256-bit
AXI4-Stream, together with the highest evicted rank that software needs to
scale the counts.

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
old contents. The top holds ``desc*_ready`` low for 256 cycles after reset,
which covers the clear (128 cycles for the level-8 banks) and the reset's
distribution.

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

Every ``clk`` flop is on a scan chain. The slice has 16 chains of 804 or 805
flops each, with a lock-up latch at each scan output; the top has 32 chains,
each through its own flops and four slice chains. TAP, wrapper and
reset-synchronizer flops are outside the chains, and so are the three port
flops that the end synchronizers clear asynchronously. Clock gates are ICG cells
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
same 41,265 cells as its flat synthesis. The top comes to 28,401, which is
271 more than its flat synthesis (28,130): 279 more inverters and 8 fewer
other gates. Logic at a module border is given to one side by the synthesis
tool, so the split of such logic between two units (a wrapper's BIST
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
     - 2,816
     - 1,422
     - 904
     - 17.6%
   * - Ingress, MAC 1
     - ``u_ingress1``
     - 2,726
     - 1,356
     - 837
     - 17.0%
   * - Hash (x2)
     - ``u_hash0``, ``u_hash1``
     - 4,397
     - 808
     - 808
     - 27.5%
   * - Spine pipes
     - ``u_feed0``, ``u_feed1``, ``u_notice_rightward``,
       ``u_notice_leftward``, ``u_message_pipe``, ``u_return_pipe``,
       ``u_hold_left``, ``u_hold_right``
     - 1,976
     - 1,052
     - 918
     - 12.4%
   * - Columns (x4)
     - ``g_column[0..3].u_column``
     - 2,666
     - 1,436
     - 512
     - 16.7%
   * - Steer and pair buffer
     - ``u_steer``
     - 6,457
     - 3,670
     - 540
     - 40.4%
   * - Configuration and interval control
     - ``u_config``
     - 1,800
     - 423
     - 393
     - 11.3%
   * - Report merge
     - ``u_report``
     - 3,913
     - 1,943
     - 411
     - 24.5%
   * - TAP
     - ``u_tap``
     - 182
     - 51
     - 58
     - 1.1%
   * - Reset synchronizers (x3)
     - ``u_reset``, ``u_reset_left``, ``u_reset_right``
     - 63
     - 38
     - 25
     - 0.4%
   * - Buffers and inverters between units
     - ``fsr_top`` itself
     - 1,405
     - 0
     - 1,276
     - 8.8%
   * - Top
     -
     - 28,401
     - 12,199
     - 6,682
     - 177.5%

Both levels exceed their estimate by the flops that the function holds and
the inverters behind them. Flops and inverters alone make 19,198 cells of
the slice, 74% of its estimate, and 18,881 of the top, more than its whole
estimate. The largest stores are these:

- the rank unit's divider pipeline, 18 stages (1,611 flops), with the byte
  count and second flag of each operation (306 flops) and the pair line
  (558 flops);
- the heap's levels 0 to 5, 63 nodes of 46 bits (2,898 flops);
- the input queue, 32 entries of 91 bits (2,912 flops);
- the table's 1,024-bit valid vector;
- the top's pair buffer, 16 entries of 196 bits (3,136 flops);
- the top's report buffer, 8 entries of 163 bits (1,304 flops);
- each ingress unit's delay line, 5 stages of 150 bits (750 flops).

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
sign-off runs of the release run of ``make signoff``
(``runs/signoff_all_2.rst``). They count standard cells without taps and
fillers, as sign-off does. The SRAMs as placed are the ten macros in the
final DEF of the slice, in each of the eight slice instances of the top's
final DEF. The synthesized counts are those of ``build/synth/``, from which
both layouts were built. The top's is 28,130, against 28,372 at the RTL
freeze, because the constraint change of commit ``c080081`` came after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Synthesized
     - Placed and routed
   * - Top's own cells
     - 16,000
     - 28,130
     - 43,951
   * - Cells of one slice
     - 26,000
     - 46,759
     - 57,735
   * - Whole design, top and eight slices
     - 224,000
     - 402,202 (1.80 times)
     - 505,831 (2.26 times)
   * - SRAM macros
     - 80
     - 80
     - 80

The taps add 4,496 cells to each slice and 12,635 to the top (48,603 in
all), which neither column counts.

The routed slice holds 10,976 cells more than its netlist, and the routed
top 15,821 more. The names that the layout flow gives in the final netlists
account for most of them: in the slice, 5,254 hold cells, 4,040 repair
buffers, 1,056 clock tree buffers and 385 port buffers, and in the top,
7,301 repair buffers, 5,952 hold cells, 1,220 clock cells (59 of them the
trunk's nodes, branch buffers and pads), 882 port buffers and 560 load
buffers.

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
