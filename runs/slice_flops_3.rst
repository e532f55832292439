Slice stores, third attempt on the flop count
=============================================

Release 1.1 leaves the slice at 12,526 flops against the aim of 11,800. The
two earlier builds (``slice_rtl_gating.rst``) kept the rank unit's divisor
copies for timing and the queue's depth for the top's credits. A third
change keeps both and cuts stores that the pipeline's timing makes
redundant. It met the flop aim and the slice's own timing, but with its
views the top's data inputs lost setup, so it is not part of the release.
The change is kept on a local branch of the build machine and is not in
this repository.

Change
------

A first operation comes at most every second cycle, and a second always
follows its first in the next cycle. A register loaded with a first
therefore still holds it one cycle later, and one loaded with a second holds
it to the end of the cycle after.

.. list-table::
   :header-rows: 1

   * - Store
     - Cut
     - Flops
   * - Heap node that moves down
     - the node never changes while it sifts down, so one register serves
       levels 2j and 2j+1
     - 184
   * - Heap drain read register
     - a drain read returns in the next cycle from the banks or flop
       levels, and the drain registers what it needs
     - 47
   * - Table stage registers
     - stage 1 reads the first's fields from stage 0, stage 2 the second's
       from stage 1, stage 3 the set and flag from stage 2
     - 167
   * - Queue, pin and issue registers
     - fingerprint [63:61] is the slice index, equal in every word a slice
       receives
     - 105
   * - Drain record buffer and node stage
     - three entries instead of four, since a record is in flight for two
       cycles instead of four
     - 198
   * - Rank unit
     - three divisor bits that are constant for every packet descriptor
       (byte count nonzero, weight nonzero), the byte count's second copy
       and the output register
     - 114

The rank latency falls from 18 to 17 cycles and the drain walk reads one
node a cycle. No port, outline, pin or SRAM of the slice changes.

Results
-------

Slice figures come from its layout rebuilt at eight threads and
``signoff run`` with ``--only`` on the slice's groups of size, design,
structure, placement, bench, slack, power, exceptions, constraints, clocks,
SDC, routing, electrical, corners and parasitics (all passed), and
``--only rtl,coverage,mutants,crossings,bench`` (all passed; ``rtl`` on its
second run, after the layout had been rebuilt).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Third attempt
   * - Synthesized cells
     - 41,265
     - 38,978
   * - Flops (aim 11,800)
     - 12,526
     - 11,709
   * - Flops behind a clock gate
     - 10,991 (87.7%)
     - 10,414 (88.9%)
   * - Routed cells
     - 48,556
     - 46,437
   * - Setup at SS, sign-off
     - +42.9 ps
     - +47.3 ps
   * - Hold at FF, sign-off
     - +10.8 ps
     - +10.0 ps
   * - Slice power on the full-churn run
     - 49.81 mW
     - 49.77 mW
   * - Cycles of the ``workload`` run
     - 15,033
     - 13,107

The unit benches, every run of the testbench and the equivalence of the
placed netlist passed. Mutants: 2 of 2 items passed, with two survivors in
the slice (``u_heap.u_level7_hold.hold_position[0]`` stuck at 1, and bit 32
of ``st0_rank`` inverted in the table's rank compare). DRC, LVS, IR, the
netlist simulations and the whole runs were not made.

The top
-------

The top was rebuilt at eight threads on this slice's views, with the clock
gates at the middle of their registers (``top_clock_3.rst``). Its clock
bounds held (register skew 71.3 ps, port skew 14.9, 24.6 and 29.9 ps at SS,
TT and FF), but setup at SS fell to +6.1 ps in the flow and +25.3 ps by
sign-off's ``slack`` group, on ``desc0_data[262]`` into
``u_ingress0.input_data[262]``. The top's register target moved with the
new slice views, and the left port branch ended 10.7 ps above it with no
whole pad to remove. Its registers then sat later against the mean at FF,
and the hold repair of the data inputs inserted delay cells that take up to
330 ps at SS.

Two flow changes were tried on that layout: the inputs' minimum delay
counted from the fast corner's mean, as sign-off's reference pin is, with a
margin of 10 ps instead of 20, and port branches rounded towards fewer pads
in the routed trim. The left port branch came to 560.4 ps and the worst
hold miss before repair fell from 95.9 to 72.2 ps, but setup stayed at
+7.1 ps in the flow and +23.6 ps by sign-off. The hold
repair still overshoots on the inputs. ``desc0_data[121]`` got three delay
cells with 116 ps at FF, where 62 ps met its margin, and they take 329 ps at
SS. Its hold slack at FF is 54.6 ps against the 8 ps margin.

.. list-table::
   :header-rows: 1

   * - Top layout
     - Setup at SS, flow and sign-off
     - Inputs' hold slack at FF, median
   * - Release 1.1 layout, before the gates were moved
     - +23.6 ps, +43.5 ps
     - 15.4 ps
   * - Release 1.1 slice views, gates moved (``top_clock_3.rst``)
     - +41.1 ps, +54.3 ps
     - not read
   * - Third attempt's slice views
     - +6.1 ps, +25.3 ps
     - 30.9 ps
   * - The same, with the two flow changes
     - +7.1 ps, +23.6 ps
     - 42.6 ps (from a margin of 10 ps)

What remains is to trim the inputs' delay cells to their need after the
hold repair, or to bound the repair's overshoot, before this slice can be
released.
