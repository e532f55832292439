Top clock gates at the middle of their registers
================================================

On the release 1.1 layout the skew among the top's own registers at SS was
113.3 ps, against the 100 ps bound of ``doc/clock_top.rst``. The earliest
registers were those of the ``u_steer`` entries (530.4 ps) and the latest
those of the report unit's entries (643.6 ps). Each of these groups hangs
from one clock gate, and the placer had put every gate next to its enable
logic, at one end of its registers:

.. list-table::
   :header-rows: 1

   * - Gates
     - Gate at x
     - Registers at x
   * - ``u_steer.g_entry[*].u_entry_gate``, 16 gates of 196 registers
     - 467 to 470 um
     - 427 to 657 um
   * - ``u_report.g_buffer[*].u_entry_gate``, 8 gates of 163 registers
     - 150 to 152 um
     - 38 to 152 um
   * - ``u_report.g_reply[*].u_slot_gate``, 4 gates of 72 registers
     - 56 um
     - 33 to 99 um

The tree of such a gate runs from one end of its registers to the other, so
its registers arrived up to 35 ps apart, and once routed the report unit's
trees came 40 to 55 ps after the other branches. The trim on the routed
layout can only take pads away, and the report unit's branch
(``clock_branch_column0``) had none.

Change
------

The tree stage now moves every clock gate of ``clk`` to the middle of the
box of the registers that it clocks before the gated trees are built
(``flow/top/clock_gate_places.tcl``, 54 gates moved, the steer entry gates
by about 94 um). The gates keep their branch. Nothing else changed.

Results
-------

Both layouts were built at eight threads from the same netlist and slice
views (those of the release run at ``fecd4d6``), the new one from the tree
stage on. The register skew comes from ``make check-clock``, which reads the
routed top on its own extraction; the other figures from the whole top
sign-off run of each layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 layout
     - Gates moved
   * - Register skew at SS (bound 100 ps)
     - 113.3 ps
     - 83.2 ps
   * - Earliest and latest register
     - 530.4 ps, 643.6 ps
     - 536.2 ps, 619.4 ps
   * - ``clock_branch_column0``, mean arrival
     - 613.7 ps
     - 595.9 ps
   * - Port skew at SS, TT and FF (aim 40 ps)
     - 17.3, 18.1, 26.4 ps
     - 13.8, 23.6, 28.3 ps
   * - Setup at SS, flow and sign-off
     - +23.6 ps, +43.5 ps
     - +41.1 ps, +54.3 ps
   * - Hold at FF, flow and sign-off
     - +8.0 ps, +6.4 ps
     - +10.4 ps, +9.2 ps
   * - Routed cells of the top
     - 43,037
     - 42,807
   * - Wire length
     - 1,047,690 um
     - 1,037,100 um

Setup improved because the paths from the steer entries to the column
registers no longer start from the earliest leaves of the spine. The latest
group is now a steer entry (``u_steer.g_entry[14]``, 579.0 to 619.4 ps),
whose 196 registers still spread over 220 um. ``make check-clock-hold``
passed, with 6.42 ps of its 8 ps margin left on the top's register paths.

The sign-off run (``make signoff-top``) passed 28 checks. Its ``levels``
check failed and its power (19.73 mW) left the slices out, because the
slice's whole run in that build folder had been copied from the release
run's folder and so had not judged the slice GDS at its own path. The
release run of commit ``8505667`` (``runs/signoff_all_4.rst``) rebuilt the
same layout from a fresh clone, figure for figure, and passed every check at
both levels and every project check: ``levels`` passed, the die's power is
418.2 mW, and ``make flat-clock`` reads the same 83.2 ps of register skew.

Attempts
--------

This is the third attempt on the register skew. The first two, recorded in
``runs/release_1_1_2.rst``, changed the trees themselves: buffers at least
every 60 um in the gated trees (85.3 ps, but 45.2 ps of port skew at FF) and
a 40 ps reserve on every branch for the routed trim (115.8 ps).
