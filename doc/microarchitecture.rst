Tomtit-FSR microarchitecture
============================

This document gives the units of each level, the module that holds each, and
the cycle-level contract between them. Port and record formats are in
``interface.rst``; constants are in ``rtl/common/fsr_pkg.sv``. Every ``clk``
flop uses a synchronous reset, or none where its value is qualified by a reset
valid bit, because the kit's scan flops have no reset pin.

Slice (``fsr_slice``)
---------------------

Data flow
~~~~~~~~~

::

   lane0, lane1 -> input registers -> input queue (32 entries)
     -> scheduler (pairs, phase) -> rank unit (fixed latency)
     -> table pipeline stages 0..3 -> heap (one stage per level)
   drain and clear share the table banks and the heap when the pipelines are idle
   MBIST owns all ten macros in mbist mode, through the wrappers' muxes

.. list-table::
   :header-rows: 1

   * - Module
     - Unit
   * - ``fsr_slice``
     - Slice top: port registers and unit instances
   * - ``fsr_slice_queue``
     - Input queue with two write ports and one read port, credit return
   * - ``fsr_slice_scheduler``
     - Dequeue, same-flow pairing, phase alignment, markers and status reads
   * - ``fsr_rank``
     - Rank unit: pipelined divider, one result a cycle, with the operation's
       byte count and pair word alongside
   * - ``fsr_table``
     - Table pipeline: lookup, tag compare, forwarding, update, admission,
       signatures, valid vector, threshold and counters
   * - ``fsr_heap``
     - Max-heap, levels 0 to 5 in flops, 6 to 8 in SRAM banks
   * - ``fsr_drain``
     - Drain walk over the heap nodes, record output, then clear sequencing
   * - ``fsr_mbist``
     - March C- controller over the ten macros
   * - ``fsr_wrapper``
     - IEEE 1500 wrapper: WIR, WBY, WBR, MBIST register, in the ``wrck`` domain
   * - ``fsr_test_control``
     - ``clk``-domain mode register behind ``fsr_sync``, BIST hand-over, clear
       request on every exit from ``mbist``
   * - ``fsr_slice_test``
     - Test block: ``fsr_wrapper``, ``fsr_test_control`` and ``fsr_mbist``
   * - ``fsr_sram_*``
     - SRAM wrappers with the BIST mux (``rtl/common``), instantiated by
       ``fsr_table`` (four table banks) and ``fsr_heap`` (six heap banks)

Ports are registered at the slice boundary: ``lane*_valid``, ``lane*_data``
and ``out_ready`` enter flops, ``lane*_credit``, ``out_valid``, ``out_data``
and ``out_last`` leave flops.

Input queue
~~~~~~~~~~~

The queue holds 32 entries of 90 bits plus the lane that wrote the entry. In
one cycle lane 0 is written before lane 1. An entry read from the queue
returns one credit to its lane: ``lane0_credit`` or ``lane1_credit`` is high
for one cycle, one cycle after the read (from a flop). The top starts with 16
credits for each lane of each slice, so the queue never overflows; an
assertion checks it.

Scheduler
~~~~~~~~~

The table pipeline takes one operation every two cycles, at even phase. An
operation carries one packet descriptor, or two consecutive descriptors of the
same fingerprint that are both updates with nonzero weight. The scheduler
reads the queue head in an issue cycle and, in the next cycle, the new head if
it pairs with the first. Weight-0 descriptors take an operation of their own.

A marker entry is read and counted; when the markers of both lanes have been
read, the scheduler stops and raises ``drain_request`` once the rank unit,
table pipeline and heap are idle. A status entry is read, and when the
pipelines are idle the status record it names (lane fingerprint bit 0) is
sent on ``out_*`` with ``out_last`` high. The scheduler issues nothing while a
clear, a drain or ``mbist`` is active, and nothing after the end of
``rst_n`` until the first clear has completed.

Rank unit
~~~~~~~~~

``fsr_rank`` computes the rank of ``interface.rst`` with one result a cycle
and the fixed latency ``fsr_pkg::RANK_LATENCY`` (18 cycles). Stage 1
normalizes the byte count and the weight, stage 2 forms their product, stage
3 gives the leading quotient bit and stages 4 to 18 two quotient bits each.

