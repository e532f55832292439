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
     - Planned cells
   * - Top
     - ``fsr_top``
     - 1
     - 16,000 own cells (estimate)
   * - Slice, hardened
     - ``fsr_slice``
     - 8 (``u_slice0`` to ``u_slice7``)
     - 26,000 each (estimate)

The slice is a hardened partition, placed eight times. Its sign-off limits
allow 52,000 cells and the top's 32,000. ``HEAP_LEVELS`` is 9, so each slice
keeps k = 511 flows; the heap levels 6 to 8 in SRAM fix it at 9.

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
