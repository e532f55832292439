Top functional ECO of release 1.2
=================================

Release 1.2 adds the revision field to the top's ID register and IDCODE.
The top is not laid out again: ``make eco-top`` patches the routed top of
release 1.1 (``6_final``) with the logic that the synthesis of the patched
copy gives for the eight registers that read the revision ties, adds the 16
spare groups, and routes the changed nets (``doc/floorplan_top.rst`` at commit ``ac237c7``,
Functional ECO). The run here is the first one on a release 1.1 top rebuilt
from the committed files at ``8505667``.

Base
----

The rebuilt top has 42,807 cells and 1,037,099 um of wire, and its flow
reads +41.1 ps of setup at SS and +10.4 ps of hold at FF, as the release
run's top did (``top_clock_3.rst``: 42,807 cells, 1,037,100 um). Its
register skew at SS, read by ``make check-clock-top-ss``, is 83.2 ps, the
release figure.

The first run used the release 1.1 slice views (``build/slice_flow/views``,
``fsr_slice.lef``), given by ``TOP_ECO_SLICE_VIEWS``, ``TOP_ECO_SLICE_LEF``,
``TOP_ECO_SLICE_GDS`` and, for the checks, ``TOP_ECO_SLICE_FINAL``. The
second used the slice's own ECO (``make eco-slice gds-slice-eco
views-slice-eco`` in the same build), which the defaults name. The slice's
change is metal-only, with the same pins and outline, and the two ECO runs
wrote the same DEF.

Cause and fix
-------------

An earlier ECO, on a top built before this rebuild, had read +2.6 ps of
hold at FF in its flow, against the +5 ps aim. Its paths were not kept, so
the cause could not be read again here. That stage had no repair of its own,
and the new logic read the input ports directly, beside their port buffers.
The stage now reads an input behind its port buffer, runs repair on the
patch's own nets with every start cell and net held, and gives a patch cell
that drives more than 40 um of net the next stronger size (one inverter,
``eco1_42421``, from ``INVx1`` to ``INVx2``). The repair added no cell. On
the rebuilt base the worst hold path at FF is a start path between two
``u_steer`` entries at +10.2 ps, as in the base (+10.4 ps). Timed alone on
the ECO's extraction, the eight patched registers have at least +357.5 ps of
setup at SS and +26.0 ps of hold at FF (``u_tap.idcode_shift[31]``).

The router also reroutes neighbouring nets where it needs room. Of the
base's nets 616 have new wires, 30 of them clock nets, and the clock cells
stay where they were. The register skew moved from 83.2 ps to 81.1 ps.

Results
-------

The timing and electrical figures come from ``signoff run --only
slack,electrical,routing`` on the release 1.2 configuration
(``signoff/fsr_top.limits.toml``, ``signoff/fsr_top_eco_common.toml`` and
``signoff/fsr_top_eco_slice.toml``), and the sign-off port skew from
``--only slack,electrical,clocks`` on the release 1.1 slice views, which gave
the same slacks. ``frozen`` and ``equiv`` ran alone. The clock figures come
from ``make ECO=1 check-clock``, the flat figures from ``make ECO=1
flat-timing flat-clock`` on the timing run and the slice ECO's ``6_final``
netlist and extraction. Both gave the same figures on the release 1.1 slice
views. The routing check, with the slice ECO's abstract, found no short, open
or rule violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuilt release 1.1 top
     - Release 1.2 ECO
   * - Cells of the top
     - 42,807
     - 43,089 (58 patch cells, 224 spares)
   * - Wire length
     - 1,037,099 um
     - 1,039,115 um
   * - Setup at SS, flow and sign-off (aim +40 ps)
     - +41.1 ps, +54.3 ps (release run)
     - +43.7 ps, +55.8 ps
   * - Hold at FF, flow and sign-off (aim +5 ps)
     - +10.4 ps, +9.2 ps (release run)
     - +10.2 ps, +9.7 ps
   * - Port skew at SS, TT and FF, sign-off (aim 40 ps)
     - 13.8, 23.6, 28.3 ps (release run)
     - 13.0, 24.1, 28.7 ps
   * - Register skew at SS, routed and flat (bound 100 ps)
     - 83.2 ps
     - 81.1 ps, 80.5 ps
   * - tck insertion and skew at SS (bounds 500 and 100 ps)
     - 446.9 ps, 62.4 ps
     - 446.9 ps, 62.5 ps (flat 34.2 ps)
   * - Slice pin offset, worst (bound 50 ps)
     - +15.9 ps
     - +15.9 ps (flat +33.8 ps)
   * - Flat timing, setup at SS and hold at FF
     - +52.5 ps, +8.5 ps (release run)
     - +46.7 ps, +9.6 ps
   * - IR sum at 1.25 times peak, worst instance rail (bar 2.389%)
     - 2.148% (release run)
     - 2.148% (``u_slice7`` VDD)
   * - Die power, and the top's standard cells
     - 418.2 mW, 19.7 mW (release run)
     - 418.2 mW, 19.7 mW
   * - Router violations
     - 0
     - 0

The worst flat setup path lies inside every slice (``u_heap`` level 4, from
``g_path[4].position[3]`` to ``g_flop_level[4].g_node[5].value[0]``). It
reads the flow's extraction of the slice, where the release run read the
slice's sign-off extraction.

Sign-off's ``frozen`` check (``keep`` placement, pins, pin order, outline,
ports and clock trees, with the layers V7 to M9) passed with these figures:

.. list-table::
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 266
     - 0
     - 0
     - 0
     - 688

The 16 free ``TIEHIx1`` of the spare groups connect to nothing, so the check
does not count them among the 282 new cells. ``equiv`` proved the ECO's
netlist equal to the patched copy's synthesis (6 of 6 items, 54 s).

``make ECO=1 test-netlist-final`` passed: all 32 top chains shift, with
11,996 top flops and the 128 slice chains on them, the 32 spare flops are
reported as unused spares with a tied clock, and one spare put on a clock
and left off the chains fails the trace (``scan-shift-top-spare``). The
reset X check of the top passed. ``make ECO=1 check-slvt`` (0% SLVT),
``clock-gating-routed`` (8,256 of 12,113 flops gated, the 32 spares not),
``classify-repairs``, ``check-top-floorplan`` and ``views`` passed.

The IR sum and the power come from ``signoff run --only power,ir`` on the
top with the slice ECO's views and 49.807 mW for each slice
(``power.macro_mw``), which the slice's own ``--only power,ir`` run gave on
its release 1.1 layout, and from ``make ECO=1 check-ir power-classes`` on
these two runs. The slice's change moves pins of 45 nets and adds no cell,
so its power and drop are taken as the release 1.1 slice's.

Not run
-------

No whole sign-off ran on the ECO, and the slice ECO's own sign-off run was
not there to read. The 30 rerouted clock nets were not held; a routing step
that keeps them would need the held nets made special in a session of their
own.
