Top on the dense slice grid, and its whole sign-off run
=======================================================

The top was rebuilt from synthesis on the frozen RTL (``3e675fd``) and the
slice of ``slice_signoff_4.rst``, with ``make route-top gds-top`` and the
fixes of ``top_route_1.rst``: M7 landing pairs every 4.8 um in an odd count,
an M8 mesh of 1.96 um every 6 um, 2.0 um M9 straps, hold repair allowed up to
60% more buffers, and the clock trees evened out on the global routes. It was
judged with ``make signoff-top``.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Top cells
   * - Clock tree
     - +44.5 ps
     - +12.0 ps
     - 47,011
   * - Global route, after repair
     - -403.4 ps (before the thread count was pinned: see below)
     - -212.8 ps
     - 55,469
   * - Routed and extracted
     - -334.3 ps
     - -170.3 ps
     - 55,469

The first build of this top ran its stages with six threads and reached
-283.2 ps and -83.2 ps; ``make`` then rebuilt it at its default of three
threads and got the figures above. Both are far from closure, so the thread
count was left at the default.

The picture ``doc/images/fsr_top_routed.png`` shows the cause. The top's
wires fill the 12 um spine and then spread over the slices for up to about
80 um on either side, on the free M6 tracks and M7. A net that leaves the
spine must climb to M7, run on a free M6 track and come back, so the global
routes are far longer than placement assumed: the setup slack fell from
+44.5 ps after the tree to -578 ps on the first global route. The clock nets
take the same detours, and the register arrivals that the tree stage put
within about 60 ps spread over about 270 ps once routed (the top's own
registers arrive between 656 and 923 ps at SS in the flat run). Hold repair
then added some 8,400 buffers, which crowded the spine further.

Sign-off lines
--------------

::

   ERROR rtl, equiv   [[inserted]] ports: u_slice*/scan_in* matches no port of the final netlist
   FAIL  electrical   slew/func/SS: 117 pins over; worst _43441_/A 0.4328 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.39753 ns, scan_top_lockup_20/Q to u_slice5/scan_in[0]; 512 of 26007 endpoints miss
                      hold/func/FF: -0.16404 ns, g_column[3].u_column.slice_lane0_data[78]$_DFF_P_/QN
                        to u_steer.g_entry[11].entry[164]$_DFF_P_/SI; 1489 of 26031 endpoints miss
                      output_setup/shift/SS: -0.12935 ns, u_slice4/scan_out[3] to scan_out[16]
   FAIL  ir           drop/VDD: 2.0903 % (at most 2), 14.6 mV at u_slice1 (359.64, 72.464)
   FAIL  clocks       port_skew/func/SS/clk: 0.062153 ns (at most 0.05); slew/func/TT: 94.221 ps (at most 60)
   FAIL  drc          rule/M4.S.2: 18 at (367.69, 7.21) in fsr_top
                      rule/M6.W.2: 2101 of 'Max. vertical width of M6 : 640nm' at (358.64, 147.43) in fsr_top
                      rule/V7.M7.EN.1: 277 at (594.89, 155.47) in fsr_top
   PASS  levels       1 of 1 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  structure    7 of 7 items passed

The reset change of ``3e675fd`` made the gate-level simulation pass from
every start state, the GDS merge fix made LVS pass, and the listed constant
outputs and crossings cleared those checks. The VSS drop passed; VDD missed
its 2.0% share by 0.09 points at ``u_slice1``, where sign-off puts the
slice's whole current on its M6 straps at the slice's centre.

``rtl`` and ``equiv`` stopped on the configuration: a slice pin is not a
port. The slices' ``scan_in`` pins are now held at their tied value instead
(``hold`` of ``[[inserted]]``), and ``signoff run ... --only equiv,rtl`` on
the same layout then passed both (6 of 6 items each).

The worst setup path of the functional mode runs from a lock-up latch to a
slice's ``scan_in``, which the slice does not select with ``scan_en`` at 0.
Its setup is now false in the functional and MBIST modes, with the
equivalence run as proof; this change has not been through a whole run.

The deck ran on 589 of the die's 2,945 windows, in 65 minutes. The M6.W.2
markers lie on the spine, where the grid's via stacks from the M5 straps to
the M8 straps leave M6 pads as tall as the 1.96 um M8 strap; the V7 markers
lie at the ends of the M7 landing pairs on the slices' edges; the M4 markers
over ``u_slice1`` are not yet traced. The grid needs via stacks whose
intermediate pads keep to M6's width limit, for example through M6 and M7
straps of their own in the spine.

The run ended ``SIGNOFF FAIL fsr_top (not signed off): 22 passed; failed:
equiv, rtl, ir, drc, slack, clocks, electrical, record``.

Project checks on this run
--------------------------

``make check-ir`` gives 3.081% at ``u_slice1`` VDD and 3.015% at
``u_slice7`` VDD at 1.25 times peak, the other 14 instance rails pass (worst
sum before: 4.74%). ``make flat-timing`` gives -405.1 ps setup at SS and
-164.0 ps hold at FF, with no failing endpoint inside a slice. 52 setup
endpoints cross the slice pins (lock-up latch to slice ``scan_in`` at worst)
and 471 are inside the top. ``make test-netlist-final`` passes: 32 top chains
of 3,595 or 3,596 flops and 16 slice chains of 804 or 805, with the broken
copy failing on exactly chains 6, 13 and 27.

Rebuild with the last constraint change
---------------------------------------

The constraint change of ``c080081`` (no setup from the lock-up latches into
the slices' ``scan_in`` outside the shift mode) also reaches the flow, whose
repair had spent buffers on those paths. ``make`` rebuilt the top from
placement on it (46,889 top cells against 55,469), and the flow's own check
gave -216.4 ps setup at SS and -79.5 ps and -62.6 ps hold at SS and FF. A run
of ``signoff run build/signoff/fsr_top_full.toml --only slack,electrical,clocks``
on that layout gave::

   OPEN  slack        fail setup/func/SS: -0.1289 ns, g_column[3].u_column.chain_valid_out$_DFF_P_/QN
                        to g_column[2].u_column.chain_data_out[11]$_DFF_P_/D; 36 of 25879 endpoints miss
                      fail hold/func/FF: -0.0612 ns, u_report.replies[0][61]$_DFFE_PP_/QN
                        to u_report.beat_low[56]$_DFF_P_/SI; 1382 of 26031 endpoints miss
   OPEN  electrical   fail slew/func/SS: 2 pins over; worst load_slew9647/A 0.396 ns (at most 0.32)

Its GDS, drop, DRC and the rest were not run again; the figures above under
"Sign-off lines" are those of the whole run on the earlier layout.
