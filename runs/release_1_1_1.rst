Release 1.1 integration
=======================

Release 1.1 recovers cells and power at the outlines, pins, grid and bumps
of release 1.0. Three lines of work were joined here: the gated slice RTL
with the rank unit's pair line (``runs/slice_rtl_gating.rst``), the gated top
RTL with its shorter delay line (specification, Stores of the top), and the
scan chains stitched again by clock leaf with smaller repair margins
(``runs/hold_cells_1.rst``). Each was built and judged on its own first. The
joined design was rebuilt by make at eight threads, and its figures were
recorded with ``signoff run ... --only size,placement,routing,power,slack,
constrained,exceptions,clocks,electrical --record`` at each level. No whole
sign-off run was made before the release run.

Faults found on the joined layouts
----------------------------------

*Extraction without cut resistance.* The technology LEF gives the cuts no
resistance, so the flow's extraction read the top's port registers' clock
18 ps early and some hold paths between clock branches 21 ps optimistic
(``runs/port_skew_1.rst``). Both flows now give the cut layers the kit's via
resistance when they read the LEFs (``flow/common/cut_resistance.tcl``), and
their extraction equals sign-off's.

*SRAM clocks.* With 87.7% of the slice's flops behind clock gates, the leaf
buffers of the ungated registers are small, and the SRAMs, each hung on a
copy of the nearest such leaf, arrived at 180.7 to 333.7 ps against the
registers' 251.4 to 285.1 ps, which failed the slice's 300 ps insertion and
100 ps skew bounds. The tree stage now times the built tree, finds the
registers' mean arrival (269.4 ps on the first joined layout), and hangs each
SRAM through a BUFx8 of its own on the ungated tree net whose arrival plus
the buffer's delay comes nearest that mean, then moves it once more with the
buffer's delay as placed::

   cts: 12542 register clock pins, mean arrival 269.4 ps
   cts: u_table.g_bank\[3\].u_bank.u_macro/clk clock at 267.2 ps, register mean 269.4 ps
   cts: u_heap.g_level7_bank\[0\].u_sram.u_macro/wclk clock at 262.6 ps, register mean 269.4 ps

The slice's clock check then reads 226.5 to 268.8 ps over registers and
SRAMs together (42.3 ps of skew).

