Slice RTL with gated stores (release 1.1)
=========================================

The rank unit carried its 79-bit operation through all 18 divider stages, and
most wide registers of the slice were enabled registers. ASAP7 has no enable
flop, so each such bit cost a multiplexer and a clock pin that toggled every
cycle.

Change
------

The rank unit now carries only the byte count and the second flag of each
operation beside the divider. The 62-bit pair word (fingerprint and
weight-zero flag) moves in a line of nine registers that steps every second
cycle, as described in the microarchitecture. Every divider stage, every line
register, the table's stage registers and counters, the drain's node and word
registers and the scheduler's issue registers sit behind ``fsr_clock_gate``.
The scheduler's pair fingerprint register was dropped, since the issue
registers hold the same value while a second is compared. Remainder bits that
are always zero are no longer stored. These changes make layout A (commit
``074b822``).

Without the enable multiplexers, a register that copies the one before it
needed an inverter for every bit, because the kit's flops have only a QN
output. Layout B (commit ``5508f45``) stores the copied fields of the rank
unit inverted in every other register, which took 1,557 inverters out.

At both commits the unit benches (rank, slice, heap, test logic), every run
of the testbench (``make bench-all``), ``make equiv-slice`` and sign-off's
function groups passed. At ``5508f45``:

::

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     5 of 5 items passed
   PASS  bench        13 of 13 items passed
   PASS  mutants      2 of 2 items passed

Coverage is 100% of lines and 99.3% of branches, and 29 of 30 mutants (18 of
20 on control) were caught. The survivors change no output (see the
verification document).

Each layout was rebuilt by make from its netlist (``make place-slice``,
``make route-slice THREADS=4``). The floorplan check, the scan shift through
all 16 chains (760 flops each) and the four-state reset check passed on both
placed netlists. Timing and power come from
``signoff run signoff/fsr_slice.toml --only slack,power``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Layout A
     - Layout B
   * - Synthesized cells (without macros)
     - 46,759
     - 42,675
     - 41,265
   * - Flops
     - 13,233
     - 12,526
     - 12,526
   * - Inverters
     - 7,450
     - 8,229
     - 6,672
   * - Clock gates
     - 130
     - 166
     - 166
   * - Flops behind a clock gate (``make clock-gating-share``)
     - 7,308 (55.2%)
     - 10,991 (87.7%)
     - 10,991 (87.7%)
   * - Routed cells
     - 57,735
     - 53,880
     - 52,405
   * - Hold cells in the routed netlist
     - 5,254
     - 6,478
     - 6,060
   * - Setup at SS, flow and sign-off
     - +38.1 ps, +48.2 ps
     - +29.2 ps, +29.7 ps
     - +35.4 ps, +41.7 ps
   * - Hold at FF, flow and sign-off
     - +6.0 ps, +5.8 ps
     - +7.4 ps, +6.8 ps
     - +10.4 ps, +9.7 ps
   * - Slice power on the full-churn run
     - 56.95 mW
     - 49.78 mW
     - 49.82 mW
   * - Standard cells of that power
     - 13.5 mW
     - 6.4 mW
     - 6.4 mW

In layout A the rank unit's worst path at SS runs from a divisor register
through one divider step into the next remainder register, with +46.9 ps by
sign-off. In layout B the flops take 2.64 mW of the standard cells' power,
the clock tree buffers 2.04 mW and the clock gates 0.13 mW. Its worst paths
at SS by sign-off are a port path to the wrapper's boundary register
(+41.7 ps), a table byte sum from the second's byte count (+44.5 ps) and a
divider step (+48.1 ps).

What failed
-----------

Setup at SS was below the aim of +40 ps in layout A. Sign-off's worst path
there is a port path to the wrapper's boundary register:

::

   Startpoint: lane0_data[13] (input port clocked by clk)
   Endpoint: u_test.u_wrapper.wbr[14]$_DFFE_PP_
   0.2563 ^ u_queue.g_entry[13].stored[88]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.6000    0.8563 v input external delay
                                        0.0297   slack (MET)

Port budgets count from the mean clock arrival at the registers, and 87.7% of
the flops are now behind a clock gate, whose leaves arrive later than the
ungated ones. The reference pin moved to a queue entry at 256 ps, and every
input path lost that difference. The worst register path of layout A is the
table's 36-bit rank compare into ``st2_second_lower`` (+37.4 ps), whose
launch register's gated leaf arrives 28 ps after its capture register's. The
clock tree builder puts each gate's leaves below the gate, so a balance of
gated and ungated leaves has to come from the tree settings, which these runs
left as they were. Layout B has the same kind of port path as its worst,
with +41.7 ps, which meets the aim but stays below release 1.0's +48.2 ps.

The project's clock check (``make check-clock``) fails on both layouts. On
layout B:

::

   fsr_slice clk    registers  12160     251.4     285.1      33.7
   fsr_slice clk    macros        12     180.7     333.7     153.0
   check_clock: FAIL clk insertion 333.7 ps over 300 ps
   check_clock: FAIL clk skew 153.0 ps over 100 ps

The registers are within the bounds, and the SRAM clock pins are not (layout
A: 208.9 to 314.7 ps). The clock tree stage gives each SRAM a copy of the
nearest leaf buffer of an ungated register. Most registers are now behind
clock gates, so those leaves drive few pins and are small cells, and so are
their copies. In layout A, ``clkbuf_macro_8`` (a BUFx4, copied from
``clkbuf_leaf_124_clk``) takes 74 ps with an 86 ps slew to the level-6 bank
at 291.7 ps. On a copy of the clock tree stage outside the repository, with
BUFx12f in place of the copied cell, layout A's placement passed the check
(macros 208.9 to 262.3 ps), but its routed setup fell to +16.6 ps on a
divider step. Layout B's placement still failed it, with the macros at 180.7
to 280.9 ps (104.6 ps of skew), because some macro buffers hang on a net
above the register leaves. The macro clocks need a change of the clock tree
stage, which these runs did not make. The miss stands in
``signoff/pending`` as ``slice_clock``.

The extra hold cells come from the registers that copy their neighbour with
no logic between them (the pair line, the divisor and byte count of each
divider stage), now clocked from different gates. No whole sign-off run was
made, so IR drop, DRC and LVS of these layouts are unchecked.
