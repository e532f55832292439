Slice floorplan
===============

The slice (``fsr_slice``) is a 212.112 um by 144.224 um block with every
signal pin on its top edge, which faces the spine of the top. The four flow
table banks stand on the bottom edge, one way pair at each end, and the six
heap banks form a column in the middle, with level 8 on the bottom edge and
level 6 nearest the flop levels. The cells fill the rest of the core. The top
places the slice eight times and mirrors the upper row about the x axis, so
the layout described here is what you see in ``u_slice0`` to ``u_slice3``.

The scripts are in ``flow/slice/`` and ``flow/common/``, and every number that
they use is in ``flow/slice/settings.tcl``. The figures in this document come
from the first synthesized netlist of the slice.

Outline and core
----------------

The core is sized from the synthesized netlist at 50% utilization, counting
standard cells and macros, with a 3:2 outline.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Standard cells
     - 7,713.5 um2
     - netlist, before the scan swap
   * - Macros
     - 6,944.6 um2
     - 4 x 16.72 x 84.0, 2 x 6.08 x 11.2, 2 x 8.36 x 28.0, 2 x 16.72 x 21.6
   * - Core at 50%
     - 29,316 um2
     - (7,713.5 + 6,944.6) / 0.50
   * - Core, 3:2
     - 209.7 x 139.8 um
     - sqrt(29,316 x 1.5), then / 1.5
   * - Core, snapped
     - 209.952 x 139.860 um
     - width to 0.432 um, height to 518 rows of 0.27 um
   * - Die
     - 212.112 x 144.224 um
     - margins of 1.296 um left and right, 2.16 um below, at least 2.16 um above

The core width is a multiple of 0.432 um, which is a whole number of sites
(0.054 um), M3 tracks (0.036 um) and M5 tracks (0.048 um). The bottom margin
is 2.16 um, a multiple of both the row height and the M4 pitch, so a macro on
the core edge has its M4 pins on M4 tracks.

The die height is rounded up to 0.032 + 0.192 k um. The M6 tracks lie at
y = 0.016 + 0.064 n, so this height puts a track 16 nm inside each long edge
and makes the number of M6 tracks (2,254) one more than a multiple of 3. The
reserved tracks below are then symmetric about the middle of the slice, and a
mirrored copy keeps them on the same tracks.

The plan estimated 194 um by 130 um. The netlist has about 13,200 flops where
the plan counted about 9,600, so the slice is 10% wider and 11% taller.

Macro placement
---------------

Every fakeram macro has its pins on its west edge in R0 orientation. The
script mirrors the left macro of each pair (MY), so that both macros of a pair
face the channel between them. Rotated orientations are never used, because
they would turn the M4 pins and supply stripes across the M4 direction.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Lower left (um)
   * - ``u_table.g_bank[0].u_bank.u_macro``
     - fakeram_256x128
     - MY
     - 1.296, 2.160
   * - ``u_table.g_bank[1].u_bank.u_macro``
     - fakeram_256x128
     - R0
     - 34.128, 2.160
   * - ``u_table.g_bank[2].u_bank.u_macro``
     - fakeram_256x128
     - MY
     - 161.136, 2.160
   * - ``u_table.g_bank[3].u_bank.u_macro``
     - fakeram_256x128
     - R0
     - 193.968, 2.160
   * - ``u_heap.g_level8_bank[0].u_sram.u_macro``
     - fakeram7_128x64
     - MY
     - 81.216, 2.160
   * - ``u_heap.g_level8_bank[1].u_sram.u_macro``
     - fakeram7_128x64
     - R0
     - 114.480, 2.160
   * - ``u_heap.g_level7_bank[0].u_sram.u_macro``
     - fakeregfile_64x64
     - MY
     - 89.424, 28.080
   * - ``u_heap.g_level7_bank[1].u_sram.u_macro``
     - fakeregfile_64x64
     - R0
     - 114.480, 28.080
   * - ``u_heap.g_level6_bank[0].u_sram.u_macro``
     - fakeram_32x46
     - MY
     - 91.584, 60.480
   * - ``u_heap.g_level6_bank[1].u_sram.u_macro``
     - fakeram_32x46
     - R0
     - 114.480, 60.480

The table banks are paired by way. Bank b holds way b / 2 and set[0] = b % 2,
and the table pipeline selects each way's word by set[0] before the tag
compare, so the two banks of one way meet in one multiplexer. Pairing them
halves the distance that this multiplexer spans, compared with pairing the
two ways of one set. It gave 25 ps more slack on the table read paths.

The heap column is centred on the core. Left and right child banks of a level
face each other, and the levels are stacked with 3.24 um between them, each
rounded up to the 2.16 um grid.

