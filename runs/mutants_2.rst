Surviving mutants of release 1.1
================================

Release 1.1's function runs left three mutants alive, two in the slice and one
in the top (``mutants/mutants.csv`` of the release runs). None of them can be
caught by a better bench. Two change no output at all, and the third changes
an output only if ``mbist_select`` pulses for one ``clk`` cycle, which a
wrapper on ``wrck`` at 25 MHz cannot do. This record gives the argument or the
formal run for each, and notes a fault of the BIST hand-over that the third
one led to.

The function checks were run again at ``a63709c`` with the bench unchanged,
one level after the other at four threads::

  signoff run signoff/fsr_slice.toml --only lock,design,bench,mutants,coverage -j 4 --out build/fn_slice
  signoff run signoff/fsr_top.toml --only lock,design,bench,mutants,coverage -j 4 --out build/fn_top

The formal runs are ``make formal-mutants`` (``tests/formal/``, SymbiYosys
with ABC's ``pdr`` and Yices). The simulations that look into the hierarchy
were made in scratch copies of the bench and are not part of the project.

Heap holding register
---------------------

The slice mutant ties ``u_heap.u_level7_hold.hold_position[0]`` to 1 in every
cycle without a write::

  12,all,survived,,"rtl/slice/fsr_heap_hold.sv:39: u_heap.u_level7_hold.hold_position[0] stuck at 1 in 'if (write_valid) begin', ...

That bit matters only while ``hold_valid`` is high, through ``hold_write``
and the forward mux, and bits 6 to 1 are untouched. It would move a level-7
write into the wrong bank if the write had to wait a cycle behind a bank read,
that is, if ``stage_valid[7]`` at cycle t were followed by ``stage_valid[5]``
at t+1. Two heap operations would then have to enter the heap three cycles
apart. They cannot:

- The scheduler takes a first packet only on ``phase == ISSUE_PHASE``, and
  ``phase`` toggles every cycle from reset.
- The rank unit's valid bits form a plain shift register, and the second-packet
  flag travels in registers that load exactly when the valid beside them
  loads.
- Table stage 0 takes first packets alone (``st0_valid <= in_valid &&
  !in_second``). A second packet is decided beside its first in stage 2, and
  ``insert_valid`` is ``admit``, which needs ``st2_valid``.
- Every one of these registers, ``phase`` and the heap's ``stage_valid`` is
  cleared by the same ``reset_n``.

So ``insert_valid`` is high only on one phase, 22 cycles after its first
packet left the queue,
``stage_valid[k]`` only on phase k mod 2, and a level's write and the read
two levels up can never fall in successive cycles. ``hold_valid`` is then
always the previous cycle's ``write_valid``, and ``hold_position`` equals
``write_position`` of that cycle in the RTL and in the mutant. No net outside
the register bit differs.

A scratch bench with monitors on every slice agrees. Over the nine runs,
39,051 heap insertions all came on phase 0, and no write waited at level 6, 7
or 8. The mutant applied by hand to every slice passed all nine runs.

The hold register's wait path is therefore never used. Sign-off's proofs
take the whole slice, and both of them (``proofs/proof12.log`` and
``spread12.log``) stopped at their CPU limits without an answer.

Level-7 read enable in BIST
---------------------------

The second slice mutant reads the two-port level-7 macros in every BIST cycle
of that group, writes included (``108`` at ``a63709c``, ``107`` in the release
run)::

  108,control,survived,,"rtl/slice/fsr_mbist.sv:149: '!op_write' stuck at 1, in the logic of u_test.u_mbist.l7_bist_ren"

In a write cycle the extra read goes to the word being written, so the macro
holds the same words as before. Its only effect is on ``l7_bist_rdata`` in the
following cycle, which the model leaves unknown after a cycle without a read.
That data goes to three places:

- the controller's compare, masked by ``l7_check``, which is low after a
  write;
- the heap's level-6 decision, used only under ``stage_valid[6]``, which is
  low in ``mbist`` because no operation enters the heap while the hold is up;
- the drain's read result, used only when the drain reads level 7, which it
  should not do in ``mbist`` (see the hand-over fault below; there the RTL
  itself returns an unknown word, so the mutant's word is one of its values).

In a scratch copy with per-macro monitors, the mutant read every level-7 macro
3,520 times during ``+test=mbist``, against 1,728 for the RTL, 1,792 of them in
the same cycle as a write to the same word. All nine runs still passed.

Sign-off sets aside a mutant whose only effect is a read that no output uses,
but only for macros with the pin names of fakeram, OpenRAM or IHP RAMs.
``fakeregfile_64x64`` has ``ren_in`` and ``wen_in``, so its pins count as
outputs and the mutant stays a survivor.

Table enable of slice 5
-----------------------

The top mutant takes away the reset of one register in slice 5::

  106,control,survived,,"rtl/slice/fsr_mbist.sv:119: '!rst_n || !bist_mode' stuck at 0 as the condition of 'if (!rst_n || !bist_mode) begin', in the logic of u_slice5.u_test.u_mbist.table_enable

``table_enable`` then follows ``sequencing`` in every cycle. The table macros
are still written and read by every run: in a scratch copy with the mutant in
every slice, each macro of each slice saw the same writes and reads in
``+test=mbist`` as in the RTL, and all nine runs passed. The difference is one
cycle: when ``mbist`` ends or a reset comes in mid-run, ``table_enable`` stays
high for one more cycle. The macros see the BIST port only while
``bist_mode`` is high, so that cycle reaches them only if ``bist_mode`` rises
again at once, and that needs ``mode_register`` low for exactly one cycle,
that is, a one-cycle pulse of ``mbist_select`` at the synchronizer.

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
specification's clocks the mutant changes no output. Sign-off's proofs take
any order of clock edges, under which the pulse can happen, so they cannot
show the mutant harmless, and it stays a survivor.

MBIST coverage of every macro
-----------------------------

A check that memory BIST writes and reads each macro of each slice would have
to watch the macros' pins, and sign-off's bench rules forbid a bench that
reaches inside ``dut`` or binds into it. A scratch copy with such a monitor
failed the design check::

  FAIL  design       13 of 14 items passed, 5 s
          fail bench/inside: 1 places where the bench reaches inside the design: tb/fsr_tb.sv:2285 dut.u_slice5

The bench therefore has no such check. In the scratch copy, ``+test=mbist``
wrote and read all 80 macros, each table macro 7,036 times and 6,781 times
over the six runs it starts, one of them cut short by a reset. Such a check would
catch the level-7 mutant above, but not the table-enable mutant, which leaves
the coverage unchanged.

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
pipelines are idle, and does not mention a pending drain. The RTL was not
changed here; holding ``drain_request`` off while ``mbist_hold`` is high, or
adding ``!drain_request`` to ``core_idle``, would close it. The case was not
reproduced at the top.

Scores
------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 run, all
     - Release 1.1 run, control
     - ``a63709c``, all
     - ``a63709c``, control
     - Survivors now
   * - Slice
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 12 (holding register), 108 (level-7 read enable)
   * - Top
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - @TOP_ALL@
     - @TOP_CONTROL@
     - @TOP_SURVIVORS@

The bars are 85% and 70%. Bench figures are unchanged (``desc_per_kcycle``
2000, ``slice_same_flow_per_kcycle`` 1000, ``slice_spread_per_kcycle`` 511.7,
``slice_admit_per_kcycle`` 500, ``cycles`` 15033), and coverage at the slice
is 100% of lines and 99.3% of branches.

Not run
-------

No bench change was made, so gatesim was not run. The parity argument for
the holding register rests on the RTL and on simulation; no formal run covered
the whole slice. The table-enable proof covers the test control and the
controller, with the macros' words as free inputs, and relies on the wrapper
keeping ``mbist_select`` for two cycles or more. The hand-over fault was found
on three units with their neighbours free and was not simulated at the top or
fixed.
