Verification
============

The top-level testbench ``tb/fsr_tb.sv`` drives ``fsr_top`` at its pins and
checks every report beat against the reference model ``model/fsr_model.sv``.
The model takes the accepted descriptors one at a time in sequence order, as
``interface.rst`` describes, and keeps the expected drain beats and register
replies. The bench compares each beat in full, all 256 bits and ``rpt_tlast``.
Replies are matched wherever ``interface.rst`` leaves their place free, and
drain beats in the stated order. Assertions in the bench hold the port rules:
a stalled beat stays unchanged, ``rpt_tlast`` comes only with a trailer, no
ready or valid is unknown after reset, and no port transfers while ``rst_n``
is low. Monitors in every run hold the rules of an end: both readies low by
the 19th edge after an End interval or seed write (with ``rpt_tready`` high
and no slice in ``mbist``), both inputs held from the first drain beat to the
trailer, the trailer at most 7,600 cycles after its End (with the same
provisos and every earlier status read answered), replies in sequence order
within each source, and a read after an end answered after that end's
trailer. The trailer monitor counts from the end's own descriptor. The
interface counts its bound from the trailer of the end before where that
comes later, so for an end taken before the drain of the end before it the
monitor is the stricter check, and behind a drain of full tables such a
legal run could fail it.
A run ends with ``BENCH PASS`` only when every expected beat has arrived.

The slice is signed off through the same bench, with ``u_slice0`` as its
instance. Mutants of ``fsr_slice`` apply to all eight slices, while mutants of
the flattened top apply to one instance, so every directed case below runs
on every slice unless it names one.

Running the bench
-----------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make bench TEST=rank``
     - One run in the two-state build, log in ``build/bench/rank.log``
   * - ``make bench-all``
     - Every run, with its figures and verdict
   * - ``make bench-sim TEST=rank``
     - One run in the four-state simulator
   * - ``signoff run signoff/fsr_top.toml --only lock,design,bench``
     - The runs as sign-off judges them (also for ``fsr_slice.toml``)
   * - ``signoff run signoff/fsr_slice.toml --only mutants``
     - Mutant check, about 8 minutes for the slice and 15 for the top, each
       with ``-j 4``
   * - ``signoff run signoff/fsr_top.toml --only coverage``
     - Line and branch coverage, list in ``coverage/uncovered.txt``

The tool commands behind these targets are described in ``tools/``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - Run
     - What it checks
     - Review rows
   * - ``workload``
     - Full churn on both inputs, every descriptor a new flow that beats the
       root, until every heap is full. Prints ``desc_per_kcycle`` and fails
       below 98% of its goal of 2000. Then the interval ends with a newcomer
       for the next one beside the End interval descriptor, and all eight
       full drains are checked. The window between ``workload_from_ns`` and
       ``workload_to_ns`` gives the activity for power.
     - R3, R4
   * - ``slice_rate``
     - One flow into slice 0 every cycle, established flows with spread keys
       into slice 5, and root-beating newcomers into slice 2, each held to
       98% of its goal (1000, 500 and 500 per 1,000 cycles). Then each slice
       in turn is saturated on both lanes, and the interval ends while slice
       7 still lacks credits. Last, each slice in turn is stalled behind the
       held report output with both lanes at their 16 credits, and the head
       of its full queue is stepped through all 32 slots before the drain.
     - R4
   * - ``config``
     - Register reads after reset, configuration writes beside packets in
       the same cycle on either input, weight 0 on a flow in the table, an
       update and a weight-0 packet of one flow back to back (they must not
       pair), status reads beside packets of the same slice, seed writes on
       either input, the interval register and unknown opcodes.
     - R9
   * - ``drain``
     - Mixed traffic, packets to every slice up to the cycle before End
       interval, a drain under random and held back-pressure, and an
       interval ended by the timer with the inputs idle.
     - R8
   * - ``reset``
     - A core reset with every heap full and traffic running, ready 256
       cycles later and a descriptor taken in the first ready cycle, a TAP
       reset with traffic running, a TAP reset in mid-BIST with traffic
       waiting, and the empty MBIST register after the cut-short run.
     - R6, R7
   * - ``tap``
     - IDCODE, Capture-IR, paused IR and DR scans, Update-IR without a
       shift, WIR read-back, the chain under every unused WIR code (all
       slices at 011, 101 and 110 in turn), BYPASS, an MBIST run on every
       slice, and a WBR sample of slice 0's stalled output.
     - R7
   * - ``cases``
     - A flow in slot 0 during the first fill, one new flow on both inputs
       in one cycle (1,500 and 64 bytes) into every slice, space refusals
       and their signatures, a root flow updated while a newcomer evicts it,
       back-to-back replace-root operations sharing the path down to levels
       6, 7 and 8, and a packet refused by rank followed at gaps 0 to 6 by one
       that beats the root, also into a full set. Then, in a new interval,
       distinct newcomers refused for space in one full set of every slice
       (see `Space signatures`_).
     - R1, R2, R5, S2
   * - ``rank``
     - Ranks at the edges of truncation, each refused and read back in full
       through the threshold of status record 0. Then every slot but the two
       of set 511 is retired in turn in every slice, with its flow updated
       at the root and a packet of it right behind its eviction. The eight
       full slices drain under back-pressure.
     - R2
   * - ``mbist``
     - The edge at which done appears, a start during a run, descriptors
       waiting while every slice is in ``mbist``, an interval ended while
       slice 3 in ``mbist`` holds every credit, a core reset in mid-run, and
       traffic after ``mbist``. The run also passes ``+mbist_coverage``, and
       every word of every macro must take a whole March C- run.
     - R7
   * - ``ordering``
     - Where an end falls. An End interval 13 to 19 cycles before the
       Update-DR that loads WS_MBIST, after 60 new flows: every drain must be
       the slice's full drain or that of a cleared slice. A status read and a
       packet paired in every cycle from 48 before to 8 after a timer's
       expiry, on both inputs, and an End beside a packet at the expiry: the
       report must fit a timer end between two cycles of the sequence. Then
       40 and 60 descriptors waiting in the top through the expiry, behind a
       held report output or a slice in ``mbist``: every descriptor accepted
       more than 64 cycles before the expiry must be in the ending interval.
     - F1, F3, F4

