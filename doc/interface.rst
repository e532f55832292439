Tomtit-FSR interface
====================

Tomtit-FSR takes one packet descriptor per cycle from each of two MACs,
fingerprints the flow, steers it to one of eight slices and keeps, in each
slice, the 511 flows of lowest rank with their packet and byte counts. At the
end of an interval every slice is drained to the host over a 256-bit
AXI4-Stream. This document gives what you see at the ports of ``fsr_top`` and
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
     - IEEE 1149.1 test access port.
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
  ``m`` truncated toward zero, and ``-23 <= E <= 31``. The rank is
  ``{E + 32, m}`` as a 6-bit and a 30-bit field.
- A result of all ones is replaced by all ones minus 1.

So the order of ranks is the order of the quotients, truncated. A rank of all
ones (``36'hF_FFFF_FFFF``) marks an empty heap node and is never produced.

Configuration descriptors
-------------------------

The opcode is the traffic class field. The payload is descriptor bits [63:0].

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
       interval timer.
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
     - 64'h5446_5352_0001_0009
     - Constant: design code and ``HEAP_LEVELS``.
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
     - Number of completed intervals.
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
   signature ``g = {f[60:50], 1'b1}`` is compared with the signature fields of
   both words of the set. On a match the descriptor counts as a packet and its
   bytes. Otherwise it also counts as a flow, and ``g`` is written into the
   signature field of the word of way ``f[50]``.

Sift-down of a replaced root: the moving node v starts at node 0. At node i,
with children 2i+1 and 2i+2 on the next level, take the child of larger rank
(the left one on a tie). If that rank is above v's, the child moves up to node
i and v continues at the child's place; otherwise v stays at node i. Nodes of
the last level have no children.

A table word is {signature [127:116], bytes [115:76], packets [75:52], tag
[51:0]}. An admission writes signature 0. Signature fields are read only when
both ways of the set are valid.

End of interval
---------------

An interval ends by an End interval or Write seed descriptor, at its place in
the sequence, or when the interval timer expires. The timer counts cycles from
the start of the interval at the top's spine. Its end falls between two
cycles of the sequence, which one is not fixed for descriptors accepted within
64 cycles of the expiry.

At the end of an interval:

1. Both inputs stop accepting (ready low) within a few cycles. Descriptors
   accepted after the end belong to the next interval.
2. Each slice finishes every descriptor of the ending interval, then is
   drained: one flow record per non-empty heap node in node order 0 to 510,
   then status record 0 and status record 1.
3. The report output carries slice 0's drain, then slice 1's, and so on to
   slice 7, then the trailer beat with ``rpt_tlast`` high.
4. Each slice clears its table, heap, threshold and counters. Ready rises
   again at most 256 cycles after the trailer beat is accepted, and the next
   interval starts.

A register reply beat or slice status beat that a read descriptor before the
end produces is sent before the trailer. Its place among the drain beats of
other slices is free; for slice i it comes before slice i's drain beats.

Reset
-----

``rst_n`` low resets the ``clk`` domain: configuration registers, counters,
queues, credits and all pipelines. ``desc*_ready`` and ``rpt_tvalid`` are low
while it is low. It does not reach SRAM contents, so its end starts every
slice's clear; ``desc*_ready`` rises 256 cycles after ``rst_n`` rises at the
top, and a descriptor offered in that first cycle is accepted. The TAP and
wrappers are not reset.

``trst_n`` low, or five ``tck`` cycles with ``tms`` high, resets the TAP to
Test-Logic-Reset with IDCODE selected, and every wrapper to bypass in
functional mode. Traffic continues. A slice that was in ``mbist`` stops its
BIST controller, clears, and resumes taking descriptors from its queue; its
BIST result is lost.

Test access
-----------

The TAP has a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - 4'b0001
     - IDCODE
     - 32-bit ID, 32'h1F5A_0001 (selected after reset)
   * - 4'b0010
     - WIR_ACCESS
     - The eight wrappers' WIRs in one chain, slice 0 nearest ``tdo``
   * - 4'b0011
     - WDR_ACCESS
     - The eight wrappers' selected data registers in one chain, slice 0
       nearest ``tdo``
   * - 4'b1111
     - BYPASS
     - 1-bit bypass
   * - other
     - BYPASS
     - 1-bit bypass

Each slice wrapper has a 3-bit WIR:

.. list-table::
   :header-rows: 1

   * - WIR
     - Instruction
     - Data register
   * - 3'b000
     - WS_BYPASS
     - WBY, 1 bit (after ``wrstn``)
   * - 3'b001
     - WS_SAMPLE
     - WBR, one capture cell per functional port bit (observe only)
   * - 3'b010
     - WS_MBIST
     - MBIST register, 4 bits; selects ``mbist`` mode
   * - other
     - WS_BYPASS
     - WBY

MBIST register (shift order bit 0 first): bit 0 start (update with 1 starts a
run), bit 1 done, bit 2 fail, bit 3 running. Capture loads bits 1 to 3. A run
is March C- over all ten macros of the slice at ``clk`` speed and takes 2,560
cycles plus setup. Done and fail hold until the next start or until the slice
leaves ``mbist``.