Both channels, between the banks of a table pair and between the left and
right heap banks, are 16.416 um wide. That is two halos of 1.08 um plus rows
of 14.26 um. The channel holds the hold buffers of the macro inputs and the
pin escapes. Rows of 14 um or more also keep the tap inserter working there.

Each macro has a keep-out of 1.08 um on every side. The rows are cut there,
and a placement blockage covers the macro and its halo.

Every macro origin is a multiple of 0.432 um in x and 2.16 um in y. Both are
multiples of the 1 nm manufacturing grid.

Pins
----

The 391 signal pins lie on the top edge, on M5, with at least 2 um to each
corner. The pins are placed again after the scan chains are stitched, so each
pin lands above the registers that it feeds. In the first placement they run
from x = 36.0 um to x = 183.2 um. The supply pins are the M6 straps of the
grid.

M6 reservation
--------------

The top routes its buses over the slices on M7 and on every third M6 track.
The M6 tracks with n mod 3 = 0 (752 of 2,254) are reserved. Each carries a
routing obstruction one wire wide (0.032 um), from the left edge of the die
to the right edge. The neighbouring tracks keep their full use. The power
straps lie on the other tracks only.

When you write the slice abstract, describe M6 by the shapes that the slice
uses (its straps, pins and routed wires), or by bands that leave the reserved
tracks out. A whole-layer M6 obstruction, which the abstract writer produces
with ``-bloat_occupied_layers``, would close the reserved tracks to the top.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
     - Connection
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54 per net
     - M1 to M2
   * - M5
     - vertical VDD and VSS straps, 0.12 um apart
     - 0.12
     - 0.96 per pair
     - M2 to M5 stacks, M4 to M5 on macros
   * - M6
     - horizontal VDD and VSS straps on adjacent free tracks
     - 0.032
     - 0.96 (15 tracks) per pair
     - two cuts of VIA56 at each M5 crossing

A VDD strap lies on a track with n mod 15 = 1 and its VSS strap on the next
track, so no strap touches a reserved track. The M6 straps are the supply
pins of the slice. The macros' M4 supply stripes are crossed by the M5 straps,
which run over every macro. No M4 to M5 via is kept within 0.15 um of a
macro's signal pins: the kit's SRAM views start their supply stripes 24 nm
from those pins, and a via there stood 37 nm from the end of the wire into
the next signal pin, under the 40 nm that M4 needs (``runs/slice_signoff_5.rst``).

The grid generator builds no M5 to M6 via on a minimum-width M6 strap, so
``pdn.tcl`` draws the M6 straps, their vias and the supply pins itself after
the generator has built the rails and the M5 straps.

A first static drop estimate was run on the placed slice at SS (0.63 V) with
an input activity of 0.2 and feed points every 10 um along each M6 strap. It
gives 88.6 mW, of which about 34 mW are macros by their Liberty views. The
average drop is 0.44 mV. The worst drop is 6.2 mV (1.0%), in the bottom rows
beside the level 8 banks. This figure is an estimate: the macros' views are typical
only, and the specification sets macro power at 9.6 mW a slice. The slice's own
IR run, fed at the top's landing points, is what you hold to the 0.4% budget.

Taps
----

Taps (``TAPCELL_ASAP7_75t_L``) are placed every 25 um in each row, and the
same cell is placed as an end cap at both ends of every row segment. Every
row beside a macro therefore has a tap at each end. ``taps.tcl`` adds a tap to
any row segment that still has none. On the placed slice, the farthest cell
is 24.9 um from a tap in its own row, against the 30 um that is allowed.

Scan
----

After the floorplan, every ``clk`` flop is rebuilt as the scan flop of the
same drive and threshold voltage (DFFHQNx1 to SDFHx1, and so on), with SE on
``scan_en``. The flops of the ``wrck`` domain and the flops with an
asynchronous reset stay as they are. On the first netlist, 12,866 flops are
swapped and 353 ``wrck`` flops and 13 asynchronous flops are left out.

After a first global placement, 16 chains are stitched by location.

- The slice is cut into 16 vertical strips of equal flop count, one chain a
  strip.
- A chain runs down the left half of its strip and up the right half, so that
  both of its ends lie near the pin edge.
- Falling-edge flops, if any, go first in their chain.
- The first stage of each synchronizer (``*stage1*``) is followed by its own
  second stage, so that no chain ends on it.
- The last flop of each chain drives a lock-up latch (DLLx1, transparent while
  the clock is low) on the clock of that flop, and the latch drives
  ``scan_out[i]``. The buffers that held ``scan_out[i]`` low in the netlist
  are removed.

The chains have 760 flops each in release 1.3 (``doc/integration.rst``,
Test access). The plan expected about 600, for 9,600 flops.

