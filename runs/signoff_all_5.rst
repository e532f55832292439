Release 1.2 make signoff
========================

``make signoff RELEASE=1 THREADS=8 TOP_FLOW_THREADS=8 SIGNOFF_THREADS=8`` on
a fresh clone at commit ``0fcb310``, with ``build/`` a link to an empty
folder. Its first line was ``signoff: commit 0fcb310, threads 8/8/8;
release run``. It rebuilt release 1.1 at both levels from the tree, held
its sign-off figures to those of ``runs/signoff_all_4.rst``
(``check-base``), built the patched copy of the tree, carried the release
1.2 change on both routed layouts as ECOs, ran the whole sign-off of each
ECO with ``--release``, and then every project check on release 1.2 and
``make views``. It ran from 21:32 to 02:26 (4 h 54 min), of which the slice ECO's sign-off
run took 1 h 45 min and the top ECO's 1 h 57 min, most of the top's in
``drc``. During its first
40 minutes ``make ci`` ran beside it on another clone at six threads.

An earlier release run at commit ``fd4a254``, which differs from
``0fcb310`` in the pending keys of the two ECO sign-off steps and in the
layout picture's target only, was cut off by the machine's shutdown during
the top's sign-off run. Its steps up to then had passed, its slice sign-off
among them, with the same figures as below; its build and logs went with
the machine, and it is not counted as a release run.

Verdict::

   signoff: 34 steps: 34 passed, 0 listed in signoff/pending, 0 failed
   signoff: PASS, both levels signed off and every check passed

Sign-off verdict lines::

   SIGNOFF PASS fsr_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fsr_top: 31 passed; not applicable: antenna, rebuilt, faults

``report.json`` of both runs has ``"release": true`` and an empty
``not_run``. The slice's ``record`` check passed, 23 of 23 figures within 2%
of ``runs/signoff.csv``, and so did the top's, 23 of 23.
Both ``lock`` checks passed.

Steps, as printed (seconds)::

   synth PASS 27             floorplan-top PASS 4      signoff-top-eco PASS 7010
   floorplan-slice PASS 10   pdn-top PASS 4            check-ir PASS 8
   place-slice PASS 29       place-top PASS 30         flat-timing PASS 249
   cts-slice PASS 62         scan-top PASS 5           flat-clock PASS 78
   route-slice PASS 152      cts-top PASS 63           check-clock PASS 147
   gds-slice PASS 28         route-top PASS 614        test-netlist-final PASS 111
   views-slice PASS 75       gds-top PASS 38           check-slvt PASS 3
   check-base PASS 1669      eco-top PASS 259          power-classes PASS 5
   eco-synth PASS 38                                   clock-gating-routed PASS 6
   eco-slice PASS 51                                   classify-repairs PASS 22
   gds-slice-eco PASS 29                               check-slice-routed PASS 9
   views-slice-eco PASS 92                             check-top-floorplan PASS 3
   signoff-slice-eco PASS 6288                         views PASS 224

Base
----

``check-base`` ran sign-off's ``size``, ``placement``, ``routing`` and
``slack`` checks on the rebuilt release 1.1 slice and top, two runs side by
side, and compared the printed figures with ``runs/release_1_1_figures.csv``
(the figures of ``runs/signoff_all_4.rst``)::

   check_base: ok   fsr_slice synth_cells: recorded 41265, measured 41265 (41265)
   check_base: ok   fsr_slice placed_cells: recorded 48556, measured 48556 (48556)
   check_base: ok   fsr_slice wire_length_um: recorded 435307, measured 435307 (435306.765)
   check_base: ok   fsr_slice setup_slack_ns: recorded 42.9, measured 42.9 (0.042912)
   check_base: ok   fsr_slice hold_slack_ns: recorded 10.8, measured 10.8 (0.010841)
   check_base: ok   fsr_top synth_cells: recorded 27397, measured 27397 (27397)
   check_base: ok   fsr_top placed_cells: recorded 42807, measured 42807 (42807)
   check_base: ok   fsr_top wire_length_um: recorded 1037100, measured 1.0371e+06 (1037099.265)
   check_base: ok   fsr_top setup_slack_ns: recorded 54.3, measured 54.3 (0.05431)
   check_base: ok   fsr_top hold_slack_ns: recorded 9.2, measured 9.2 (0.009153)
   check_base: PASS 10 of 10 figures equal the record

