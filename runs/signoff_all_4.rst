Release 1.1 make signoff, second run
====================================

``make signoff RELEASE=1 THREADS=8 TOP_FLOW_THREADS=8 SIGNOFF_THREADS=8`` on
a fresh clone at commit ``8505667``, with ``build/`` a link to an empty
folder. It rebuilt both levels from the RTL to GDS, ran both whole sign-off
runs with ``--release`` and without ``--record``, and then every project
check and ``make views``. It took 1 h 55 min (09:37 to 11:32), of which the
slice's sign-off run took 42 min and the top's 58 min. During the slice's
run, ``make ci`` on another clone (six threads) and two top flows of the
slice stores attempt (``runs/slice_flops_3.rst``, eight threads) ran beside
it in build folders of their own. Its first line was ``signoff: commit
8505667, threads 8/8/8; release run``.

The commit differs from that of the first run (``fecd4d6``,
``runs/signoff_all_3.rst``) in the top's tree stage only: every clock gate
moves to the middle of its registers before its tree is built
(``runs/top_clock_3.rst``). The slice's RTL and flow are those of the first
run, and its figures equal it.

Verdict::

   signoff: 28 steps: 28 passed, 0 listed in signoff/pending, 0 failed
   signoff: PASS, both levels signed off and every check passed

Sign-off verdict lines::

   SIGNOFF PASS fsr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``report.json`` of both runs has ``"release": true``. Both ``record`` checks
passed, 23 of 23 figures within 2% of ``runs/signoff.csv``, and both
``lock`` checks passed (3 of 3). The top's layout and sign-off figures equal
those of the build of commit ``ef48106`` in ``runs/top_clock_3.rst``.

Steps, as printed (seconds)::

   synth PASS 11            floorplan-top PASS 2          check-clock PASS 74
   floorplan-slice PASS 4   pdn-top PASS 3                test-netlist-final PASS 43
   place-slice PASS 12      place-top PASS 12             check-slvt PASS 2
   cts-slice PASS 32        scan-top PASS 2               power-classes PASS 2
   route-slice PASS 85      cts-top PASS 30               clock-gating-routed PASS 3
   gds-slice PASS 13        route-top PASS 250            classify-repairs PASS 8
   views-slice PASS 48      gds-top PASS 23               check-slice-routed PASS 3
   signoff-slice PASS 2516  signoff-top PASS 3490         check-top-floorplan PASS 1
                            check-ir PASS 4               views PASS 75
                            flat-timing PASS 127
                            flat-clock PASS 43

The clock checks of the top, one line each::

   check_clock: PASS register skew 83.2 ps, bound 100 ps, 12030 registers, 536.2 ps at u_steer.g_entry[15].class_bits[11]$_DFF_P_/CLK to 619.4 ps at u_steer.g_entry[14].entry[93]$_DFF_P_/CLK
   flat_clock: PASS register skew 83.2 ps, bound 100 ps, 12030 registers, 536.2 ps at u_steer.g_entry[15].class_bits[11]$_DFF_P_/CLK to 619.4 ps at u_steer.g_entry[14].entry[93]$_DFF_P_/CLK
   check_clock: PASS unshared path all 847.2 ps, bound 970 ps, at u_slice1 and g_column[1].u_column.chain_valid_out$_DFF_P_/CLK
   flat_clock: PASS slice pin offset u_slice0 +36.1 ps, bound +-50 ps, mean of 348 top registers 597.7 ps, of 12170 slice registers 561.6 ps
   flat_clock: whole tree skew 97.1 ps, no bound, 522.3 to 619.4 ps
   check_clock: PASS tck skew 62.4 ps, bound 100 ps, 441.0 ps at u_tap.tdo$_DFF_NN0_/CLK to 503.4 ps at u_slice6/wrck + 153.8 ps

The other project checks::

   check_ir: worst sum 2.148% at u_slice7 VDD, limit 3.0% at 1.25 times peak
   flat-timing: PASS, 6 sessions (func at SS +52.5 ps setup, at FF +8.5 ps hold)
   check_clock: PASS, fsr_slice within 300.0 ps insertion and 100.0 ps skew
   scan_shift: PASS, 16 chains of fsr_slice; scan_shift_top: PASS, 32 chains of fsr_top
   XCHECK PASS: fsr_slice and fsr_top, 5 control outputs known for 656 cycles
   check_slvt: PASS, SLVT at most 25.0% of cells at every level
   check-slice-routed: PASS
   check-top-floorplan: PASS
   views: 24 files in build/views

``test-netlist-final`` also runs its broken-chain case, which fails as it
must (``scan_shift_top: FAIL, trace failed, simulation failed``).

Main figures of the two sign-off runs, with those of the first run where
they differ:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup, worst (SS)
     - +42.9 ps
     - +54.3 ps (first run +43.5 ps)
   * - Hold, worst (FF)
     - +10.8 ps
     - +9.2 ps (+6.4 ps)
   * - Port skew of ``clk``, worst (limit 50 ps)
     - 17.9 ps
     - 13.8 / 23.6 / 28.3 ps at SS / TT / FF (17.3 / 18.1 / 26.4 ps)
   * - Clock slew at the register pins, TT (limit 60 ps)
     - 31.5 ps
     - 35.2 ps (34.9 ps)
   * - Static drop at 1.0 times peak
     - 0.375% (limit 0.4%)
     - 1.367% (limit 2.0%)
   * - Power on the full-churn workload
     - 49.81 mW
     - 418.2 mW (418.1 mW), 398.5 mW of it the slices' macros
   * - Synthesized cells, routed cells
     - 41,265, 48,556
     - 27,397, 42,807 (43,037)
   * - Signal wire
     - 435,307 um
     - 1,037,100 um (1,047,688 um)
   * - DRC
     - 0 on 66 of 330 windows
     - 0 on 589 of 2,945 windows
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 99.3%
     - 100%, 99.6%

From the steps after the sign-off runs: 87.7% of the slice's 12,526 flops
and 68.3% of the top's 12,081 sit behind a clock gate; the slice has 2,078
hold cells and 3,162 repair buffers, the top 4,714 hold cells (4,956) and
5,357 repair buffers (5,359); the standard cells draw 6.40 mW in the slice
and 19.73 mW in the top (``make power-classes``). Of the top's hold cells,
1,976 serve the data inputs and 823 the scan hops between leaves.