Full queues
~~~~~~~~~~~

A slice that serves one descriptor every two cycles keeps its queue below 32
entries, because its credits return within about 10 cycles. To fill the
queue, the ``slice_rate`` run stops one slice at a time with its own status
reads. The bench holds the report output, the slice's status beats fill the
report path, and the next status read of the slice then waits with the queue
behind it. The slice gets a status read and two packets of one flow, over and
over, on alternate lanes, so the top fills the queue with 16 entries of each
lane and stalls both inputs. The run fails if the inputs still take
descriptors after the report path has had 600 cycles to fill.

The bench then lets one report beat through every 32 cycles. Each beat
releases one status read and the two packets behind it, and the top refills
the three entries, so the head of the full queue moves three slots a beat and
stands once at each of the 32 slots within 32 beats. Every packet has its own
byte count. A lane that sends past its credits, or an entry written out of
turn, therefore loses or repeats a packet or a status read, and the replies
or the drain that follows show it. The report path holds 13 status beats of
one slice ahead of the stall, and the wait and the 64 groups that each slice
gets allow for up to 21.

Directed flows
~~~~~~~~~~~~~~

The ``rank`` run builds flows with a chosen slice, hash word and set. The six
rounds of the fingerprint form a Feistel network, so the bench runs them
backwards from a random final pair whose exclusive or is the wanted
fingerprint, and meets the compression with the low 128 key bits. Each key is
checked against the model's fingerprint.

The rank cases use a divisor d of bytes times weight and a quotient scaled to
31 bits. A case is exact when the quotient leaves no remainder, with the last
kept bit pair m[1:0], or a pair higher up, at 1, 2 or 3. A case stands just
below a step when everything below the pair falls short of carrying into it
by 1/d (even pair) or 2/d (odd pair), with d odd and between 2**18 and 2**21.
The run makes 36 cases below a step and 8 exact ones, and sends them in
falling rank, each with a read of status record 0 of slice 0.

Space signatures
~~~~~~~~~~~~~~~~