::

   module fsr_rank #(parameter int PAIR_WIDTH = 1) (
     input  logic clk, input logic rst_n, input logic scan_en,
     input  logic in_valid, input logic in_second,
     input  logic [63:0] in_fingerprint, input logic [15:0] in_bytes,
     input  logic [7:0] in_weight, input logic [PAIR_WIDTH-1:0] in_pair,
     output logic out_valid, output logic out_second,
     output logic [35:0] out_rank, output logic [15:0] out_bytes,
     output logic [PAIR_WIDTH-1:0] out_pair);

The rank unit must take an operation in every cycle, because the scheduler
issues a pair's first operation on its issue phase and the second in the
very next cycle. A divider stage therefore cannot serve two cycles, and
every stage keeps its own remainder, divisor, three times the divisor and
quotient code. Three times the divisor is stored rather than added again in
each stage, because the step from the divisor register had only 47 ps of
slack at SS in layout A of ``runs/slice_rtl_gating.rst``. Each operation also carries its byte count and the second
flag through the stages, since the table needs both for either packet.

What belongs to the pair travels apart from the divider. The table reads the
fingerprint and the weight-zero flag only from a first operation, and two
first operations are never in consecutive cycles. These 62 bits
(``in_pair``) enter a line of nine registers when a first operation is
issued, and move one register each time that operation reaches the mult
registers or an odd-numbered digit register (1 to 13), which is every second
cycle. The last
register of the line holds the pair word in the cycle that the rank leaves,
so ``out_pair`` has the timing of the other outputs. A slot buffer written
at issue and read at table stage 0 would also need nine entries of 62 bits,
and adds a nine-way read multiplexer and pointers, so the line was chosen.
``out_pair`` is defined only with a first operation (``out_second`` low).

Every stage register, and every register of the line, sits behind its own
``fsr_clock_gate``, enabled by the valid bit (or the first-operation bit) of
the stage before it, with the test enable on ``scan_en``. Only the valid
bits are reset. A remainder gains two zero bits at the bottom in every step
until the eight bits below the divisor are zero, so stage i stores only bits
31 down to min(2i, 8).

A field that a stage copies from the stage before (divisor, three times the
divisor, quotient code, byte count, second flag and pair word) is stored
inverted in every other register, from the norm registers on. The kit's
flops have only a QN output, so a copy of the same polarity would need an
inverter for every bit. The pair line's even registers and the digit
registers 0, 2, ... 14 hold inverted values, and ``out_bytes``,
``out_second`` and ``out_pair`` are true.

Table pipeline
~~~~~~~~~~~~~~

Stage 0 is the table pipeline's input register, loaded from the rank unit.
The two packets of a paired operation arrive in consecutive cycles and stage
0 holds both. With the issue cycle E (even):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - E
     - 0
     - Read both ways of the set: banks {0, set[0]} and {1, set[0]} at
       address set[8:1].
   * - E+1
     - 1
     - Data leave the banks. The write of the operation before is forwarded
       on a {way, set} match. Tag compare with the valid vector.
   * - E+2
     - 2
     - Decision: update with the 40-bit add and its forwarding, admission,
       refusal, signature, valid vector, threshold and counters. The heap's
       replace-root request is registered.
   * - E+3
     - 3
     - Bank write (odd phase). The heap starts the replace-root.

The previous operation's write is forwarded in stage 1, the stage-2 add
takes registered operands, valid bits are set and retired at the end of stage
2, and the threshold and counters are updated in stage 3. A hit is written
three cycles after stage 0. The heap updates its root at the
end of E+3, before the next decision at E+4. Retiring a slot clears its valid
bit at the end of E+2, so the next operation's tag compare at E+3 sees it.

Heap
~~~~

``fsr_heap`` holds 511 nodes of 46 bits. Level n holds nodes 2**n - 1 to
2**(n+1) - 2. Levels 0 to 5 are flops. Levels 6 to 8 are split into left and
right child banks, so that both children of a node are read at one address:
level 6 in two ``fsr_sram_32x46``, level 7 in two ``fsr_sram_64x64``
(two-port), level 8 in two ``fsr_sram_128x64``. The node at position p of a
level (p from 0) is in the left bank if p is even, at address p / 2.

