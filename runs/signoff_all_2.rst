Release 1.0 make signoff
========================

``make signoff RELEASE=1 THREADS=8 TOP_FLOW_THREADS=8 SIGNOFF_THREADS=8`` on
a fresh clone at commit ``8eb9cc9``, with ``build/`` a link to an empty
folder. It rebuilt both levels from the RTL to GDS, ran both whole sign-off
runs with ``--release`` and without ``--record``, and then every project
check and ``make views``. It took 1 h 43 min (13:40 to 15:23), of which the
slice's sign-off run took 36 min and the top's 57 min. Its first line was
``signoff: commit 8eb9cc9, threads 8/8/8; release run``.

Verdict::

   signoff: 25 steps: 25 passed, 0 listed in signoff/pending, 0 failed
   signoff: PASS, both levels signed off and every check passed

Sign-off verdict lines::

   SIGNOFF PASS fsr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``report.json`` of both runs has ``"release": true``. Both ``record`` checks
passed, 23 of 23 figures within 2% of ``runs/signoff.csv``. Every figure
that the two runs and the project's checks print equals that of the first
clean run (``runs/signoff_all_1.rst``), which was built from the same
scripts; only the top's ``record`` check differs, since ``8eb9cc9`` renewed
the top's recorded setup.

Steps, as printed (seconds)::

   synth PASS 11            floorplan-top PASS 2          check-ir PASS 3
   floorplan-slice PASS 3   pdn-top PASS 1                flat-timing PASS 131
   place-slice PASS 10      place-top PASS 11             flat-clock PASS 43
   cts-slice PASS 23        scan-top PASS 2               check-clock PASS 12
   route-slice PASS 37      cts-top PASS 21               test-netlist-final PASS 46
   gds-slice PASS 10        route-top PASS 151            check-slvt PASS 1
   views-slice PASS 36      gds-top PASS 21               check-slice-routed PASS 4
   signoff-slice PASS 2143  signoff-top PASS 3420         check-top-floorplan PASS 1
                                                          views PASS 97

The project's checks, one line each::

   check_ir: worst sum 2.389% at u_slice7 VDD, limit 3.0% at 1.25 times peak
   flat-timing: PASS, 6 sessions (func at SS +46.7 ps setup, at FF +5.8 ps hold)
   flat_clock: PASS, the top's tree and the whole tree within their bounds
   check_clock: PASS, fsr_slice within 300.0 ps insertion and 100.0 ps skew
   check_clock: PASS, fsr_top at ss within its bounds
   check_clock: PASS, fsr_top at ff within its bounds
   scan_shift: PASS, 16 chains of fsr_slice; scan_shift_top: PASS, 32 chains of fsr_top
   XCHECK PASS: fsr_slice and fsr_top, 5 control outputs known for 656 cycles
   check_slvt: PASS, SLVT at most 25.0% of cells at every level
   check-slice-routed: PASS
   check-top-floorplan: PASS
   views: 24 files in build/views

Main figures of the two sign-off runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup, worst (SS)
     - +48.2 ps
     - +48.0 ps (``rpt_tready`` to ``u_report.reply_count[2]``)
   * - Hold, worst (FF)
     - +5.8 ps
     - +10.6 ps
   * - Port skew of ``clk``, SS / TT / FF (limit 50 ps)
     - 23.1 / 14.6 / 11.3 ps
     - 25.8 / 32.1 / 33.1 ps
   * - Clock slew at the register pins, TT (limit 60 ps)
     - 31.7 ps
     - 35.1 ps
   * - Static drop at 1.0 times peak
     - 0.375% (limit 0.4%)
     - 1.558% (limit 2.0%)
   * - Power on the full-churn workload
     - 56.95 mW
     - 478.4 mW, 455.6 mW of it the slices'
   * - Cells placed, utilization
     - 57,735, 57.2%
     - 43,951, 89.0% with the slices
   * - Signal wire
     - 466,603 um
     - 1,042,596 um
   * - DRC
     - 0 on 66 of 330 windows
     - 0 on 589 of 2,945 windows
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.7%

The IR maps and the instance table in ``doc/`` were drawn from this run's
sign-off outputs with ``make ir-maps IR_TOP_RUN=signoff_all_2
IR_SLICE_RUN=signoff_all_2``.
