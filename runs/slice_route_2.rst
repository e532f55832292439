Slice with the SRAM clocks on register leaves
=============================================

The second routed slice, with each SRAM clock pin on the nearest leaf net of
the ungated register tree. The layout met its own reports and the sign-off
run got much further, failing on clock slew, static drop and the netlist
simulations.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at SS, FF
     - Other
   * - Clock tree and repair
     - +1.0 ps
     - +33.0 ps, +10.7 ps
     - 896 setup ends before repair, now with the macros timed
   * - Global route and repair
     - +11.8 ps
     - +29.7 ps, +12.0 ps
     - 99 tracks over the derated capacity, none over the real capacity
   * - Detailed route, extracted
     - +24.7 ps
     - +29.7 ps, +9.5 ps
     - 0 router violations, 58% utilization

Failures
--------

Sign-off gave SIGNOFF FAIL with 25 checks passed. Equivalence, the RTL
check, crossings, slack at all three corners, LVS, DRC and routing passed.
The failing lines were::

   FAIL  clocks       21 of 24 items passed
     fail slew/func/TT: 81.201 ps (at most 60), u_heap.stage_move[5][25]$_DFFE_PP_/CLK; 48 of 13249 pins over
   FAIL  ir           0 of 2 items passed
     fail drop/VDD: 2.1583 % (at most 0.4), 15.1 mV at u_heap.g_level6_bank[1].u_sram.u_macro (117.088, 65.904)
     fail drop/VSS: 2.1444 % (at most 0.4), 15 mV at u_heap.g_level6_bank[1].u_sram.u_macro (117.088, 65.904)
   FAIL  gatesim      0 of 18 items passed
     fail synth/test=workload: fails from seed2, seed3, ones: %Error: fsr_column.sv:109:
     Assertion failed in fsr_tb.dut.g_column[3].u_column
   ERROR record       0 of 1 items passed
     error run: runs/signoff.csv has no row for fsr_slice

Slack passed with 31.2 ps of setup and 2.1 ps of hold in hand, the hold at
TT, which the flow did not repair. Power was 56.8 mW.

Diagnosis
---------

All 48 slow clock pins lie on three leaves that also carried SRAM clock
pins: ``clknet_leaf_8_clk`` with two table banks, one of them 47.6 um away,
and ``clknet_leaf_97_clk`` and ``clknet_leaf_102_clk`` with both clock pins
of a level-7 register file. Each of those leaves already drove 24 registers.

The drop is worst at the heap banks: 15.1 mV at a level-6 bank, 14.5 and
10.0 mV at the level-7 banks, 5.9 and 4.6 mV at level 8, against 1.8 mV at
the far larger table banks. The standard cells reach 2.25 mV at the 99th
percentile and 8.3 mV in the rows beside the level-6 bank. By Liberty each
small bank draws 2.8 mW (5.5 mW for a register file) before the 0.4 mW that
sign-off adds, and each reaches the grid only where two or three M5 straps
cross its M4 supply stripes.

The gatesim failures come from assertions in the top's RTL and appear on the
synthesized netlist as well, so they do not come from the layout.

Fix
---

Each SRAM now gets a clock buffer of its own, a copy of the nearest register
leaf buffer fed from that leaf's input net, so the macro is clocked with the
registers beside it and no register leaf carries a macro. The tree's slew
aim went from 45 to 40 ps, and hold is repaired at TT as well as SS and FF.
The drop needs a stronger grid over the heap column, which is the floorplan's
part. The next run is ``slice_signoff_3.rst``.