The last case of the ``cases`` run starts in a new interval and fills both
ways of one random set in every slice with two admitted flows. The heaps then
hold two flows each, so every root is empty and every newcomer ranks below
it. Three newcomers to the set share f[60:50] = 0, as nearly every flow
refused under a full heap does, and differ in the signature bits f[28:18]
(11'h2A4, 11'h153 and 11'h5C8), which send their signatures to ways 0, 1
and 0. Their keys are built from the wanted fingerprints as described above.
Each slice gets, in this order:

.. list-table::
   :header-rows: 1

   * - Descriptor
     - Bytes
     - Outcome
   * - first newcomer
     - 1,000
     - new flow, signature into way 0
   * - second newcomer
     - 1,100
     - new flow, signature into way 1
   * - first and second again, in one cycle
     - 1,200 and 1,300
     - packets only
   * - third newcomer
     - 1,400
     - new flow, signature into way 0

The bench then reads status records 0 and 1 of every slice and holds each
reply to fixed values, besides the model: threshold empty, 2 admissions, no
refusal by rank, no update and no weight-0 traffic, and 3 flows, 5 packets
and 6,000 bytes refused for space. With signatures taken from f[60:50], every
slice would count 1 flow, and the run fails.

MBIST timing
~~~~~~~~~~~~

A start reaches the controller on the 3rd or 4th rising ``clk`` edge after
the falling ``tck`` edge in Update-DR, and done rises 2,565 cycles later. With
``clk`` edges 0.5 ns after each ``tck`` edge, done therefore rises 2,567.5 or
2,568.5 ns after the update edge. The capture reads done as sampled two
``tck`` rising edges earlier.

.. list-table::
   :header-rows: 1

   * - Capture edge
     - Sampling edge after the update
     - Expected
   * - 66th
     - 2,540 ns
     - running, not done
   * - 67th, with a second start during the run
     - 2,580 ns
     - done, no fail
   * - 66th, sampling edge stretched by 27 ns
     - 2,567 ns
     - running, not done
   * - 66th, sampling edge stretched by 29 ns
     - 2,569 ns
     - done, no fail

The stretch lengthens one low phase of ``tck``, which the TAP allows. It
places a sampling edge within a cycle of the time that ``interface.rst``
gives, so a run that ends even one cycle early or late fails.

MBIST coverage of the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench cannot look at the macros, because sign-off's bench rules keep it
outside ``dut``. The SRAM simulation models in ``rtl/macros/`` check it
instead, when the run gives
``+mbist_coverage``. Each model follows every word, and a word counts once
it has taken the ten accesses of March C- back to back:

  w0 r0 w1 r1 w0 r0 w1 r1 w0 r0

A read counts as the background that the word holds, all zeros or all ones.
Any other access to the word starts its count again, so a missing address,
a wrong background and an extra access all show. On the two-port level-7
macros a read in the cycle of a write counts as an access before the write.
At the end of the run a final block raises ``$error`` for each model with a
word that never completed, with the instance, the number of such words, the
first address and the accesses that it never took there::

  fsr_tb.dut.u_slice0.u_table.g_bank[0].u_bank.u_macro: 1 of 256 words had no
  whole March C- run, first at address 55, accesses missing there: w1 w0 r1 r0

The two-state build stops at the first such error, and the four-state
simulator lists every one. The ``mbist`` run gives the plusarg in both design
files and in ``make bench``, so all 80 macros must pass in it. Because the
models are sign-off's ``[[macro]]`` models, the mutant check runs it too.

Results
-------

Bench time
~~~~~~~~~~

Sign-off measured the ten runs of release 1.3 at 28.4 s for ``fsr_slice``
and 32.6 s for ``fsr_top`` in its release run (``runs/signoff_all_6.rst``),
on a machine shared with CI. The totals move by a few seconds from one run to
the next. The table below comes from the nine runs of an earlier release.
``ordering`` takes 60,018 cycles, about 6 s in the project's own build
(``make bench TEST=ordering``). The longest runs are
``tap`` (76 us of simulated time) and ``mbist`` (55 us), about 3 s each. The
full queues take ``slice_rate`` from 15,049 to 33,307 cycles, and from 0.8 s
to 1.4 s at the top on the same machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds (slice)
     - Seconds (top)
   * - ``workload``
     - 1.3
     - 0.8
   * - ``slice_rate``
     - 2.1
     - 1.4
   * - ``config``
     - 0.6
     - 0.5
   * - ``drain``
     - 1.0
     - 1.0
   * - ``reset``
     - 1.6
     - 1.0
   * - ``tap``
     - 3.4
     - 3.2
   * - ``cases``
     - 0.7
     - 0.3
   * - ``rank``
     - 1.9
     - 1.2
   * - ``mbist``
     - 3.0
     - 2.3

Mutants
~~~~~~~

Each check draws 30 mutants over all modules and 20 in control logic. A
mutant that the prover shows to change no output, or that changes only a RAM's
idle pins, is replaced by another, so the draw of a run can differ from the one
before it.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - All (at least 26)
     - Control (at least 14)
   * - ``fsr_slice``
     - seven runs
     - 25 of 30 (83.3%)
     - 14 of 20 (70%)
   * - ``fsr_slice``
     - nine runs
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
   * - ``fsr_top``
     - nine runs, ``rank`` and ``mbist`` in their first form
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
   * - ``fsr_top``
     - nine runs
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
   * - ``fsr_slice``
     - nine runs, full queues in ``slice_rate``
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
   * - ``fsr_top``
     - nine runs, full queues in ``slice_rate``
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
   * - ``fsr_slice``
     - nine runs, release 1.1 RTL with gated stores
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)

   * - ``fsr_slice``
     - release 1.2, March check in ``mbist`` (``fn_slice_eco``)
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
   * - ``fsr_top``
     - release 1.2, March check in ``mbist`` (``fn_top_eco``)
     - 30 of 30 (100%)
     - 19 of 20 (95%)
   * - ``fsr_slice``
     - release 1.3, ten runs with ``ordering`` (release run)
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
   * - ``fsr_top``
     - release 1.3, ten runs with ``ordering`` (release run)
     - 30 of 30 (100%)
     - 19 of 20 (95%)