A replace-root operation enters level 0 in the cycle after its request and
moves down one level a cycle. At each level the compare of the moving node
with both children and the select happen in the cycle in which the children
leave the SRAM (or the flops), and the select drives the next level's read
address. Operations come at most every two cycles. A write to an SRAM level
is forwarded into the compare of a later operation on an address match, in
the child-read cycle. Single-port banks (levels 6 and 8) read in one phase and
write in the other, so a write waits one cycle in a holding register, which
is forwarded too. The same holding register serves the two-port level 7, and
a held write goes into its bank in the first cycle in which that level has no
read, so at a spacing of three cycles it waits two. Heap order is asserted at
every level decision: the node written is at least both children, forwarded
values included. ``busy`` covers the operation stages and the three holding
registers, but not the cycle in which ``insert_valid`` is high, nor the clear,
so the slice's idle condition includes ``insert_valid`` and ``clear_busy``.

::

   module fsr_heap (
     input  logic clk, input logic rst_n, input logic scan_en,
     input  logic insert_valid, input logic [45:0] insert_node,
     output logic [45:0] root, output logic busy,
     input  logic read_valid, input logic [8:0] read_index,
     output logic read_data_valid, output logic [45:0] read_data,
     input  logic clear_start, output logic clear_busy,
     input  logic bist_mode,
     input  logic [1:0] l6_bist_ce, input logic [1:0] l6_bist_we,
     input  logic [4:0] l6_bist_addr, input logic [45:0] l6_bist_wdata,
     output logic [91:0] l6_bist_rdata,          // {right, left}
     input  logic [1:0] l7_bist_ren, input logic [5:0] l7_bist_raddr,
     input  logic [1:0] l7_bist_wen, input logic [5:0] l7_bist_waddr,
     input  logic [63:0] l7_bist_wdata,
     output logic [127:0] l7_bist_rdata,         // {right, left}
     input  logic [1:0] l8_bist_ce, input logic [1:0] l8_bist_we,
     input  logic [6:0] l8_bist_addr, input logic [63:0] l8_bist_wdata,
     output logic [127:0] l8_bist_rdata);        // {right, left}

``read_*`` serves the drain when ``busy`` is low, with a fixed latency of two
cycles. ``clear_start`` fills every node with the empty node (rank all ones,
slot 0): ``clear_busy`` is high from the cycle after ``clear_start`` for 128
cycles, the level-8 banks setting the length and the other levels filling in
parallel. ``insert_valid`` must never be high in two consecutive cycles, nor
during a clear, a drain read or ``bist_mode``.

Drain and clear
~~~~~~~~~~~~~~~

``fsr_drain`` walks nodes 0 to 510. For a non-empty node it reads the table
word of its slot and sends a flow record; then status record 0 and status
record 1, the last with ``out_last``. It holds on ``out_ready``. The clear
then runs: the valid vector, threshold and counters in one cycle, the heap
fill in 128 cycles. The clear also runs after ``rst_n`` and after every exit
from ``mbist``.

Test control and MBIST
~~~~~~~~~~~~~~~~~~~~~~

The WIR's ``WS_MBIST`` decode (``wrck`` domain) passes through ``fsr_sync``
into the ``clk`` mode register. While it is set the scheduler issues nothing;
once the pipelines are idle, ``bist_mode`` rises and the wrappers hand the
macros to ``fsr_mbist``. The start bit crosses as a toggle through
``fsr_sync``. Done, fail and running cross back through ``fsr_sync`` into the
MBIST register's capture. When the mode register falls, ``bist_mode`` falls,
the controller stops, and a clear runs before the scheduler resumes.

Top (``fsr_top``)
-----------------

Data flow
~~~~~~~~~