ECOs
----

``eco-slice`` moved 35 pins and touched 45 nets (``eco: 35 pins moved, 45
nets touched``), as in ``runs/slice_eco_1.rst``. ``eco-top`` upsized one
patch cell and added 224 spare cells in 16 groups, as in
``runs/top_eco_1.rst``. The ``frozen`` figures of the two sign-off runs:

.. list-table::
   :header-rows: 1

   * - Level
     - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - Slice
     - 0
     - 0
     - 0
     - 0
     - 48
   * - Top
     - 266
     - 0
     - 0
     - 0
     - 688

Figures
-------

Main figures of the two sign-off runs, with release 1.1's
(``runs/signoff_all_4.rst``) in brackets where they differ:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup, worst (SS)
     - +43.6 ps (+42.9 ps)
     - +55.8 ps (+54.3 ps)
   * - Hold, worst (FF)
     - +10.8 ps
     - +9.7 ps (+9.2 ps)
   * - Port skew of ``clk``, worst (limit 50 ps)
     - 17.9 ps
     - 13.0 / 24.1 / 28.7 ps at SS / TT / FF (13.8 / 23.6 / 28.3 ps)
   * - Clock slew at the register pins, TT (limit 60 ps)
     - 31.5 ps
     - 35.8 ps (35.2 ps)
   * - Static drop at 1.0 times peak
     - 0.375% (limit 0.4%)
     - 1.367% (limit 2.0%)
   * - Power on the full-churn workload
     - 49.81 mW
     - 418.2 mW
   * - Synthesized cells, routed cells
     - 41,457 (41,265), 48,556
     - 27,417 (27,397), 43,089 (42,807)
   * - Signal wire
     - 435,598 um (435,307 um)
     - 1,039,116 um (1,037,100 um)
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - ``equiv``
     - 165 outputs and 12,526 registers proved equal to the patched synthesis
     - 261 outputs and 12,081 registers proved equal to the patched synthesis
   * - Mutants, all and control
     - 29 of 30, 20 of 20 (19 of 20)
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100% (639 of 639), 99.3%
     - 100% (1,198 of 1,198), 99.6%

The surviving mutants are ``u_heap.u_level7_hold.hold_position[0]`` stuck
at 1 in the slice (all) and the MBIST table enable condition of
``u_slice5`` stuck at 0 in the top (control); ``runs/mutants_2.rst`` has the
formal runs on both.

The clock checks of the top, one line each::

   check_clock: PASS register skew 81.1 ps, bound 100 ps, 12030 registers, 535.9 ps at u_steer.g_entry[15].class_bits[11]$_DFF_P_/CLK to 617.0 ps at g_column[0].u_column.chain_data_out[25]$_DFF_P_/CLK
   flat_clock: PASS register skew 80.5 ps, bound 100 ps, 12030 registers, 535.9 ps at u_steer.g_entry[15].class_bits[11]$_DFF_P_/CLK to 616.4 ps at g_column[0].u_column.chain_data_out[25]$_DFF_P_/CLK
   check_clock: PASS unshared path all 847.2 ps, bound 970 ps, at u_slice1 and g_column[1].u_column.chain_valid_out$_DFF_P_/CLK
   check_clock: PASS port skew ss late 12.9 ps, bound 40 ps, 829 port registers against the mean 538.4 ps of 12062 clk sinks, at u_ingress1.input_valid$_DFF_P_/CLK 551.3 ps
   check_clock: PASS slice pin offset u_slice0 +15.9 ps, bound +-50 ps, mean of 348 top registers 599.8 ps, slice port registers 337.9 + 246 ps
   flat_clock: PASS slice pin offset u_slice0 +33.8 ps, bound +-50 ps, mean of 348 top registers 599.1 ps, of 12170 slice registers 565.3 ps
   flat_clock: whole tree skew 90.9 ps, no bound, 525.4 to 616.4 ps
   check_clock: PASS tck insertion 446.9 ps, bound 500 ps, 51 registers, at u_tap.ir_shift[3]$_DFFE_PN0P_/CLK
   check_clock: PASS tck skew 62.5 ps, bound 100 ps, 441.0 ps at u_tap.tdo$_DFF_NN0_/CLK to 503.5 ps at u_slice6/wrck + 153.8 ps

