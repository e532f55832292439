Integration notes
=================

Tomtit-FSR goes into the chip as one hard block, ``fsr_top``, which holds
eight copies of the hardened slice ``fsr_slice``. You place, power, clock and
test the top alone. The notes on the slice further down serve the top's own
flow and anyone who rebuilds it.

The figures come from the two whole sign-off runs of the release run of
``make signoff`` (``runs/signoff_all_2.rst``, results in
``build/signoff/fsr_top_full/`` and ``build/signoff/fsr_slice_full/``), and
from the files named with them. Every
figure that passes through an SRAM rests on the macros' typical-only views
and is an estimate.

Top
---

Outline and pins
~~~~~~~~~~~~~~~~

The top is 943.056 um wide and 301.320 um high (284,162 um2) and is built in
R0, with its clock, reset and TAP pins on the bottom edge. The core is inset
by 0.216 um at the sides and 0.27 um at the top and bottom. The block uses
every metal layer of the kit up to M9 (signals on M1 to M7, the grid on M8
and M9), so no chip wire can cross it.

.. list-table:: Signal pins (``build/top_flow/results/6_final.def``)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span along the edge (um)
   * - left
     - ``desc0_valid``, ``desc0_ready``, ``desc0_data[319:0]``
     - 322
     - M4, M6
     - y = 116.752 to 300.492
   * - left
     - ``rpt_tvalid``, ``rpt_tready``, ``rpt_tdata[255:0]``, ``rpt_tlast``
     - 259
     - M4, M6
     - y = 134.416 to 156.304
   * - right
     - ``desc1_valid``, ``desc1_ready``, ``desc1_data[319:0]``
     - 322
     - M4, M6
     - y = 154.572 to 299.820
   * - bottom
     - ``tms``, ``trst_n``, ``tdo``, ``tck``, ``tdi``, ``clk``, ``rst_n``
     - 7
     - M3
     - x = 465.705 to 466.137
   * - top
     - ``scan_en``, ``test_mode``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - 66
     - M3
     - x = 465.705 to 477.297

The bottom pins stand in the order of the table from left to right, 72 nm
apart, within the central channel between ``u_slice1`` and ``u_slice2``.
Elsewhere the pin placer of the floorplan stage (``flow/top/floorplan.tcl``)
puts each pin of an edge where its wire to the port register is shortest.
The bit order along those edges is therefore not the bit index, the M4 and
M6 pins alternate, and the ``desc0_*`` and ``rpt_*`` pins interleave. Take
the place of each pin from the top's LEF or its final DEF. The supply pins
are the M9 straps described under Power.

Port timing
~~~~~~~~~~~

Every data port has a register of the top next to its pin, with nothing
combinational between two ports. The budget of a port is the share of the
period that lies outside the block. The constraints are
``constraints/fsr_top_func.sdc``, ``fsr_top_shift.sdc`` and
``fsr_top_mbist.sdc``, and every ``-min`` delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, ``func`` and ``mbist``
     - Outside, ``shift``
   * - ``desc0_valid``, ``desc0_data``, ``desc1_valid``, ``desc1_data``
       (in), ``desc0_ready``, ``desc1_ready`` (out)
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``rpt_tready`` (in), ``rpt_tvalid``, ``rpt_tdata``, ``rpt_tlast``
       (out)
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``tms``, ``tdi`` (in), ``tdo`` (out)
     - ``tck``
     - 16,000 ps (40%)
     - 16,000 ps
   * - ``scan_in`` (in), ``scan_out`` (out)
     - ``clk``
     - 400 ps, for the hold of ``scan_in`` only, since ``scan_en`` is 0
     - 4,000 ps (40% of 10 ns)
   * - ``rst_n``
     - none
     - reaches every synchronizer within 1,000 ps, hold not timed
     - 10,000 ps
   * - ``trst_n``
     - none
     - reaches the TAP within 16,000 ps, hold not timed
     - 16,000 ps

The budgets count from the mean arrival of the clock at the top's own port
registers, not from the clock pin. Once the clock tree is built, the
constraints take the port register whose clock pin lies nearest that mean as
the reference of every port delay. Sign-off measured these arrivals and
chose these references:

.. list-table:: Reference clock arrival (``build/signoff/fsr_top_full/timing/func/*/effective.sdc``)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival after the pin
     - Reference pin
     - Port skew (limit)
   * - ``clk``
     - SS
     - 540.7 ps
     - ``g_column[3].u_column.slice_lane1_data[21]/CLK``
     - 25.8 ps (50 ps)
   * - ``clk``
     - TT
     - 416.8 ps
     - ``g_column[2].u_column.slice_lane1_data[75]/CLK``
     - 32.1 ps (50 ps)
   * - ``clk``
     - FF
     - 346.2 ps
     - ``g_column[2].u_column.chain_valid_out/CLK``
     - 33.1 ps (50 ps)
   * - ``tck``
     - SS
     - 379.9 ps
     - ``u_tap.idcode_shift[3]/CLK``
     - 3.1 ps (2,000 ps)
   * - ``tck``
     - FF
     - 234.1 ps
     - ``u_tap.bypass/CLK``
     - 5.9 ps (2,000 ps)

The block's ports thus behave like registers clocked 540.7 ps after the
``clk`` pin at SS. Balance the chip's clock so that the registers outside
get their clock at that time, or count the difference into the budget. The
829 port registers of ``clk`` (859 in ``shift``, with the scan ports) lie
within 25.8 ps of the mean at SS and 33.1 ps at FF, 16.9 ps inside the limit
at worst. The latest is ``u_ingress1.ready_q`` (``desc1_ready``), 566.5 ps
at SS. The reference register need not be a port register: the constraints
take the register of the top whose clock lies nearest the mean, which on the
clock trunk is a register at a slice's pins.

Every input, the clocks included, is timed as driven by a
``BUFx4_ASAP7_75t_L``, and every output into a load of 10 fF. A weaker
driver or a larger load in the chip takes its delay out of the budget.

With these budgets the sign-off run leaves, at SS, +48.0 ps on the worst
input path (``rpt_tready`` to ``u_report.reply_count[2]``, also the worst
path of the block), +290.1 ps on the worst output (``desc0_ready``) and
+114.7 ps of output hold (``rpt_tdata[27]``, +73.0 ps at FF on
``rpt_tdata[29]``). The worst input hold is +10.8 ps at FF
(``desc1_data[32]``). In ``shift``, ``scan_out[29]`` keeps +274.5 ps.

Clocks, modes and resets
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - ``mbist``
   * - ``clk``
     - 1.0 ns
     - 10.0 ns
     - 1.0 ns
   * - ``tck``
     - 40 ns
     - 40 ns
     - 40 ns

``tck`` is asynchronous to ``clk``. The top has no path between them, and
every crossing lies inside a slice. ``scan_en`` and
``test_mode`` are static: both 1 in ``shift``, both 0 in ``func`` and
``mbist``. ``mbist`` is not chosen by a pin. Each slice enters it when its
wrapper instruction is WS_MBIST (see Test access).

Each reset acts on its own clock domain alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - While it is low
     - After it rises
   * - ``rst_n``
     - The ``clk`` domain is reset: configuration registers, counters,
       queues, credits and pipelines, but not the SRAM contents. The
       ``desc0_ready``, ``desc1_ready`` and ``rpt_tvalid`` registers are
       cleared as the pin falls, by the synchronizer of their end, so no
       port accepts or offers a transfer. The TAP, the wrappers and ``tdo``
       go on.
     - Every slice clears its SRAM levels. ``desc0_ready`` and
       ``desc1_ready`` rise after the 255th rising edge of ``clk``, so a
       descriptor offered then is accepted on the 256th edge (the rule is
       in the interface's Reset section, and the bench's reset run reads
       255 as ``reset_to_ready_cycles`` of the top's sign-off). A slice
       whose wrapper still holds WS_MBIST goes back to ``mbist`` after its
       clear, with no result.
   * - ``trst_n``, or five ``tck`` cycles with ``tms`` high
     - The TAP is in Test-Logic-Reset with IDCODE selected, ``tdo`` is 0,
       and every wrapper returns to WS_BYPASS. Descriptors and reports go
       on. A slice that was in ``mbist`` stops its run, clears and takes
       descriptors again, so the inputs can stall for its clear. Its result
       is lost. The TAP and the wrappers have no power-up reset of their
       own, so you must apply this reset at power-up, before the first
       descriptor (see the interface's Reset section).
     - Nothing more happens.

The bench's reset run covers these cases (``+test=reset``: a core reset with
every heap full and traffic running, an access in the first ready cycle, a
TAP reset with traffic running and one in mid-BIST).

Test access
~~~~~~~~~~~

The TAP (IEEE 1149.1, ``tck`` at 25 MHz) reaches the IEEE 1500 wrappers of
the eight slices through one serial chain, slice 0's register nearest
``tdo``. ``tdo`` changes on the falling edge of ``tck``, so you sample it on
the next rising edge. The instruction register has 4 bits and captures
4'b0001. Under WIR_ACCESS and WDR_ACCESS, bit L * i + j of the chain is bit j
of slice i when every slice selects a register of L bits, and bit 0 is
shifted first. The bit-level rules are in the interface's Test access
section.

.. list-table:: TAP instructions
   :header-rows: 1

   * - IR
     - Instruction
     - Register
     - Length
   * - 4'b0001
     - IDCODE
     - Identification, 32'h3F5A_0001 (version 4'h3, release 1.3)
     - 32
   * - 4'b0010
     - WIR_ACCESS
     - The eight WIRs, 3 bits each
     - 24
   * - 4'b0011
     - WDR_ACCESS
     - The register that each WIR selects
     - 8 with every slice in WS_BYPASS, 32 in WS_MBIST, 2,776 in WS_SAMPLE
   * - 4'b1111 and every other code
     - BYPASS
     - Bypass
     - 1

.. list-table:: Wrapper instructions
   :header-rows: 1

   * - WIR
     - Instruction
     - Register of the slice
     - Length
   * - 3'b000
     - WS_BYPASS
     - WBY
     - 1
   * - 3'b001
     - WS_SAMPLE
     - WBR, one observe-only cell per functional port bit
     - 347
   * - 3'b010
     - WS_MBIST
     - MBIST register: start (bit 0), done, fail, running (bit 3)
     - 4
   * - every other code
     - WS_BYPASS
     - WBY
     - 1

Memory BIST runs March C- over the ten macros of a slice at ``clk`` speed,
2,560 operations over addresses 0 to 255. With ``clk`` at 1.0 GHz, ``tck``
at 25 MHz and ``scan_en`` and ``test_mode`` at 0, you run it on every slice
at once as follows:

1. Load IR 4'b0010, shift 24'h492492 (WS_MBIST in each slice) and pass
   Update-DR. 3 or 4 ``clk`` cycles after the falling ``tck`` edge in
   Update-DR each slice stops taking descriptors, and once its pipelines are
   idle it hands its macros to its BIST controller. Descriptors wait in the
   slices' queues meanwhile, and the inputs can stall.
2. Load IR 4'b0011, shift 32'h1111_1111 (start in each slice) and pass
   Update-DR. The start reaches each controller 3 or 4 ``clk`` cycles after
   the falling edge, and done rises 2,565 ``clk`` cycles after that.
3. Capture and shift 32 bits again, shifting in zeros. The capture sees done
   when the rising edge that leaves Capture-DR is the 67th or a later rising
   ``tck`` edge after the falling edge of step 2, 2.66 us after it. A passing
   run reads 32'h2222_2222 (done, without fail, in every slice), and a run
   still going reads 32'h8888_8888. Chain bit 4i + 2 is the fail bit of
   slice i.
4. Load IR 4'b0010, shift 24'h000000 (WS_BYPASS) and pass Update-DR. 4 or 5
   ``clk`` cycles after the falling edge each slice takes its macros back
   and runs its clear (128 cycles for the heap's SRAM levels), and then it
   takes descriptors again.

The bench runs this procedure (``+test=tap`` and ``+test=mbist``), and
sign-off runs the same bench on the synthesized and the final netlists of
the top with the slices in place (18 of 18 gate-level runs pass in
``runs/signoff_all_2.rst``).

In ``shift`` the top has 32 scan chains, from ``scan_in[i]`` to
``scan_out[i]``. Chain i runs through 375 or 376 of the top's flops and a
lock-up latch (``scan_top_lockup_i``), and then through four chains of one
slice, each of 760 flops and each ending in a lock-up latch. The links
between the slice chains pass through a buffer of the top. The last latch is
open while ``clk`` is low, so ``scan_out[i]`` changes after the falling edge.
12,002 of the top's 12,087 flops are on the chains. The other 85 are the
TAP's 51, the reset synchronizers' 31 and the three port registers that the
synchronizers clear. In each slice 12,160 of its 12,526 flops are on its 16
chains, and the other 366 are the wrapper's, clocked by ``wrck``.

.. list-table:: Scan chains of release 1.3 (``make test-netlist-final``)
   :header-rows: 1

   * - Chains
     - Slice chains
     - Top flops
     - Flops in the chain
     - Inverted at ``scan_out``
   * - 4s to 4s + 3, for s = 0 to 7
     - slice s (``u_slice0`` to ``u_slice7``), its chains 0 to 3, 4 to 7,
       8 to 11 and 12 to 15 in turn
     - 375, 375, 375, 375, but 376 in chains 15 and 31
     - 3,415, but 3,416 in chains 15 and 31
     - every chain but 15 and 31

An inverted chain gives out the complement of the bits shifted in. The
longest chain takes 3,416 shift cycles, 34.16 us at 100 MHz. The chains are
traced and shifted through the final netlists of both levels by ``make
test-netlist-final``, which prints the figures above, and their order is in
``build/top_flow/results/scan_chains.txt``.

Power
~~~~~

The top is fed from a checkerboard of bumps at a pitch of 50 um over the
whole die, 19 columns by 6 rows, VDD where column plus row is even: 57 bumps
of each net with pads of 16 um, the first at (21.53, 25.66) um. Under them
run the supply pins, 94 M9 straps of each net, 2.0 um wide and the die's
full height, each net every 10 um, so every pad lies on two straps of its
own net. Below M9 the grid has M8 straps over the whole die, M7 strap pairs
over the slices, which land on the slices' M6 straps every 4.8 um, and M5
straps and M1 and M2 rails in the top's own rows. The bump file
``flow/top/bumps.csv``, the grid of both levels and the drop maps are given
in *Power grid and bumps*.

The static drop is held to 3% per rail at 1.25 times the peak workload's
power, the top's drop at a slice plus the slice's own. Each level's run was
made at 1.0 times the power, at TT and 0.70 V:

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Limit
     - Run
   * - Top's drop at 1.0 times peak
     - 1.536%, 10.8 mV, at ``u_slice7``
     - 1.558%, 10.9 mV, at ``u_slice0``
     - 2.0%
     - top sign-off
   * - Slice's own drop at 1.0 times peak
     - 0.375%
     - 0.349%
     - 0.4%
     - slice sign-off
   * - Top plus slice at 1.25 times peak, worst instance
     - 2.389% at ``u_slice7``
     - 2.383% at ``u_slice0``
     - 3.0%
     - ``make check-ir``

All 16 instance rails pass. Their table is part of *Power grid and bumps*.
The top's run feeds the grid at 570 points of each net under the bumps and
counts each slice at the power of its own run. The slice's run is fed at the
top's landing points (see Power landing below). Most of the current is the
macros' power, which rests on their typical-only views, so the drops are
estimates.

.. list-table:: Power on the full-churn run (``+test=workload``, 15,033.5 ns, TT)
   :header-rows: 1

   * - Part
     - mW
   * - Eight slices at 56.95 mW each
     - 455.6
   * - Of one slice: SRAM macros, with the specification's 9.6 mW of access power
     - 43.4
   * - Of one slice: standard cells, of which 3.95 mW clock
     - 13.5
   * - Top's own cells, of which 5.28 mW clock
     - 22.8
   * - Die
     - 478.4

The activity comes from a simulation without cell delays, so glitch power is
left out, and the macros' share rests on their typical-only views.

Views and targets
~~~~~~~~~~~~~~~~~

Each target rebuilds what it needs first. The results lie in
``build/top_flow/results/``, apart from the bump file.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make route-top``
     - ``6_final.odb``, ``.def``, ``.v`` and ``.spef``
   * - ``make gds-top``
     - ``6_final.gds``, with the slice's GDS merged into each instance
   * - ``make scan-top``
     - ``scan_chains.txt``, the order of every chain
   * - ``make pdn-top``
     - ``slice_landing.toml``, the feed points of the slice's IR run
   * - ``make bumps``
     - ``flow/top/bumps.toml`` and ``flow/top/bumps.csv``
   * - ``make signoff-top``
     - the whole sign-off run, into ``build/signoff/fsr_top_full/``

The set handed to chip integration is listed under Hand-off views.

Limits of the figures
~~~~~~~~~~~~~~~~~~~~~

- The SRAM macros have only a typical view and no layout of their own. Their
  arcs are derated by 10%, and every slack, clock figure and power figure
  through them is an estimate.
- Sign-off's DRC deck checks a fifth of the die's 10 um windows: 589 of
  2,945 on the top and 66 of 330 on the slice. A second draw of windows
  passed at both levels (``runs/top_signoff_3.rst``,
  ``runs/top_signoff_4.rst``). The draws may share windows, so some of the
  die was never checked. Markers of the 16 rules that stock blocks also
  break (958,545 on the top) are not judged.
- ASAP7 has no antenna rules, so no antenna check was made.
- ASAP7 has no LVS deck. The metal of the GDS was traced to the cells' pins,
  no device was extracted, and the top traced the slices to their pins only.
- The top's sign-off times each slice through its Liberty view. Paths across
  the slice pins are timed by ``make flat-timing``, which passes in every
  mode and corner (+46.7 ps setup at SS, +5.8 ps hold at FF).
- The project's clock check measures the port skew as sign-off does, on an
  extraction with the kit's via resistance, and reads within 0.1 ps of it
  (``runs/port_skew_1.rst``).

Slice
-----

The slice ``fsr_slice`` is a hardened block placed eight times in the top.
This part gives what you need to place, power, clock and time it, with the
views that the slice flow hands over.

Views
~~~~~

The top's flow reads the slice's abstract and timing models from ``make
views-slice``, its GDS from ``make gds-slice`` and its final netlist and
parasitics from ``make route-slice``. The files handed over, how each is made
and their limits are listed once, under Hand-off views below.

Outline and pins
~~~~~~~~~~~~~~~~

The slice is 212.112 um wide and 144.224 um high (3:2). Every signal pin is on
M5 on the upper long edge, between x = 36.0 um and x = 183.2 um, which faces
the spine in the bottom row. The top row is placed mirrored about the x axis
(``MX``), so its pins face the spine too. Place each copy on the routing
grid: x on the M5 track pitch and y on a multiple of 0.064 um, so that the
slice's M6 tracks fall on the top's.

M6 and the reserved tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the slice every third M6 track is left free of slice metal, power
included: tracks with n mod 3 = 0, counting from y = 0.016 um. The abstract
leaves those tracks open, and the top may route over the slice on them and on
M7. The slice's M6 supply straps are single minimum-width wires on tracks
n mod 15 = 1 (VDD) and n mod 15 = 2 (VSS), a pitch of 0.96 um for each net.
Mirrored copies keep the same pattern.

Power landing
~~~~~~~~~~~~~

The slice's supply pins are its M6 straps. The top reaches them from its
M8/M9 mesh through pairs of M7 straps with via stacks that land on every
slice strap at a pitch of 4.8 um, at most 4.26 um from each end of the strap:
6,235 landings per net on the 145 straps of each net on each copy. The slice's own static IR run is fed at
exactly these points, so the drop along the thin M6 straps is counted once,
in the slice's share of 0.4%. The top's flow writes the pattern to
``build/top_flow/results/slice_landing.toml``.

Clocks, resets and ports
~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``wrck`` enter on the pin edge. The top balances its own clock
tree against the insertion delay that the slice's Liberty gives for each
corner. ``rst_n`` comes from a register of the top that clears as soon as the
top's reset pin falls, and is released on ``clk`` in the same cycle at all
eight slices. The slice registers it once more before its logic uses it.

Every functional port is registered inside the slice, and the top registers
it on its side too. Of the 1,000 ps period, the top keeps 600 ps and the
slice 400 ps, counted from the mean clock arrival at the port registers (see
``constraints.rst``). ``out_ready`` enters a flop in the slice, so the slice
sends a record in cycle t only if ``out_ready`` was high in cycle t-1.

The wrapper serial port is daisy-chained by the top: the TAP drives slice 7's
``wsi``, each ``wso`` drives the next lower slice's ``wsi``, and slice 0's
``wso`` returns to the TAP. ``wso`` is selected by ``selectwir`` without a
register, so the top keeps 40% of the ``wrck`` period outside on these pins.

Scan
~~~~

The slice has 16 scan chains, each ending in a lock-up latch before
``scan_out``. The top joins four slice chains into each of its 32 chains,
after its own flops. Test access above gives their lengths.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/views/fsr_slice/``
and ``build/views/fsr_top/`` and prints every file with its size. It builds
the final layouts first where they are missing or out of date. The Liberty
and SDC files are in ps and fF, the units of the ASAP7 libraries, and the
SPEF files state their own units (ns, pF and ohm) in their headers.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
     - Limits
   * - Slice abstract
     - ``fsr_slice.lef``
     - The slice flow's abstract (``make views-slice``)
     - M1 to M5 are closed but for a band of M5 along the pin edge, and M6
       is given by its wires, with every third track open.
   * - Slice layout
     - ``fsr_slice.gds``
     - The slice flow's GDS (``make gds-slice``)
     - The SRAM macros have no layout and stay empty cells.
   * - Slice netlist
     - ``fsr_slice.v``
     - The final netlist of the slice flow
     - Fill and tap cells are left out.
   * - Slice timing models
     - ``fsr_slice_{ss,tt,ff}.lib``
     - ``write_timing_model``, one session a corner, from the functional
       SDC without ``set_driving_cell``
     - The SRAMs have only a typical view, derated by 10%, so every arc
       through them is an estimate. Exceptions given with ``-to`` or
       ``-through`` are left out of the model, so the paths into
       ``scan_out`` are modelled tighter than they are timed.
   * - Slice parasitics
     - ``fsr_slice_{ss,tt,ff}.spef``
     - Extracted in each corner's session
     - ASAP7 has one set of extraction rules, so the three files hold the
       same extraction. No corner has its own RC.
   * - Slice constraints
     - ``fsr_slice_{func,shift,mbist}.sdc``
     - Written and read back as below
     - See below.
   * - Top layout
     - ``fsr_top.gds``
     - ``make gds-top``, with the slice's GDS merged into each of the eight
       copies
     - The SRAMs stay empty cells.
   * - Top abstract
     - ``fsr_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
     - Every layer that the top uses is closed over the whole die, around
       the signal pins at the edges and the M9 supply straps.
   * - Top netlist
     - ``fsr_top.v``
     - The final netlist of the top flow, with the slices as instances
     - Fill and tap cells are left out.
   * - Top timing models
     - ``fsr_top_{ss,tt,ff}.lib``
     - As for the slice, each with the slice's model of its corner
     - Paths inside a slice count only as its model gives them, so flat
       timing (``make flat-timing``) is still needed. The same limits as for
       the slice apply to the SRAMs and to the exceptions.
   * - Top parasitics
     - ``fsr_top_{ss,tt,ff}.spef``
     - Extracted in each corner's session, as in the top's finish stage
     - One set of rules, as for the slice. The slices' own wires are in the
       slice's files.
   * - Top constraints
     - ``fsr_top_{func,shift,mbist}.sdc``
     - Written and read back as below
     - See below.

The project's constraints take their port budgets from the sign-off helper
(see *Constraints*), which you do not have. Each hand-off SDC is
therefore the mode's constraints as the timer holds them on the final layout,
written by ``write_sdc``. The layout and its three SPEF files are loaded, the
mode SDC is read after the clock tree, and the clocks are propagated. Every
port delay then carries its ``-reference_pin``, so the file sources nothing.
It begins with its title and a ``set_units`` line.

Before ``make views`` accepts a file, a fresh session on the final layout
reads it alone. Any ``source`` in it fails, and so does any error or warning
from the timer, which is how a name that matches nothing or a unit that
differs shows. The worst setup and hold slack at each corner must then equal
those of the session that wrote the file, within 0.05 ps. ``make
check-views-sdc-cases`` shows this read-back refusing three broken SDCs from
``tests/cases/`` (one sources the helper, one names a reference pin that the
layout lacks, one lists a port that the slice does not have).

Note that a hand-off SDC has one reference pin for each clock, chosen with
all three corners loaded on the flow's own extraction. Sign-off chooses one
pin for each corner on its own extraction (see Port timing), so its budgets
can differ from those of the hand-off file by a few ps. On the current
layouts every reference pin of the hand-off files lies within 0.6 ps of the
mean arrival at every corner. Sign-off's SS pin for ``clk`` lies 5.3 ps
after that mean at the top and 1.6 ps before it at the slice.