::

   desc0 pins (left end)                           desc1 pins (right end)
   input register, config decode                   input register, config decode
   compression (seedless), delay line              compression, delay line
   keyed mix and weight lookup (3 stages)          keyed mix and weight lookup
   spine registers to the centre  --> centre <--   spine registers to the centre
               pair buffer, steer with credits, configuration, interval control
               lanes along the spine with repeaters to all eight slices
               report merge from the slices back to the left end's report pins

.. list-table::
   :header-rows: 1

   * - Module
     - Unit
   * - ``fsr_top``
     - Top: unit instances, the eight slices, the spine wiring
   * - ``fsr_ingress``
     - Input register, ``ready`` register, configuration decode, seedless
       compression, delay line, configuration notice to the other end
   * - ``fsr_hash``
     - Keyed mix (six rounds in three stages) and weight lookup
   * - ``fsr_spine_pipe``
     - Repeater registers along the spine
   * - ``fsr_valid_pipe``
     - Repeater registers along the spine whose payload loads only with its
       valid bit (configuration notices)
   * - ``fsr_column``
     - Registers of one slice column: lane and credit repeaters, the slices'
       reset and ``out_ready``, and the column's 2:1 report merge
   * - ``fsr_steer``
     - Pair buffer, per-slice credits, lane issue, markers and status reads
   * - ``fsr_config``
     - Configuration registers, register replies, interval timer and the
       end-of-interval sequence
   * - ``fsr_report``
     - Report merge, drain order, trailer, AXI4-Stream output register
   * - ``fsr_tap``
     - IEEE 1149.1 TAP and the wrapper serial port
   * - ``fsr_reset_sync``
     - ``rst_n`` synchronizer, asynchronous assertion, one for the centre and
       one for each end

Configuration at both ends
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each end keeps its own copy of the seed and the weights. A configuration
descriptor travels down its own end's delay line like any other and updates
that end's copy when it reaches the hash. It is also sent to the other end
over the spine, straight from the input register, and arrives before any
descriptor accepted after it reaches that end's hash. After the decode stage
the delay line is as long as that crossing, so both ends apply every
configuration between the same two descriptors of the sequence. A ``desc1`` configuration is applied at the left
end one cycle later than a ``desc0`` configuration at the right end, because
a ``desc0`` descriptor of the same cycle comes before it.

Both ends and all pipelines to the centre have the same latency, so the two
descriptors of one acceptance cycle reach the centre in one cycle, as a pair.
The pair buffer at the centre issues pairs in order. A pair issues when both
its descriptors have a credit for their slices on their lanes; a marker pair
needs a credit on every slice and both lanes. The centre sends ``hold`` to
both ends when the buffer fills or the interval ends, and ``ready`` falls at
the pins.

Every pair that arrives is written into the pair buffer, together with its
class bits (packet, status read, register read, target slice), which are
worked out on arrival. A pair that finds the buffer empty and the head free
goes to the head in the same cycle and frees its slot at once. The buffer's
read select is one-hot and kept once for each lane half, and the head is
loaded through clock gates. The issue decision therefore reaches only those
gates, the pointers and the credit counters, never the buffer's entries
or the wide read mux.

Register reads
~~~~~~~~~~~~~~

``fsr_config`` registers the address of a register read and selects the reply
data one cycle later. Nothing else issues in a read's own cycle and the
registers change only at the end of a cycle, so the reply still shows every
descriptor before the read and none after it. ACCEPTED adds the packets
issued in the cycle before, and the delayed select makes up for that lag.

Reset
~~~~~

Three ``fsr_reset_sync`` instances synchronize ``rst_n``. ``u_reset`` serves
the steer unit, the configuration unit, the four columns and the eight
slices, with one copy for each column and its two slices, so every slice
leaves reset in the same cycle. ``u_reset_left`` serves the left ingress,
hash and report units, and ``u_reset_right`` the right ingress and hash. The
synchronizers can release one cycle apart when ``rst_n`` rises close to a
clock edge. The inputs stay held for more than 240 cycles after a reset, so the
difference is never seen. The configuration and report units register their
reset once more next to their own flops. ``RESET_WAIT`` counts that stage,
so ``desc*_ready`` rises at the edge that the interface's Reset section
gives.