Flat timing, worst slack in ps (``make flat-timing``, the slice ECO's
``6_final`` netlist and extraction in each copy)::

   mode   corner  flat setup   flat hold   setup n    hold n  fsr_slice setup   fsr_slice hold    fsr_top setup     fsr_top hold
   func   ss            46.7        21.2         0         0             43.6             33.7             55.8             21.4
   func   ff           292.1         9.6         0         0            194.0             10.8            292.1              9.7
   shift  ss           189.1        21.2         0         0            794.3             33.7            249.2             21.4
   shift  ff           472.1         9.6         0         0            887.8             10.8            513.1              9.7
   mbist  ss            46.7        21.2         0         0             43.6             33.7             55.8             21.4
   mbist  ff           292.1         9.6         0         0            194.0             10.8            292.1              9.7

The other project checks::

   check_ir: worst sum 2.148% at u_slice7 VDD, limit 3.0% at 1.25 times peak
   check_clock: PASS, fsr_slice within 300.0 ps insertion and 100.0 ps skew
   scan_shift: PASS, 16 chains of fsr_slice in 14 s
   scan_shift_top: PASS, 32 chains of fsr_top in 30 s
   XCHECK PASS: fsr_slice, 5 control outputs known for 656 cycles
   XCHECK PASS: fsr_top, 5 control outputs known for 656 cycles
   check_slvt: PASS, SLVT at most 25.0% of cells at every level
   views: 24 files in build/views_eco

``test-netlist-final`` also runs its two bad cases, which fail as they must:
a broken chain (``scan_shift_top: FAIL, trace failed, simulation failed``)
and a spare flop put on a clock and left off the chains (``trace: FAIL 1 top
scan flops on no chain, for example eco1_spare0_SDFHx1_0``).

From the steps after the sign-off runs: 87.7% of the slice's 12,526 flops
(10,991, 166 gates) and 68.2% of the top's 12,113 (8,256, 64 gates; the 32
spare flops are not gated) sit behind a clock gate; the top has 4,714 hold
cells and 5,357 repair buffers, as in release 1.1; the standard cells draw
6.40 mW in the slice and 19.73 mW in the top (``make power-classes``).

The routed top's picture (``doc/images/fsr_top_routed.png``), drawn again from
this run's ``7_final.def``, came out byte for byte the same as the one drawn
from the cut-off run at ``fd4a254``.

After the run, ``make ECO=1 flat-timing-negative`` (7 min 40 s) and ``make
ECO=1 ir-maps-negative`` ran on this build and passed: every bad input
failed for its own reason (a missing sign-off report, a missing slice
netlist, slice parasitics cut in half, clk tightened by 570 ps, the clk
source delayed by 400 ps, one slice's clk pin 200 ps late; the top's VDD map
cut mid-line, at a line end, and missing)::

   flat-timing-negative: PASS, each bad input failed for its own reason
   ir-maps-negative: PASS, the cut and the missing map stopped both the map and the table

Flat timing reads the slice ECO's flow extraction (``6_final.spef``) with
``ECO=1``, where release 1.1 read the slice sign-off run's. Run again on this
build with the sign-off run's extraction, ``make ECO=1
FLAT_DIR=build/flat_timing_eco_signoff_spef
FLAT_SLICE_SPEF='build/signoff/fsr_slice_eco/parasitics/{CORNER}.spef'
FLAT_JOBS=6 flat-timing`` (1 min 32 s) passed with release 1.1's setup::

   func   ss            52.5        21.2         0         0             43.6             33.7             55.8             21.4
   func   ff           292.1         9.6         0         0            194.0             10.8            292.1              9.7

Not run here: ``make check-clock-negative``, whose prerequisites would have
rebuilt the ECO stages in this build; it was last run on release 1.0's
build.
