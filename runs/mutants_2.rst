Surviving mutants of release 1.1
================================

Release 1.1's function runs left three mutants alive, two in the slice and one
in the top (``mutants/mutants.csv`` of the release runs). Release 1.2 answers
each of them:

- the level-7 BIST read enable is caught by a new check in the SRAM models,
  which the ``mbist`` run turns on (``eco/3_mbist_coverage.patch``);
- the heap holding register is proved to change nothing that the heap reads,
  by formal runs on the scheduler, rank unit and table and on the heap;
- the MBIST table enable is proved harmless for every ``mbist_select`` that a
  wrapper can make, and stays a survivor of the top's mutant check.

The third one also showed that the bench could pass while a slice's table
macros go untested, so the March check covers every word of every macro. A
fault of the BIST hand-over, found on the way, stays open.

Runs
----

The function runs of release 1.2 were made one level after the other at four
threads, on the patched copy with all three patches of ``eco/``::

  make eco-tree eco-synth THREADS=4
  signoff run signoff/fsr_slice_eco.toml --only lock,design,bench,mutants,coverage -j 4 --out build/fn_slice_eco
  signoff run signoff/fsr_top_eco.toml --only lock,design,bench,mutants,coverage -j 4 --out build/fn_top_eco

The formal runs are ``make formal-mutants`` (``tests/formal/``, SymbiYosys
with ABC's ``pdr`` and Yices), 6.4 minutes on one thread. The copies with a
fault, used below to see the March check fail, were made outside the
repository from ``build/eco/tree``.

Heap holding register
---------------------

The slice mutant sets ``u_heap.u_level7_hold.hold_position[0]`` to 1 in every
cycle without a write::

  12,all,survived,,"rtl/slice/fsr_heap_hold.sv:39: u_heap.u_level7_hold.hold_position[0] stuck at 1 in 'if (write_valid) begin', ...

The heap reads that bit only while ``hold_valid`` is high, through
``hold_write`` and the forward mux, and bits 6 to 1 are untouched. A write held
over a bank read would keep ``hold_valid`` high into a cycle without a write,
and the mutant would then send it to the wrong bank. That needs a level-7
write at cycle t and a level-5 read at t+1, that is, two heap operations that
enter three cycles apart. The scheduler takes a first packet only on
``phase == ISSUE_PHASE``, the rank unit and table carry it for an even number
of cycles, and every one of these registers and the heap's are cleared by the
same ``reset_n``, so insertions come on one phase only.

Sign-off's own proofs take the whole slice and stop at their time limit. The
argument is therefore split into three runs on smaller units, each with a
case that must fail or be reached:

.. list-table::
   :header-rows: 1

   * - Task
     - Units
     - Claim
     - Result
   * - ``insert_phase``
     - scheduler, rank unit, table; SRAM words and other inputs free
     - ``insert_valid`` only while ``phase`` is 0
     - proved (``pdr``, 33 s)
   * - ``insert_reach``
     - the same
     - an insertion is reached
     - reached at step 45
   * - ``parity``
     - heap; SRAM words free; insertions on phase 0 only
     - no level-6, 7 or 8 write is held over a bank read
     - proved (``pdr``, 39 s)
   * - ``parity_reach``
     - the same
     - a level-7 write is reached
     - reached at step 19
   * - ``any_phase``
     - heap, insertions on either phase
     - the same claim
     - fails at step 17, a level-6 write held over a read
   * - ``miter``
     - level-7 holding register against the mutant copy, with no bank read
       while a write is held
     - ``hold_valid``, ``hold_write``, both children, and the position while
       valid are equal
     - proved (``pdr``, 1 s)
   * - ``wait_allowed``
     - the same, bank reads free
     - the same claim
     - fails at step 5, the position differs

Each step is half a ``clk`` cycle. The heap runs keep the real clock gates
and flop levels, with the SRAMs' read words free, so the proof holds for
any contents. ``phase`` in the heap run is a toggle cleared by reset, as the
scheduler's is, so the assumption of ``parity`` is what ``insert_phase``
proves. The heap takes insertions only from the table, so in the slice no
held write ever waits and the mutant changes no output. The runs assume scan
off (``scan_en`` low), which is the functional mode.

Sign-off still counts the mutant as a survivor, because its proof takes the
whole slice without the split. The March check does not catch it: it
survived ``fn_slice_eco``, whose ``mbist`` run has the check on, since BIST
writes go to the macros past the holding registers.

Level-7 read enable in BIST
---------------------------

The second slice mutant (``'!op_write' stuck at 1`` in the logic of
``u_test.u_mbist.l7_bist_ren``) reads the two-port level-7 macros in every
BIST cycle of that group, writes included. In release 1.1 no output saw it. The extra read goes to the word being
written, and the data it returns is not compared. With the March check below,
each level-7 word gets a read in the cycle of each write, which breaks its
March order, and the ``mbist`` run fails. In ``build/fn_slice_eco`` the
mutant (number 107 there) is caught::

  107,control,caught,"test=mbist,mbist_coverage","rtl/slice/fsr_mbist.sv:149: '!op_write' stuck at 1, in the logic of u_test.u_mbist.l7_bist_ren"

A copy of the tree with the mutant in every slice fails the same way::

  %Error: fakeregfile_64x64.sv:119: Assertion failed in fsr_tb.dut.u_slice0.u_heap.g_level7_bank[0].u_sram.u_macro:
    64 of 64 words had no whole March C- run, first at address 0, accesses missing there: none, but never in March order

Table enable of slice 5
-----------------------

The top mutant takes away the reset of one register in slice 5::

  106,control,survived,,"rtl/slice/fsr_mbist.sv:119: '!rst_n || !bist_mode' stuck at 0 as the condition of 'if (!rst_n || !bist_mode) begin', in the logic of u_slice5.u_test.u_mbist.table_enable

``table_enable`` then follows ``sequencing`` in every cycle, so it stays high
for one cycle after ``mbist`` ends or a reset comes in mid-run. The macros see
the BIST port only while ``bist_mode`` is high, so that cycle reaches them only
if ``bist_mode`` rises again at once. That needs ``mode_register`` low for
exactly one cycle, that is, a one-cycle pulse of ``mbist_select`` at the
synchronizer.

``tests/formal/mbist_reset_miter.sv`` runs the test control and two
controllers, the RTL and the mutant, from any state through three reset
cycles, with the same inputs and macro words. It compares the four groups'
BIST ports as the macros see them (through the ``bist_mode`` mux) and done,
fail and running:

.. list-table::
   :header-rows: 1

   * - Task
     - ``mbist_select``
     - Result
   * - ``glitch`` (BMC, 16 steps)
     - free
     - differs at step 7: ``mbist_select`` toggling every cycle lets
       ``bist_active`` rise while the mutant's ``table_enable`` is high, and the
       table macros get a write outside a run
   * - ``held`` (``pdr``)
     - each level held two cycles or more
     - proved, no difference (frame 37)

``mbist_select`` changes only at an update of the WIR or when ``wrstn``
falls, and the next update is at least four ``wrck`` cycles later (Select-DR,
Capture-DR, Exit1-DR, Update-DR), 160 ``clk`` cycles at 25 MHz. Within the
specification's clocks the mutant changes no output. The March check does not
catch it either: a copy of the tree with the mutant in all eight slices passes
the ``mbist`` run with every word of every macro covered, because the macros
see the same accesses. Sign-off's proofs take any order of clock edges, under
which the pulse can happen, so the mutant stays a survivor.

MBIST coverage of every macro
-----------------------------

A bench that watches the macros' pins would reach inside ``dut``, which
sign-off's bench rules forbid. A copy of the patched bench with a monitor on
one table macro of slice 5 failed the design check::

  FAIL  design       13 of 14 items passed, 21 s
          fail bench/inside: 1 places where the bench reaches inside the design: .../tb/fsr_tb.sv:2492 dut.u_slice5

The check therefore sits in the SRAM simulation models (``rtl/macros/*.sv`` of
the patched copy), which sign-off uses as the ``[[macro]]`` models and which
are not design RTL, so the design check passed with them (14 of 14). With
``+mbist_coverage`` each model follows every word. A word counts once it has
taken w0 r0 w1 r1 w0 r0 w1 r1 w0 r0 back to back, which is what one whole run
of the controller gives it, where a read counts as the background that the
word holds. Any other access to the word starts its count again. A final block
raises ``$error`` for a model with a word that never completed, naming the
instance, the number of such words, the first address and the accesses that
it never took. The ``mbist`` run passes the plusarg, both in the designs'
run lists and in ``make bench``.

A copy with ``table_enable`` low at address 55 (``8'h37``) fails. The
two-state build stops at the first error::

  %Error: fakeram_256x128.sv:112: Assertion failed in fsr_tb.dut.u_slice0.u_table.g_bank[0].u_bank.u_macro:
    1 of 256 words had no whole March C- run, first at address 55, accesses missing there: w1 w0 r1 r0
  %Error: rtl/macros/fakeram_256x128.sv:112: Verilog $stop

The four-state simulator (``make bench-sim TEST=mbist``) reports all 32 table
macros, ``u_slice0.u_table.g_bank[0]`` to ``u_slice7.u_table.g_bank[3]``, and
exits 1, and ``make bench-all`` ends with ``failed: mbist``. The unchanged
copy passes in both simulators and in both sign-off runs, so all 80 macros of
the eight slices took a whole March at every word.

The run takes longer with the check. In the top's run it took 10.0 s of the
31.4 s that the nine runs took together, against 2.3 s and about 12 s in
release 1.1. The machine was shared with three other runs of the check, and
``tap`` also rose from 3.2 s to 9.3 s, so part of the rise is load. The
bench stays within its 40 s.

BIST hand-over with a drain pending
-----------------------------------

``drain_request`` is not held off by ``mbist_hold``, and ``core_idle`` looks at
``drain_busy`` alone. When both end markers have been taken and the pipelines
become idle in the first cycle after the hold has risen, the drain starts and
``core_idle`` rises on the same edge, so the macros go to the BIST controller
two cycles later with the drain still walking the heap. The cover in
``tests/formal/bist_entry.sv`` (the scheduler, test control and drain, their
other inputs free) reaches ``bist_mode`` high with ``heap_read_valid`` high in
17 steps. The drain then reads the macros through the BIST mux and sends
wrong records. The specification says that the macros are handed over once the
pipelines are idle, and does not mention a pending drain. The RTL outside the
table is frozen for release 1.2, so the fault stays open. Holding
``drain_request`` off while ``mbist_hold`` is high, or adding
``!drain_request`` to ``core_idle``, would close it. The case was not
reproduced at the top.

Release 1.3 mends it by adding ``!drain_request`` and ``!clear_request`` to
``core_idle``. The job now holds two tasks: the cover on a copy of the
scheduler without the drain term, which still reaches the case, and a proof
on the RTL that ``bist_mode`` and ``drain_busy`` are never high together
(``runs/release_1_3_faults.rst``).

Scores
------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1, all
     - Release 1.1, control
     - Release 1.2, all
     - Release 1.2, control
     - Survivors of release 1.2
   * - Slice
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 12 (holding register, proved above)
   * - Top
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - 106 (table enable of slice 5, proved above for a held select)

The bars are 85% and 70%. In the slice's control draw one mutant was proved
equivalent and one set aside by rule (109, a table bank lookup whose only
effect is an unused read), and both were redrawn.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fn_slice_eco``
     - ``fn_top_eco``
   * - Lines covered
     - 100% (639 of 639)
     - 100% (1,198 of 1,198)
   * - Branches covered
     - 99.3% (299 of 301)
     - 99.6% (558 of 560)
   * - Bench runs, all passed
     - 9, 29.5 s
     - 9, 31.4 s
   * - ``desc_per_kcycle``
     - 2000
     - 2000
   * - ``slice_same_flow_per_kcycle``
     - 1000
     - 1000
   * - ``slice_spread_per_kcycle``
     - 511.7
     - 511.7
   * - ``slice_admit_per_kcycle``
     - 500
     - 500
   * - ``reset_to_ready_cycles``
     - 255
     - 255
   * - ``cycles`` (workload)
     - 15033
     - 15033

The two branches left at each level are the saturation of the 24-bit and
40-bit counters in ``fsr_table``.

Not run
-------

Gatesim was not run with the March check, so it has not been seen on the
netlists, where the models are the same. The proofs of the holding register
cover the scheduler, rank unit and table in one run and the heap in another,
with scan off and the SRAM words free. No formal run covered the whole slice,
and the link between the runs (insertions come only from the table, and
every unit gets the same ``reset_n``) is read from ``fsr_slice.sv``. The
table-enable proof covers the test control and the controller, with the
macros' words as free inputs, and relies on the wrapper keeping
``mbist_select`` for two cycles or more. The hand-over fault was found on
three units with their neighbours free, and was neither simulated at the top
nor fixed.