*Hold after routing.* Registers of two clock gates that copy each other with
no logic between them (the pair line, the divider's copies) lost up to 22 ps
of hold between the global-route estimate and the extracted routed layout,
and the first joined slice ended at -16.7 ps at FF. The slice now has a
repair stage on its extracted routed layout (``flow/slice/eco.tcl``): setup
to 45 ps, then hold to 6 ps beyond the constraints, with the changed nets
routed again. The extraction is written and read back there, because an
extraction in a session of three corners served the slow corner alone and
the first try read hold at FF 23 ps too well.

*Outline.* The slice's floorplan sized its core from the netlist at 50%, so
the smaller netlist gave a die of 208.6 um by 141.3 um, and the top's
floorplan no longer matched ``flow/top/bumps.toml``. The core is now the
frozen one (209.52 um by 139.86 um), and the die stays 212.112 um by
144.224 um.

*Top data inputs.* On the joined top, sign-off read hold at FF as -0.9 ps on
8 endpoints of ``desc0_data`` into ``u_ingress0.input_data``, with the flow's
own figure at +10.8 ps. The port budgets count from the clock pin nearest the
mean arrival, and ``u_ingress0``'s input registers arrive 46.6 ps after that
mean at FF. The data inputs' extra hold margin goes from 15 ps to 20 ps.

Results
-------

Slice figures are from the recorded run on the final slice layout, top
figures from the recorded run on the top before the data-input margin went
to 20 ps. The release run (``runs/signoff_all_3.rst``) gives the final
figures of both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Joined layouts
     - Aim
   * - Slice synthesized cells
     - 46,759
     - 41,265
     - at most 42,000
   * - Slice flops
     - 13,233
     - 12,526
     - at most 11,800
   * - Slice flops behind a clock gate
     - 7,308 (55.2%)
     - 10,991 (87.7%)
     -
   * - Slice cells routed
     - 57,735
     - 48,556
     - at most 50,000
   * - Slice hold cells
     - 5,254
     - 2,078
     - at most 2,600
   * - Slice standard-cell power (``make power-classes``)
     - 13.5 mW
     - 6.4 mW
     - at most 11.0 mW
   * - Slice power
     - 56.95 mW
     - 49.81 mW
     - at most 54.5 mW
   * - Slice setup (SS) and hold (FF) by sign-off
     - +48.2 ps, +5.8 ps
     - +42.9 ps, +10.8 ps
     - at least +40 ps, +5 ps
   * - Top synthesized cells
     - 28,130
     - 27,397
     -
   * - Top flops behind a clock gate
     - 8,223 of 12,199 (67.4%)
     - 8,256 of 12,081 (68.3%)
     -
   * - Top's own cells routed
     - 43,951
     - 42,044
     - at most 39,000
   * - Top hold cells
     - 5,952
     - 4,565
     - at most 3,000
   * - Top setup (SS) and hold (FF) by sign-off
     - +48.0 ps, +10.6 ps
     - +48.1 ps, -0.9 ps
     - at least +40 ps, +5 ps
   * - Top port skew at FF by sign-off
     - 33.1 ps
     - 46.6 ps
     - at most 40 ps (limit 50 ps)

Hold cells by class on the joined layouts (``make classify-repairs``)::

   fsr_slice  SRAM input                225     fsr_top  slice pin                 232
   fsr_slice  data input port           575     fsr_top  data input port          1970
   fsr_slice  scan input port            42     fsr_top  scan, other leaf          744
   fsr_slice  scan, other leaf          290     fsr_top  scan, gated and free      189
   fsr_slice  scan, gated and free       74     fsr_top  function, other leaf      583
   fsr_slice  function, other leaf      869     fsr_top  function, gated and free  837
   fsr_slice  function, gated and free    3     fsr_top  function, same leaf        10
   fsr_slice  hold total               2078     fsr_top  hold total               4565

Repair buffers: 3,162 in the slice (1,889 for fanout over 12 loads, 686 at
ports, 391 in logic) and 7,370 at the top (4,952 on wires longer than 60 um,
1,023 at slice pins, 972 for fanout).

What missed
-----------

Slice flops (12,526 against 11,800): three times the divisor stays in every
divider stage, because the step from the divisor register has only 47 ps of
slack, and the queue's depth follows from the top's credits; the attempts
are in ``runs/slice_rtl_gating.rst``. The top's own cells (42,044 against
39,000) and hold cells (4,565 against 3,000): 1,970 hold cells serve the data
inputs, whose minimum input delay of 0 at the mean clock arrival needs about
30 ps of delay on every bit, and 4,952 repair buffers drive the spine's long
wires; gating the columns and dropping the pair buffer's class bits missed
setup by 145 ps and 183 ps (specification, Stores of the top), and turning off
the placer's timing-driven repair left the buffers in place
(``runs/hold_cells_1.rst``). The top's port skew at FF (46.6 ps against the
40 ps aim, within the 50 ps limit) comes from ``u_ingress0``'s gated input
registers, whose branch is balanced at SS (26.0 ps there); it is listed in
``signoff/pending``. ``make check-clock-hold`` fails on the joined top: its five worst scan hops
keep 0.21 ps less than their 8 ps margin between the flow's reading and the
check's own extraction. Sign-off's hold passes on them.

Whole runs at commit 08af0d9
----------------------------

The first whole slice run of the joined RTL failed ``rtl``: the rank unit's
pair line was one register array written on nine gated clocks, which the
check's reader took for a memory it could not map (``$mem_v2
u_rank.line``); the top's valid pipes were written the same way. Commit
``08af0d9`` gives each stage its own registers, with the same cells and
flops. On the layouts rebuilt from it, at eight threads:

::

   SIGNOFF PASS fsr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice run passed ``record`` (23 of 23 figures) and ``goals`` (6 of 6),
with setup +42.9 ps, hold +10.8 ps, 49.81 mW, static drop 0.375%, port skew
17.9 ps, 0 DRC violations, mutants 29 of 30 and 19 of 20, coverage 100% of
lines and 99.3% of branches. The top's whole run was started beside it, so
its ``power`` and ``ir`` stopped on the missing slice report (``ERROR run:
macro.report: there is no file build/signoff/fsr_slice_full/report.json``);
of its other checks, lock, size, structure, placement, design, crossings,
equiv, grid, bench, macros, rtl, parasitics, electrical, corners, slack,
coverage, gatesim, lvs, exceptions, clocks, constrained, sdc, mutants and
routing passed, and DRC had not ended when this record was written. The
top's whole run beside a passing slice run, the renewal of the top's
recorded power, and the fresh-clone ``make signoff RELEASE=1`` are still to
be made.

The top's whole run and the renewal of its record are in
``runs/release_1_1_2.rst``, the fresh-clone release run in
``runs/signoff_all_3.rst``.
