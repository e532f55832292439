Release 1.1 make signoff
========================

``make signoff RELEASE=1 THREADS=8 TOP_FLOW_THREADS=8 SIGNOFF_THREADS=8`` on
a fresh clone at commit ``fecd4d6``, with ``build/`` a link to an empty
folder. It rebuilt both levels from the RTL to GDS, ran both whole sign-off
runs with ``--release`` and without ``--record``, and then every project
check and ``make views``. It took 2 h 17 min (04:16 to 06:33), of which the
slice's sign-off run took 55 min and the top's 65 min. From 04:19 to 04:31,
during the slice's run, the two flows of the top's register-skew attempts
(``runs/release_1_1_2.rst``) ran beside it at six threads, in a build
folder of their own. Its first line
was ``signoff: commit fecd4d6, threads 8/8/8; release run``.

Verdict::

   signoff: 28 steps: 26 passed, 2 listed in signoff/pending, 0 failed
   signoff: OPEN, every miss is listed in signoff/pending

Sign-off verdict lines::

   SIGNOFF PASS fsr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``report.json`` of both runs has ``"release": true``. Both ``record`` checks
passed, 23 of 23 figures within 2% of ``runs/signoff.csv``, and both
``lock`` checks passed (3 of 3). Every figure equals that of the build of
``0fdf700`` from which the top's figures were recorded
(``runs/release_1_1_2.rst``).

The two listed steps are ``check-clock`` and ``flat-clock``, both under the
pending row ``top_clock``: the skew among the top's own registers at SS::

   check_clock: FAIL register skew 113.3 ps, bound 100 ps, 12030 registers, 530.4 ps at u_steer.g_entry[14].entry[180]$_DFF_P_/CLK to 643.6 ps at u_report.g_buffer[6].entry[120]$_DFF_P_/CLK
   flat_clock: FAIL register skew 112.2 ps, bound 100 ps, 12030 registers, 530.4 ps at u_steer.g_entry[14].entry[180]$_DFF_P_/CLK to 642.6 ps at u_report.g_buffer[6].entry[120]$_DFF_P_/CLK

Every other bound of both clock checks passed, at TT and FF too.

Steps, as printed (seconds)::

   synth PASS 14            floorplan-top PASS 2          check-clock LISTED 98
   floorplan-slice PASS 5   pdn-top PASS 2                test-netlist-final PASS 61
   place-slice PASS 10      place-top PASS 17             check-slvt PASS 1
   cts-slice PASS 23        scan-top PASS 3               power-classes PASS 4
   route-slice PASS 62      cts-top PASS 27               clock-gating-routed PASS 3
   gds-slice PASS 11        route-top PASS 289            classify-repairs PASS 14
   views-slice PASS 42      gds-top PASS 27               check-slice-routed PASS 4
   signoff-slice PASS 3297  signoff-top PASS 3919         check-top-floorplan PASS 1
                            check-ir PASS 4               views PASS 104
                            flat-timing PASS 129
                            flat-clock LISTED 46

The project's checks, one line each::

   check_ir: worst sum 2.148% at u_slice7 VDD, limit 3.0% at 1.25 times peak
   flat-timing: PASS, 6 sessions (func at SS +43.6 ps setup, at FF +6.4 ps hold)
   check_clock: PASS, fsr_slice within 300.0 ps insertion and 100.0 ps skew
   check_clock: PASS, fsr_top at tt within its bounds
   check_clock: PASS, fsr_top at ff within its bounds
   scan_shift: PASS, 16 chains of fsr_slice; scan_shift_top: PASS, 32 chains of fsr_top
   XCHECK PASS: fsr_slice and fsr_top, 5 control outputs known for 656 cycles
   check_slvt: PASS, SLVT at most 25.0% of cells at every level
   check-slice-routed: PASS
   check-top-floorplan: PASS
   views: 24 files in build/views

``test-netlist-final`` also runs its broken-chain case, which fails as it
must (``scan_shift_top: FAIL, trace failed, simulation failed``).

Main figures of the two sign-off runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup, worst (SS)
     - +42.9 ps
     - +43.5 ps
   * - Hold, worst (FF)
     - +10.8 ps
     - +6.4 ps
   * - Port skew of ``clk``, worst (limit 50 ps)
     - 17.9 ps
     - 17.3 / 18.1 / 26.4 ps at SS / TT / FF
   * - Clock slew at the register pins, TT (limit 60 ps)
     - 31.5 ps
     - 34.9 ps
   * - Static drop at 1.0 times peak
     - 0.375% (limit 0.4%)
     - 1.367% (limit 2.0%)
   * - Power on the full-churn workload
     - 49.81 mW
     - 418.1 mW, 398.5 mW of it the slices' macros
   * - Synthesized cells, routed cells
     - 41,265, 48,556
     - 27,397, 43,037
   * - Utilization
     - 53.5%
     - 89.0% with the slices
   * - Signal wire
     - 435,307 um
     - 1,047,688 um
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
hold cells and 3,162 repair buffers, the top 4,956 hold cells and 5,359
repair buffers; the standard cells draw 6.40 mW in the slice and 19.68 mW
in the top (``make power-classes``).
