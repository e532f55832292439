Clean make signoff, first run
=============================

``make signoff THREADS=8 TOP_FLOW_THREADS=8 SIGNOFF_THREADS=8`` on a fresh
clone at commit ``e66c2bd``, with ``build/`` a link to an empty folder. It
rebuilt both levels from the RTL to GDS, ran both whole sign-off runs without
``--record`` and then every project check and ``make views``. It took
1 h 43 min (11:47 to 13:31), of which the slice's sign-off run took 36 min
and the top's 53 min.

Verdict: ``signoff: 25 steps: 24 passed, 0 listed in signoff/pending,
1 failed: signoff-top`` and ``signoff: FAIL``. The top's run failed on the
``record`` check alone: its setup slack was 47.95 ps against the 23.11 ps
recorded for the layout before the clock trunk (a slack may move 2% of the
period, 20 ps). The trunk had gained 24.8 ps of setup and the figures had not
been recorded since.

Fix: ``signoff run build/signoff/fsr_top_full.toml --only
slack,placement,routing --record`` on the same build renewed the top's setup,
hold, cell area and wire length in ``runs/signoff.csv`` (commit ``8eb9cc9``);
every other figure of the top lay within 2% of its record. The next run
(``runs/signoff_all_2.rst``) starts from that commit.

Sign-off verdict lines::

   SIGNOFF PASS fsr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL fsr_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
           fail setup_slack_ns: 0.047953, recorded as 0.023112 (within 0.02)

Steps, as printed (seconds)::

   synth PASS 13            floorplan-top PASS 2          check-ir PASS 3
   floorplan-slice PASS 3   pdn-top PASS 1                flat-timing PASS 125
   place-slice PASS 11      place-top PASS 12             flat-clock PASS 44
   cts-slice PASS 24        scan-top PASS 1               check-clock PASS 12
   route-slice PASS 40      cts-top PASS 23               test-netlist-final PASS 43
   gds-slice PASS 11        route-top PASS 181            check-slvt PASS 1
   views-slice PASS 40      gds-top PASS 26               check-slice-routed PASS 3
   signoff-slice PASS 2159  signoff-top FAIL 3198         check-top-floorplan PASS 0
                                                          views PASS 88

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

The layouts are those of the scripts as committed: the slice has 57,735
cells (+48.2 ps setup at SS, +5.8 ps hold at FF by its sign-off) and the top
43,951 (+48.0 ps and +10.6 ps), the same as the scratch build of
``runs/top_signoff_5.rst`` after its fix.