The two release 1.2 rows were ``--only lock,design,bench,mutants,coverage``
runs of that release's ECO configurations on the patched copy
(``runs/mutants_2.rst``). The two release 1.3 rows come from the whole
sign-off runs of ``runs/signoff_all_6.rst``, whose survivors are the same two
mutants. The rows before them that name
full queues come from the current bench on the frozen RTL of release 1.0. The top's
draw is the same as in the row before, so its gain is the two mutants that
the full queues catch. The slice's draw has no mutant of the queue or the
credits, and its control draw differs from the one before in a single
mutant, caught in both runs, because the check replaces mutants that it
proves equivalent.

These survivors of the earlier runs are now caught:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Mutant
     - Caught by
     - Check
   * - Scheduler pairs a weight-0 packet behind an update of its flow
     - ``config``
     - weight-0 and update counts of the back-to-back packets
   * - MBIST ends early, skips its flush, or never sequences (five mutants)
     - ``mbist``
     - done and running on the stated edges
   * - Rank unit, bits 4 and 6 of three times the divisor stuck
     - ``rank``
     - full threshold after exact and near-step quotients
   * - Valid group 16 retired without a retirement
     - ``rank``
     - update of each root flow while it is the root
   * - Scheduler never pairs two packets of one flow
     - ``slice_rate``
     - ``slice_same_flow_per_kcycle`` against its goal
   * - A slot in valid group 18 of slice 6 never retires
     - ``rank``
     - every slot retired, then a packet of its old flow
   * - Wrapper of slice 6 decodes 110 as WS_MBIST
     - ``tap``
     - chain length with every WIR at 011, 101 and 110
   * - Column repeater returns a lane-1 credit of slice 6 in every cycle
     - ``slice_rate``
     - status replies of slice 6 while its full queue is stepped
   * - MBIST level-7 read enable also high in write cycles (release 1.2)
     - ``mbist``
     - March order of every level-7 word in the SRAM models
   * - Entry 30 of slice 4's queue also written while lane 1 is idle
     - ``slice_rate``
     - flow records of slice 4 in the drain after the full queues

The last two were checked on a copy of the RTL outside the repository, with
the RTL assertions taken out as in the mutant check. The bench before the
full queues passes all nine runs on each copy. With them, ``slice_rate``
fails on the first with status beats of slice 6 that no read asked for, and
on the second with a flow record of slice 4 whose byte count differs from
the model's. The mutant check reports both as caught by ``slice_rate``.

These stay open, because no input makes them change an output:

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Level
     - Mutant
     - Reason
   * - slice
     - ``fsr_heap_hold``: level-7 ``hold_position[0]`` stuck at 1 while a
       held write waits
     - Unreachable. Heap insertions come on phase 0 only, so heap operations
       are an even number of cycles apart. A held write then never meets a
       level-7 read and never waits, and the register differs only while it
       is not valid. ``make formal-mutants`` proves the three steps on the
       scheduler, rank unit and table, on the heap, and on the holding
       register against the mutant.
   * - slice
     - ``fsr_table``: clock gate of valid group 7 always enabled
     - No output changes. Each bit of the group keeps its own set, retire
       and clear conditions, so the extra clock edges store the same value.
   * - slice
     - ``fsr_table``: bank lookup also for a weight-0 operation
     - No output changes. The decision ignores the words read for a weight-0
       operation, and the read never meets a bank write, which falls on the
       other phase.
   * - top
     - ``fsr_clock_gate``: clock of queue entry 29 of slice 3 inverted
     - No output changes. The entry takes the same word on the falling
       edge before the rising edge that would have stored it, and the queue
       counts it only from that rising edge.
   * - top
     - ``fsr_mbist``: table BIST enable not cleared when ``mbist`` ends
     - No output changes. The enable stays high for one cycle after
       ``bist_mode`` falls, while the wrappers already select the
       functional ports. It reaches the macros only if ``mbist_select``
       pulses for one ``clk`` cycle, which no wrapper update can make
       (``make formal-mutants``). The March check sees the same accesses.

Coverage
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``fsr_slice``
     - 100% (640 of 640)
     - 99.3% (299 of 301)
   * - ``fsr_top``
     - 100% (1,206 of 1,206)
     - 99.6% (562 of 564)

These totals come from the whole sign-off runs of release 1.3
(``runs/signoff_all_6.rst``).

The two branches left are the saturation of the 24-bit and 40-bit counters in
``fsr_table``, which needs 2**24 packets of one slice in one interval, about
17 ms of traffic. Two exclusions in ``signoff/fsr_slice.toml`` and
``signoff/fsr_top.toml`` leave out code that no input reaches: the default
arm of the drain state machine, whose two spare codes are never entered, and
the MBIST fail path, which needs a macro that returns a word other than the
one written.
