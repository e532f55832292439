Tomtit-FSR interface
====================

Tomtit-FSR takes one packet descriptor per cycle from each of two MACs,
fingerprints the flow and steers it to one of eight slices. Each slice keeps
up to 511 flows of lowest rank among those that its table has room for, with
their packet and byte counts. At the end of an interval every slice is
drained to the host over a 256-bit AXI4-Stream. This document gives what you see at the ports of ``fsr_top`` and
``fsr_slice``, the register map, the record formats and the outcome wherever
two requests meet on one resource. Everything here is checked by the testbench
against the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``clk``
     - top, slice
     - Core clock, 1.0 GHz in ``func`` and ``mbist``, 100 MHz in ``shift``.
   * - ``rst_n``
     - top
     - Core reset, active low, asynchronous assertion. Synchronized to
       ``clk`` by a 2-flop synchronizer, then registered to each slice.
   * - ``rst_n``
     - slice
     - Synchronous core reset from the top, active low.
   * - ``tck`` / ``wrck``
     - top / slice
     - Test clock, 25 MHz, asynchronous to ``clk``.
   * - ``trst_n`` / ``wrstn``
     - top / slice
     - Test reset, active low, asynchronous. Resets the TAP and every wrapper.

Top ports (``fsr_top``)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``desc0_valid``, ``desc1_valid``
     - in
     - 1
     - Descriptor valid, MAC 0 and MAC 1.
   * - ``desc0_ready``, ``desc1_ready``
     - out
     - 1
     - Descriptor ready, driven from a register.
   * - ``desc0_data``, ``desc1_data``
     - in
     - 320
     - Descriptor, format below.
   * - ``rpt_tvalid``
     - out
     - 1
     - Report beat valid.
   * - ``rpt_tready``
     - in
     - 1
     - Report beat ready from host DMA.
   * - ``rpt_tdata``
     - out
     - 256
     - Report beat, format below.
   * - ``rpt_tlast``
     - out
     - 1
     - High on the trailer beat of an interval drain only.
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1
     - IEEE 1149.1 test access port. The TAP must be reset at power-up (see
       Reset).
   * - ``tdo``
     - out
     - 1
     - TAP data out, changes on the falling edge of ``tck``.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode. Both 0 in ``func`` and ``mbist``.
   * - ``scan_in``
     - in
     - 32
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 32
     - Scan chain outputs.

A transfer on ``desc*`` or ``rpt_*`` happens in a cycle where valid and ready
are both high. Once valid is high it stays high, with data unchanged, until
the transfer. Ready may fall and rise at any time.

Descriptor format
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:0]
     - Source address
   * - [255:128]
     - Destination address
   * - [271:256]
     - Source port
   * - [287:272]
     - Destination port
   * - [295:288]
     - Next header
   * - [311:296]
     - Byte count
   * - [319:312]
     - Traffic class. The class index is bits [7:5] of this field.

Bits [295:0] are the flow key (the 5-tuple). A descriptor with byte count 0
is a configuration descriptor, described below. Every other descriptor is a
packet descriptor.

Order
~~~~~

All accepted descriptors form one sequence. Within a cycle, ``desc0`` comes
before ``desc1``. Across cycles, the earlier cycle comes first. Every outcome
below is that of processing this sequence one descriptor at a time. The
reference model does exactly that.

Fingerprint
-----------

The fingerprint of a flow key ``t`` under seed ``s`` is computed as follows,
where ``rotl`` is a left rotation and all words are unsigned.