The clock tree stage stitches the chains again once the tree stands,
because neighbours by location mostly sit under different leaf buffers, and
each such hop drew hold cells at its SI pin (4,079 of the 5,254 hold cells
of release 1.0, ``runs/hold_cells_1.rst``). The flops are grouped by the
leaf net on their clock pin, and the leaves are cut from left to right into
16 chains of equal length. Each chain runs down through the leaves of its
left half and up through those of its right half, and within a leaf from
each flop to the nearest one left. The pins, the lock-up latches and the
rules above stay as they are, and about 880 of the 12,867 hops change leaf.
The placed layout therefore has other chains than the routed one.

``scan_en`` is buffered as a tree. Leaf buffers (BUFx4f) drive 40 loads each,
grouped by place, and trunk buffers (BUFx12f) drive 12 each. On the first
netlist this gives 325 leaves, 28 trunks and 3 trunks at the port.

Placement and timing
--------------------

Placement runs in this order:

1. Global placement without pins.
2. Scan stitch, then pin placement.
3. Timing-driven global placement at a target density of 0.62.
4. Repair of slew, capacitance and fanout, then legalization and mirroring.

The timing is read at SS with ``constraints/fsr_slice_func.sdc``, which sets
the 30 ps uncertainty and 5% derates (10% on the macros). Clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
   * - Utilization (cells, taps and macros over the core)
     - 54.7%
   * - WNS, TNS at SS
     - -0.01 ps, -0.01 ps (1 endpoint)
   * - Worst path
     - ``u_table.st1_set[1]`` to ``u_table.st2_base_word[67]``, 25 cells
   * - Table read paths (estimate)
     - +124.4 ps
   * - Heap read paths (estimate)
     - +97.6 ps
   * - Lane and record ports
     - +1.2 ps in, +165.4 ps out
   * - Trial global route
     - 14 gcell edges over capacity, 0.1% of the die above 100%

The worst path is the table's stage 1 select and forwarding logic, 25 cells
deep, and wire adds little to it. Paths from and to the macros rest on their
typical views and are estimates.

The placer puts the input queue below the pins on the left and the table,
heap and rank logic in the middle. The table channels stay almost empty after
placement. They are kept for the hold buffers and the escape of 267 pins a
bank.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result in ``build/slice_flow/``
   * - ``make floorplan-slice``
     - ``1_floorplan.odb`` and ``.def``
   * - ``make place-slice``
     - ``2_1_place_skip_io``, ``2_2_global_place`` and ``2_place`` (``.odb``
       and ``.def``), timing reports in ``reports/``
   * - ``make check-floorplan-slice``
     - the floorplan check on ``2_place.def``
   * - ``make route-trial-slice``
     - ``reports/route_trial_congestion.rpt``
   * - ``make image-slice``
     - ``fsr_slice_placed.png``

Each stage reads the database that the one before it saved, and reruns only
when the content of its scripts, settings or constraints changes, or when the
netlist is newer. The tools that run each step are listed in ``tools/``.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a placed DEF and
``flow/slice/settings.tcl`` and fails when any of these rules is broken:

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
   * - Utilization
     - 0.45 to 0.65
   * - Macros
     - inside the core, origin on the 0.432 by 2.16 um grid, orientation R0,
       MY, MX or R180
   * - Keep-out
     - no cell within 1.08 um of a macro
   * - Supplies
     - every supply pin on a net of its kind
   * - Signal pins
     - on the top edge and on M5
   * - Layers
     - no metal above M6, and the flow routes no higher
   * - M6 reservation
     - an obstruction on every third track, and no slice metal on it
   * - Scan
     - 16 chains from ``scan_in[i]`` to ``scan_out[i]`` through a lock-up
       latch, at most 850 flops, lengths within 1 of each other, every scan
       flop on a chain, none ending on a synchronizer's first stage

The chain trace follows the buffers and inverters that repair adds. To see
the check fail, run ``tests/cases/floorplan_moved_pin.tcl`` on the placed DEF.
It writes a copy with ``lane0_valid`` moved to the left edge, on which only the
pin rule fails.

Metal-only changes
------------------

The slice has no spare gates, so a metal-only change can use only what the
layout already holds: any input pin can move to another existing net of the
same polarity, and a pin taken off its net can go to one of the tie cells
that synthesis left. Decap and filler sites take no gate without a change of
the base layers. A change that needs a new gate or register is therefore a
new layout, which should place spare cells in the decap sites by a written
plan.

Release 1.2 changed the slice of release 1.1 on metal alone, moving 35 input
pins (``runs/slice_eco_1.rst``, with its scripts in ``eco/release_1_2/``).
Release 1.3 changes the BIST hand-over, which needs new gates, so the slice
is laid out again from the tree.
