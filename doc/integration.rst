Slice integration notes
=======================

The slice ``fsr_slice`` is a hardened block placed eight times in the top.
These notes give what you need to place, power, clock and time it, with the
views that the slice flow hands over.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Use
   * - ``fsr_slice.lef``
     - ``make views-slice``
     - Abstract: outline, pins on M5, M6 supply straps and obstructions
   * - ``fsr_slice_{ss,tt,ff}.lib``
     - ``make views-slice``
     - Timing model for each corner, each written in a session of its own
       from an SDC without a driving cell on the clock
   * - ``fsr_slice.gds``
     - ``make gds-slice``
     - Layout, merged into the top's GDS
   * - ``fsr_slice.v``, ``fsr_slice_*.spef``
     - ``make route-slice``
     - Final netlist and parasitics for flat timing

Outline and pins
----------------

The slice is 212.112 um wide and 144.224 um high (3:2). Every signal pin is on
M5 on the upper long edge, between x = 36.0 um and x = 183.2 um, which faces
the spine in the bottom row. The top row is placed mirrored about the x axis
(``MX``), so its pins face the spine too. Place each copy on the routing
grid: x on the M5 track pitch and y on a multiple of 0.064 um, so that the
slice's M6 tracks fall on the top's.

M6 and the reserved tracks
--------------------------

Inside the slice every third M6 track is left free of slice metal, power
included: tracks with n mod 3 = 0, counting from y = 0.016 um. The abstract
leaves those tracks open, and the top may route over the slice on them and on
M7. The slice's M6 supply straps are single minimum-width wires on tracks
n mod 15 = 1 (VDD) and n mod 15 = 2 (VSS), a pitch of 0.96 um for each net.
Mirrored copies keep the same pattern.

Power landing
-------------

The slice's supply pins are its M6 straps. The top reaches them from its
M8/M9 mesh through pairs of M7 straps with via stacks that land on every
slice strap at a pitch of 4.8 um, at most 4.26 um from each end of the strap:
6,235 landings per net on the 145 straps of each net on each copy. The slice's own static IR run is fed at
exactly these points, so the drop along the thin M6 straps is counted once,
in the slice's share of 0.4%. The top's flow writes the pattern to
``build/top_flow/results/slice_landing.toml``.

Clocks, resets and ports
------------------------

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
----

The slice has 16 scan chains of 804 or 805 flops, each ending in a lock-up
latch before ``scan_out``. The top joins four slice chains into each of its 32
chains, after its own flops.