1. Compression. ``w0 = t[127:0]``, ``w1 = t[255:128]``,
   ``w2 = {88'b0, t[295:256]}``, and
   ``c = w0 ^ rotl128(w1, 41) ^ rotl128(w2, 83)``.
2. Key. ``a = c[127:64] ^ s`` and ``b = c[63:0] ^ {s[31:0], s[63:32]}``.
3. Six rounds, for r = 1 to 6:
   ``f = (rotl64(a, 1) & rotl64(a, 8)) ^ rotl64(a, 2) ^ K[r]``, then
   ``(a, b) = (b ^ f, a)``. ``K[r]`` is the low 64 bits of
   ``r * 64'h9E3779B97F4A7C15``.
4. The fingerprint is ``a ^ b``.

The slice index is fingerprint [63:61]. Within the slice, the set is
fingerprint [8:0] and the tag fingerprint [60:9].

Rank
----

The rank of a packet descriptor of fingerprint ``f``, byte count ``n`` and
class weight ``w`` (both nonzero) is a 36-bit code of the quotient
``q = u / d`` with ``u = f[60:29]`` (32 bits) and ``d = n * w`` (24 bits).

- If ``u`` is 0, the rank is 0.
- Otherwise write ``q = 2**E * (1 + m / 2**30)`` with ``0 <= m < 2**30``,
  ``m`` truncated toward zero, and ``-24 <= E <= 31``. The rank is
  ``{E + 32, m}`` as a 6-bit and a 30-bit field.
- A result of all ones is replaced by all ones minus 1.

So the order of ranks is the order of the quotients, truncated. A rank of all
ones (``36'hF_FFFF_FFFF``) marks an empty heap node and is never produced.

Configuration descriptors
-------------------------

The opcode is the traffic class field. The payload is descriptor bits [63:0].
All other bits, and the payload bits that an opcode does not use, are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Effect
   * - 8'h01
     - Write seed
     - Seed = payload. Ends the interval first (see below), so every
       fingerprint of one interval uses one seed.
   * - 8'h02
     - Write weights
     - Weight of class c = payload [8c+7:8c], c = 0 to 7.
   * - 8'h03
     - Write interval control
     - Interval length = payload [31:0] cycles, 0 for manual. Restarts the
       interval timer. A write taken before an interval starts makes the
       timer count from that start.
   * - 8'h04
     - End interval
     - Ends the interval now.
   * - 8'h05
     - Read register
     - Address = payload [7:0]. The reply is one report beat.
   * - other
     - none
     - Accepted and ignored.

A configuration descriptor takes effect at its place in the sequence. A packet
descriptor before it sees the old values, one after it the new values, on
either input and in the same cycle. The inputs do not pause for a
configuration write.

A packet descriptor whose class weight is 0 is counted in its slice's
weight-0 counters and otherwise dropped.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Contents (reply data [63:0])
   * - 8'h00
     - ID
     - 64'h5446_5352_0003_0009
     - Constant: design code [63:32], revision [19:16] and ``HEAP_LEVELS``
       [15:0]. The revision is 4'h1 in releases 1.0 and 1.1, 4'h2 in
       release 1.2 and 4'h3 in release 1.3.
   * - 8'h01
     - SEED
     - 0
     - Hash seed.
   * - 8'h02
     - WEIGHTS
     - 64'h0101_0101_0101_0101
     - Eight class weights, class c at [8c+7:8c].
   * - 8'h03
     - INTERVAL
     - 0
     - Interval length in cycles, [31:0].
   * - 8'h04
     - INTERVALS
     - 0
     - Number of completed intervals. It increments when the trailer beat
       is accepted.
   * - 8'h05
     - ACCEPTED
     - 0
     - Packet descriptors accepted since reset, both inputs.
   * - 8'h10 + i
     - SLICE_STATUS0
     - --
     - Status record 0 of slice i, i = 0 to 7, as a slice status beat.
   * - 8'h18 + i
     - SLICE_STATUS1
     - --
     - Status record 1 of slice i, as a slice status beat.
   * - other
     - --
     - --
     - Reply data 0.

Counts read with SLICE_STATUS include every packet descriptor before the read
in the sequence and none after it.

Report beats
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [255:252]
     - Beat type: 1 flow record, 2 slice status 0, 3 slice status 1,
       4 register reply, 5 interval trailer.
   * - [250:248]
     - Slice index (types 1 to 3), else 0.
   * - [159:0]
     - Types 1 to 3: the slice record, with fingerprint [63:61] set to the
       slice index in a flow record.
   * - [71:64], [63:0]
     - Type 4: register address and reply data.
   * - [63:0], [95:64]
     - Type 5: interval number (the value of INTERVALS before it increments)
       and the number of flow records in the drain.

All other bits are 0.

Slice records
-------------

Flow record (type 4'h1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:0]
     - Fingerprint. Bits [63:61] are 0 at the slice port.
   * - [87:64]
     - Packets, saturating at 2**24 - 1.
   * - [127:88]
     - Bytes, saturating at 2**40 - 1.
   * - [155:128]
     - Rank [35:8].
   * - [159:156]
     - 4'h1.

Status record 0 (type 4'h2):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [35:0]
     - Threshold: lowest rank that left the sample this interval, all ones
       if none.
   * - [59:36]
     - Admissions.
   * - [83:60]
     - Newcomers refused by rank.
   * - [107:84]
     - Packet descriptors that updated a flow in the table.
   * - [131:108]
     - Weight-0 packet descriptors.
   * - [159:156]
     - 4'h2.

Status record 1 (type 4'h3):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - Flows refused for space.
   * - [47:24]
     - Packets refused for space.
   * - [87:48]
     - Bytes refused for space.
   * - [127:88]
     - Weight-0 bytes.
   * - [159:156]
     - 4'h3.

Unlisted bits are 0. Every counter saturates at its all-ones value.

Slice behaviour
---------------

A slice holds a flow table of 1,024 slots (two ways of 512 sets) and a
max-heap of 511 nodes ordered by rank. Each packet descriptor for the slice
is processed in sequence order:

1. Weight 0: counted (weight-0 packets and bytes) and dropped.
2. Hit: a valid slot of its set holds its tag. Packets + 1, bytes + byte
   count, and the update count + 1.
3. Miss, rank not below the root's rank: refused by rank. The threshold takes
   the rank if that is lower.
4. Miss, rank below the root's, a way of the set free (way 0 first): the flow
   is admitted into that way with packets 1 and bytes the byte count. If the
   root is not empty, its slot is retired and the threshold takes the root's
   rank if that is lower. The root is replaced by the new node {rank, slot},
   where slot = {way, set}, and sifted down. Admissions + 1.
5. Miss, rank below the root's, both ways valid: refused for space. Its
   signature ``g = {f[28:18], 1'b1}`` is compared with the signature fields of
   both words of the set. On a match the descriptor counts as a packet and its
   bytes. Otherwise it also counts as a flow, and ``g`` is written into the
   signature field of the word of way ``f[18]``.

The signature bits lie outside the rank's dividend ``u = f[60:29]`` and
outside the set ``f[8:0]``. A newcomer is refused for space only when it
ranks below the root. Once the heap is full the root's rank is low, so the
top bits of such a newcomer's dividend are nearly always 0, and signatures
taken from them would count distinct refused flows as one. The set bits are
the same for every flow of the set.

Sift-down of a replaced root: the moving node v starts at node 0. At node i,
with children 2i+1 and 2i+2 on the next level, take the child of larger rank
(the left one on a tie). If that rank is above v's, the child moves up to node
i and v continues at the child's place; otherwise v stays at node i. Nodes of
the last level have no children.

A table word is {signature [127:116], bytes [115:76], packets [75:52], tag
[51:0]}. An admission writes signature 0. A hit keeps the signature.
Signature fields are read only when both ways of the set are valid.

End of interval
---------------

An interval ends by an End interval or Write seed descriptor, at its place in
the sequence, or when the interval timer expires. The timer counts cycles from
the start of the interval at the top's spine. Its end falls between two
cycles of the sequence, so a timer end never splits a pair. Descriptors
accepted more than 64 cycles before the expiry belong to the ending interval,
and descriptors accepted after it to the next. An End interval, Write seed or
Write interval control descriptor that comes before the timer's end in the
sequence but takes effect after the expiry cancels the timer's end. The
interval then ends at that descriptor alone, or the timer restarts.

At the end of an interval:

1. Both inputs stop accepting (ready low). After an End interval or Write
   seed descriptor they do so at the latest after the 19th rising edge of
   ``clk`` that follows the edge that accepted it, unless descriptors ahead
   of it wait for a slice or for room on the report output. Descriptors
   accepted after the end belong to the next interval. While descriptors
   accepted before the end still wait in the top, ready can rise again
   before the drain, and the descriptors accepted then also belong to the
   next interval. From the first drain beat to the trailer both inputs stay
   held.
2. Each slice finishes every descriptor of the ending interval, then is
   drained: one flow record per non-empty heap node in node order 0 to 510,
   then status record 0 and status record 1.
3. The report output carries slice 0's drain, then slice 1's, and so on to
   slice 7, then the trailer beat with ``rpt_tlast`` high. With
   ``rpt_tready`` high, the trailer follows its end, or the trailer of the
   end before it where that comes later, by at most 7,600 cycles, provided
   that no slice is in ``mbist`` and every SLICE_STATUS read before the end
   has been answered.
4. Each slice clears its table, heap, threshold and counters. Ready rises
   again at most 256 cycles after the trailer beat is accepted, and the next
   interval starts.

Replies keep sequence order within each source: the register replies, and
the status replies of each slice. Replies of different sources can leave in
any order. A register reply beat or slice status beat that a read descriptor
before the end produces is sent before the trailer. Its place among the drain
beats of other slices is free, and for slice i it comes before slice i's
drain beats. A read after the end is answered after that end's trailer, and
INTERVALS then counts that end.

Reset
-----

``rst_n`` low resets the ``clk`` domain: configuration registers, counters,
queues, credits and all pipelines. ``desc*_ready`` and ``rpt_tvalid`` are low
while it is low. It does not reach SRAM contents, so its end starts every
slice's clear. ``desc*_ready`` rises after the 255th rising edge of ``clk``
that follows the rise of ``rst_n`` at the top, so a descriptor offered then
is accepted on the 256th edge. When ``rst_n`` rises close to an edge of
``clk``, the reset synchronizer can count from the next edge, and ready rises
one edge later. The TAP and wrappers are not reset.

``trst_n`` low, or five ``tck`` cycles with ``tms`` high, resets the TAP to
Test-Logic-Reset with IDCODE selected, and every wrapper to bypass in
functional mode. Traffic continues. A slice that was in ``mbist`` stops its
BIST controller, clears, and resumes taking descriptors from its queue; its
BIST result is lost.

Hold ``trst_n`` low at power-up (from the board's power-on reset, for
example), or give ``tck`` five cycles with ``tms`` high, before the first
descriptor. The TAP and the wrappers have no other reset, and a wrapper that
powers up holding WS_MBIST keeps its slice from taking descriptors.

Test access
-----------

The TAP at the top reaches the wrappers of the eight slices through one
serial chain. Every flop of the test access logic runs on ``tck``, which is
also ``wrck`` at every slice.

TAP
~~~

The instruction register has 4 bits. Capture-IR loads 4'b0001. A new
instruction takes effect on the falling edge of ``tck`` in Update-IR, and
Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
     - Length
   * - 4'b0001
     - IDCODE
     - Identification, captures 32'h3F5A_0001. The version [31:28] is the
       revision, 4'h1 in releases 1.0 and 1.1, 4'h2 in release 1.2 and 4'h3
       in release 1.3.
     - 32
   * - 4'b0010
     - WIR_ACCESS
     - The eight WIRs
     - 24
   * - 4'b0011
     - WDR_ACCESS
     - The data registers that the eight WIRs select
     - 8 to 2,776
   * - 4'b1111 and every other code
     - BYPASS
     - Bypass, captures 0
     - 1

``tms`` and ``tdi`` are sampled on the rising edge of ``tck``. ``tdo`` changes
on the falling edge, so you sample it on the next rising edge. In Shift-IR and
Shift-DR it presents bit 0 of the register being shifted, and elsewhere it is
0. Every register shifts toward bit 0. After as many shifts as the register
has bits, the i-th bit that you shifted in stands in bit i, and the i-th bit
that you read out was bit i of the captured value.

Under WIR_ACCESS and WDR_ACCESS, ``tdi`` drives ``wsi`` of slice 7 and
``wso`` of slice 0 reaches ``tdo``. The chain therefore holds slice 0's
register first, then slice 1's, up to slice 7's. When every slice selects a
register of L bits, chain bit L * i + j is bit j of slice i.

Wrapper serial port
~~~~~~~~~~~~~~~~~~~

The TAP drives the same wrapper serial port into every slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Driven by the TAP
     - Action in the wrapper
   * - ``selectwir``
     - High while the instruction is WIR_ACCESS. Changes on the falling edge
       in Update-IR.
     - High chooses the WIR, low the data register that the WIR selects.
   * - ``capturewr``
     - High in Capture-DR while the instruction is WIR_ACCESS or WDR_ACCESS.
     - The chosen register captures on the rising edge of ``wrck``.
   * - ``shiftwr``
     - High in Shift-DR, under the same instructions.
     - The chosen register shifts one place toward ``wso`` on the rising
       edge of ``wrck``.
   * - ``updatewr``
     - High in Update-DR, under the same instructions.
     - The WIR update and the MBIST start happen on the falling edge of
       ``wrck``.
   * - ``wrstn``
     - Low in Test-Logic-Reset and while ``trst_n`` is low.
     - Resets the wrapper asynchronously.
   * - ``wsi``, ``wso``
     - ``tdi`` into slice 7, slice 0 into ``tdo``.
     - ``wso`` is bit 0 of the chosen register.

``capturewr``, ``shiftwr``, ``updatewr`` and ``wrstn`` leave flops in the TAP
and change just after the rising edge of ``tck`` that enters the state.
``wso`` changes just after the rising edge of ``wrck``, and the TAP samples
its end of the chain on the falling edge into ``tdo``. ``wrstn`` falls at once
with ``trst_n``, or on the rising edge that enters Test-Logic-Reset, and rises
on the rising edge that leaves it.

Wrapper instructions
~~~~~~~~~~~~~~~~~~~~

Each wrapper has a 3-bit WIR. A WIR scan captures the instruction in force, so
it reads back what the last update loaded. ``wrstn`` loads WS_BYPASS.

.. list-table::
   :header-rows: 1

   * - WIR
     - Instruction
     - Data register
     - Length
     - Capture
   * - 3'b000
     - WS_BYPASS
     - WBY
     - 1
     - 0
   * - 3'b001
     - WS_SAMPLE
     - WBR
     - 347
     - The slice's port bits
   * - 3'b010
     - WS_MBIST
     - MBIST register
     - 4
     - BIST status
   * - other
     - WS_BYPASS
     - WBY
     - 1
     - 0

Only WS_MBIST changes what the slice does. Under every other instruction it
stays in ``func`` mode.

The WBR has one observe-only cell per functional port bit. Capture loads the
port bits and shifting changes nothing at the ports. Inputs are sampled at the
pins and outputs at their output registers. The sample is taken on the rising
edge of ``wrck`` without regard to ``clk``, so a bit is reliable only while its
port is steady.

.. list-table::
   :header-rows: 1

   * - WBR bits
     - Port
   * - [0]
     - ``lane0_valid``
   * - [90:1]
     - ``lane0_data[89:0]``
   * - [91]
     - ``lane1_valid``
   * - [181:92]
     - ``lane1_data[89:0]``
   * - [182]
     - ``out_ready``
   * - [183]
     - ``lane0_credit``
   * - [184]
     - ``lane1_credit``
   * - [185]
     - ``out_valid``
   * - [345:186]
     - ``out_data[159:0]``
   * - [346]
     - ``out_last``

The MBIST register has 4 bits. The status bits pass through a two-flop
synchronizer on ``wrck`` before the capture.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Capture loads
     - Update
   * - 0
     - start
     - 0
     - 1 starts a run
   * - 1
     - done
     - done
     - none
   * - 2
     - fail
     - fail
     - none
   * - 3
     - running
     - running
     - none

Memory BIST
~~~~~~~~~~~

When an update loads WS_MBIST, the slice stops taking descriptors from its
queue 3 or 4 ``clk`` cycles after the falling edge of ``wrck`` in Update-DR.
Once its pipelines are idle it hands its ten macros to the BIST controller.
Descriptors for the slice wait in its queue and then in the top meanwhile, so
both inputs can stall.

An end of interval reaches each slice as a marker on each of its two lanes,
behind the descriptors of the ending interval. A slice that has taken both
end markers when it stops drains first, and the hand-over waits for the
drain. Otherwise the slice clears first, and its
drain of that end holds only what it takes from its queue after the clear.
To keep an interval's records, wait for its trailer before you load
WS_MBIST.

An update with start at 1 begins a run. The run is March C- over all ten
macros at once, one operation per ``clk`` cycle, over addresses 0 to 255:

1. ascending, w0
2. ascending, r0 then w1
3. ascending, r1 then w0
4. descending, r0 then w1
5. descending, r1 then w0
6. descending, r0

w0 and w1 write all zeros and all ones over the macro's full width (128, 46,
64 and 64 bits), and r0 and r1 read and compare with that background. A macro
takes part only at addresses below its depth (256, 32, 64 or 128 words). The
two-port level-7 macros are read and written through their separate ports. A
run is 2,560 operations.

The start reaches the controller 3 or 4 ``clk`` cycles after the falling edge
of ``wrck`` in Update-DR. done rises and running falls 2,565 ``clk`` cycles
after that, and fail is final one cycle before done rises. Through the TAP,
with ``clk`` at 1.0 GHz and ``tck`` at 25 MHz, a Capture-DR sees done when the
rising edge that leaves Capture-DR is the 67th or a later rising edge of
``tck`` after the falling edge in Update-DR that started the run. A scan that
reads done at 1 also reads the run's final fail.

The following rules apply to a start:

- A start that arrives while the slice is still waiting for its pipelines is
  kept, and the run begins as soon as the macros are handed over.
- A start during a run is ignored.
- A new run clears done and fail. They otherwise hold until the slice leaves
  ``mbist``.

The slice leaves ``mbist`` when an update loads any other instruction, or when
``wrstn`` falls. 4 or 5 ``clk`` cycles after the falling edge of ``wrck`` in
Update-DR, or after ``wrstn`` falls, it takes its macros back and resets the
controller, which clears done, fail and running. It then runs its clear. It
then takes descriptors from its queue again. A run cut short leaves no
result, so when you select WS_MBIST again the register reads 0 in bits 1 to 3.

A TAP reset in mid-run (``trst_n`` low, or five ``tck`` cycles with ``tms``
high) drops ``wrstn``. Every wrapper returns to WS_BYPASS and every slice in
``mbist`` leaves it as above. IDCODE is selected. Slices that were not in
``mbist`` go on with their traffic undisturbed.

A core reset (``rst_n``) in mid-run stops the run at once. The WIR keeps
WS_MBIST, so after the clear that follows the reset the slice returns to
``mbist`` with bits 1 to 3 at 0, and you must start a new run.

While ``test_mode`` is 1 the slice stays out of ``mbist`` whatever its WIR
holds.