``desc*_ready`` and ``rpt_tvalid`` leave flops that the second stage of their
end's synchronizer clears asynchronously, so they fall as soon as ``rst_n`` is
asserted and nothing lies between the flop and the pin. These three flops
stay off the scan chains, like the synchronizers, because the kit's scan
flops have no reset pin.

Test block ports
~~~~~~~~~~~~~~~~

``fsr_table`` exposes the BIST side of its four banks (bank b = 2 * way +
set[0]) as ``table_bist_ce[3:0]``, ``table_bist_we[3:0]``,
``table_bist_addr[7:0]``, ``table_bist_wdata[127:0]`` and
``table_bist_rdata[511:0]`` (bank b at [128b+127:128b]), with ``bist_mode``
in. ``fsr_slice_test`` drives the same buses for the table and the heap:

::

   module fsr_slice_test (
     input  logic wrck, input logic wrstn, input logic selectwir,
     input  logic shiftwr, input logic capturewr, input logic updatewr,
     input  logic wsi, output logic wso,
     input  logic [346:0] boundary_capture,
     input  logic clk, input logic rst_n, input logic test_mode,
     input  logic core_idle,
     output logic mbist_hold, output logic bist_mode, output logic clear_request,
     output logic [3:0] table_bist_ce, output logic [3:0] table_bist_we,
     output logic [7:0] table_bist_addr, output logic [127:0] table_bist_wdata,
     input  logic [511:0] table_bist_rdata,
     ... the l6, l7 and l8 buses of fsr_heap, in the other direction ...);

``mbist_hold`` follows the ``clk`` mode register and stays high through the
``clear_request`` cycle: the scheduler issues nothing while it is high. ``core_idle`` tells that the scheduler has stopped and the
rank unit, table pipeline, heap and drain are idle. It stays low in a cycle in
which a drain or a clear is requested, because the drain's busy flag rises a
cycle later, so the macros are never handed over while the drain runs. ``bist_mode`` rises only
while both hold, and falls with the mode register; ``clear_request`` is a
one-cycle pulse one cycle after that fall, and the slice then runs its clear.
``test_mode`` forces ``bist_mode`` low at once. A start that arrives before
``bist_mode`` rises is held until it does; a start during a run is ignored.
The wrapper's ``wso`` is a mux of the WIR and the selected data register under
``selectwir``, which is static while the chain shifts.

The WBR captures ``boundary_capture``, which ``fsr_slice`` forms from its port
pins and output registers as ``{out_last, out_data, out_valid, lane1_credit,
lane0_credit, out_ready, lane1_data, lane1_valid, lane0_data, lane0_valid}``.
Bit 0 is the cell next to ``wso``.

Record handshake
~~~~~~~~~~~~~~~~

The slice's ``out_ready`` enters a flop, so a slice sends a beat in cycle t
only if ``out_ready`` was high in cycle t-1, and ``out_valid`` with
``out_data`` leave flops. The top keeps room for every beat it has allowed.

Sizes at the top
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - Delay line before the hash
     - 4 stages
     - The 4-hop configuration notice between the ends, which leaves from
       the input register, one cycle ahead of the decode stage
   * - Pins to centre
     - 12 cycles
     - Input register, decode and compression, delay line (4), three hash
       stages, spine (3)
   * - Pair buffer
     - 16 entries and the head
     - Holds what is in flight from the pins (12 cycles) plus the 3-cycle
       return of ``hold``, above a hold level of 3
   * - Report buffer
     - 8 entries
     - Report chain, whose round trip is 7 + 2c cycles for a slice in
       column c (the specification's Report buffer gives the drain rate)
   * - Reply queue
     - 4 entries
     - Register replies waiting for the report chain

The reset lasts at least eight cycles, so the spine repeaters need no reset.
The interval timer starts when the hold is released, and INTERVALS increments
when the trailer is accepted. When the timer expires, the configuration unit
counts the pairs in the pair buffer, the head among them, and ends the
interval when the last of them has issued, so a timer end never splits a pair
and falls behind every pair accepted before it reached the buffer. An End, a
seed write or an interval write issued in the meantime takes its place.
