Release 1.3 make signoff
========================

``make signoff RELEASE=1 THREADS=8 TOP_FLOW_THREADS=8 SIGNOFF_THREADS=12`` on
a fresh clone at commit ``964579c``, with ``build/`` a link to an empty
folder. Its first line was ``signoff: commit 964579c, threads 8/8/12;
release run``. It laid out both levels from the tree, ran the whole sign-off
of each with ``--release``, and then every project check and ``make
views``. It ran from 14:02 to 15:38 (1 h 36 min), of which the slice's
sign-off run took 41 min and the top's 42 min. ``make ci`` ran beside it
on another clone at three threads.

Verdict::

   signoff: 28 steps: 28 passed, 0 listed in signoff/pending, 0 failed
   signoff: PASS, both levels signed off and every check passed

Sign-off verdict lines::

   SIGNOFF PASS fsr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``report.json`` of both runs has ``"release": true`` and an empty
``not_run``. Both ``record`` checks passed, 23 of 23 figures within 2% of
``runs/signoff.csv``, and both ``lock`` checks passed. ``frozen`` does not
apply, since nothing was carried over from release 1.2's layouts.

Steps, as printed (seconds)::

   synth PASS 12                 place-top PASS 17             test-netlist-final PASS 37
   floorplan-slice PASS 4        scan-top PASS 3               check-slvt PASS 1
   place-slice PASS 12           cts-top PASS 35               power-classes PASS 2
   cts-slice PASS 28             route-top PASS 181            clock-gating-routed PASS 2
   route-slice PASS 50           gds-top PASS 23               classify-repairs PASS 8
   gds-slice PASS 9              signoff-top PASS 2534         check-slice-routed PASS 3
   views-slice PASS 39           check-ir PASS 4               check-top-floorplan PASS 1
   signoff-slice PASS 2486       flat-timing PASS 111          views PASS 75
   floorplan-top PASS 2          flat-clock PASS 38
   pdn-top PASS 3                check-clock PASS 65

Earlier tries
-------------

Two earlier runs of the same command did not make the release:

- At ``ef4c716`` the slice's sign-off passed, and the top's run was stopped
  when ``make ci`` showed its ``bench`` check failing. The bench's new drain
  hold monitor kept its spans in an array of queues, which sign-off's
  simulator build got wrong: a span from cycle 0 covered every drain, so the
  ``ordering`` run failed although the same bench passed in the project's
  own build. Commit ``22b45b3`` keeps every span in one queue and samples
  the readies at the falling edge.
- At ``22b45b3`` all 28 steps passed, both sign-off runs with SIGNOFF PASS.
  The slice's design file did not list the ``ordering`` run, so the slice's
  own bench, mutants and coverage left out the case of its own fault.
  Commit ``0a8faf1`` adds it. Its figures equal those below, but for the
  slice's bench time.

The layouts of the runs at ``22b45b3`` and ``964579c`` are the same: the
final DEF and netlist of each level compared equal between them, and with
the flow build of the working tree from which the scan chain figures of
``doc/integration.rst`` come.

Before the release runs, the top's first layout from the tree failed
sign-off's ``slack`` with a parse error in the extraction's SPEF::

   [ERROR STA-1670] .../parasitics/SS.spef line 1163779, syntax error

The net there, ``_12088_``, joins ``u_slice0/scan_out[0]`` to
``u_slice0/scan_in[1]`` and nothing else, and the extraction wrote it with an
empty connection list (``ODB-0395 cannot order``). 96 nets were like it, the
links between the chains of each slice. The top's scan step now drives every
net that joins only slice pins from a buffer of the top (103 nets with the
wrapper ports between slices), and ``--only size,slack`` then gave +45.0 ps
of setup and +10.9 ps of hold (review row F5).

Figures
-------

Main figures of the two sign-off runs, with release 1.2's
(``runs/signoff_all_5.rst``) in brackets where they differ:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup, worst (SS)
     - +42.8 ps (+43.6 ps)
     - +45.0 ps (+55.8 ps)
   * - Hold, worst (FF)
     - +10.5 ps (+10.8 ps)
     - +10.9 ps (+9.7 ps)
   * - Port skew of ``clk``, worst (limit 50 ps)
     - 18.5 ps (17.9 ps)
     - 22.9 / 29.7 / 33.1 ps at SS / TT / FF (13.0 / 24.1 / 28.7 ps)
   * - Clock slew at the register pins, TT (limit 60 ps)
     - 28.9 ps (31.5 ps)
     - 33.7 ps (35.8 ps)
   * - Static drop at 1.0 times peak
     - 0.375% VDD, 0.349% VSS (limit 0.4%)
     - 1.371% VSS, 1.348% VDD (limit 2.0%)
   * - Power on the full-churn workload
     - 49.97 mW (49.81 mW)
     - 419.3 mW (418.2 mW)
   * - Synthesized cells, routed cells
     - 41,084 (41,457), 47,676 (48,556)
     - 27,460 (27,417), 41,823 (43,089)
   * - Signal wire
     - 430,533 um (435,598 um)
     - 1,029,401 um (1,039,116 um)
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100% (640 of 640), 99.3% (299 of 301)
     - 100% (1,206 of 1,206), 99.6% (562 of 564)

The surviving mutants are ``u_heap.u_level7_hold.hold_position[0]`` stuck
at 1 in the slice (all) and the MBIST table enable condition of
``u_slice5`` stuck at 0 in the top (control), as in release 1.2;
``runs/mutants_2.rst`` has the formal runs on both.

The clock checks of the top, one line each::

   check_clock: PASS port skew ss late 22.9 ps, bound 40 ps, 829 port registers against the mean 535.4 ps of 12068 clk sinks, at u_report.beat_low[152]$_DFF_P_/CLK 558.3 ps
   check_clock: PASS unshared path all 861.6 ps, bound 970 ps, at u_slice3 and g_column[3].u_column.slice_lane1_data[65]$_DFF_P_/CLK
   check_clock: PASS slice pin offset u_slice0 +9.5 ps, bound +-50 ps, mean of 348 top registers 582.3 ps, slice port registers 326.8 + 246 ps
   check_clock: PASS slice pin offset u_slice3 -17.0 ps, bound +-50 ps, mean of 348 top registers 562.0 ps, slice port registers 333.0 + 246 ps
   check_clock: PASS register skew 61.2 ps, bound 100 ps, 12036 registers, 539.2 ps at u_steer.head1[29]$_DFF_P_/CLK to 600.4 ps at u_ingress0.weights[13]$_DFF_P_/CLK
   check_clock: PASS tck insertion 449.7 ps, bound 500 ps, 51 registers, at u_tap.instruction[1]$_DFFE_NN0P_/CLK
   check_clock: PASS tck skew 36.5 ps, bound 100 ps, 446.1 ps at u_tap.ir_shift[0]$_DFFE_PN1P_/CLK to 482.6 ps at u_slice3/wrck + 154.8 ps
   check_clock: PASS port skew tt late 29.7 ps, bound 40 ps, 829 port registers against the mean 413.9 ps of 12068 clk sinks, at u_report.beat_low[139]$_DFF_P_/CLK 443.6 ps
   check_clock: PASS port skew ff late 33.0 ps, bound 40 ps, 829 port registers against the mean 344.5 ps of 12068 clk sinks, at u_report.beat_low[139]$_DFF_P_/CLK 377.5 ps
   flat_clock: whole tree skew 66.2 ps, no bound, 534.3 to 600.4 ps
   flat_clock: PASS unshared path all 834.6 ps, bound 970 ps, at u_slice3 and g_column[3].u_column.slice_lane1_data[65]$_DFF_P_/CLK
   flat_clock: PASS slice pin offset u_slice0 +13.7 ps, bound +-50 ps, mean of 348 top registers 580.3 ps, of 12170 slice registers 566.7 ps
   flat_clock: PASS slice pin offset u_slice3 -11.4 ps, bound +-50 ps, mean of 348 top registers 559.9 ps, of 12170 slice registers 571.4 ps
   flat_clock: PASS register skew 61.2 ps, bound 100 ps, 12036 registers, 539.2 ps at u_steer.head1[29]$_DFF_P_/CLK to 600.4 ps at u_ingress0.weights[13]$_DFF_P_/CLK

Flat timing, worst slack in ps (``make flat-timing``, the slice sign-off
run's netlist and extraction in each copy)::

   mode   corner  flat setup   flat hold   setup n    hold n  fsr_slice setup   fsr_slice hold    fsr_top setup     fsr_top hold
   func   ss            44.9        28.4         0         0             42.8             31.8             45.0             30.1
   func   ff           276.6        10.4         0         0            189.1             10.5            274.9             10.9
   shift  ss           133.0        28.4         0         0            781.0             31.8            198.9             30.1
   shift  ff           501.4        10.4         0         0            881.4             10.5            539.9             10.9
   mbist  ss            44.9        28.4         0         0             42.8             31.8             45.0             30.1
   mbist  ff           276.6        10.4         0         0            189.1             10.5            274.9             10.9

The other project checks::

   check_ir: worst sum 2.153% at u_slice7 VDD, limit 3.0% at 1.25 times peak
   check_clock: PASS, fsr_slice within 300.0 ps insertion and 100.0 ps skew
   scan_shift: PASS, 16 chains of fsr_slice in 4 s
   scan_shift_top: PASS, 32 chains of fsr_top in 12 s
   XCHECK PASS: fsr_slice, 5 control outputs known for 656 cycles
   XCHECK PASS: fsr_top, 5 control outputs known for 656 cycles
   check_slvt: PASS, SLVT at most 25.0% of cells at every level
   views: 24 files in build/views

``test-netlist-final`` also runs its bad case, a copy of the top with one
chain cut and two swapped, which fails as it must
(``scan-shift-top-broken: the check caught chains 6 13 27, as expected``).

From the steps after the sign-off runs: 87.7% of the slice's 12,526 flops
(10,991, 166 gates) and 68.3% of the top's 12,087 (8,256, 64 gates) sit
behind a clock gate; the slice has 1,593 hold cells and 3,096 repair
buffers, the top 4,157 and 7,601; the standard cells draw 6.56 mW in the
slice and 19.54 mW in the top (``make power-classes``).

After the run, ``make ir-maps`` drew the IR maps and the instance table of
``doc/`` from this build, and ``make ir-maps-negative``, ``make
check-clock-negative`` and ``make flat-timing-negative`` passed on it::

   check-clock-negative: PASS, every case failed its bounds
   flat-timing-negative: PASS, each bad input failed for its own reason
   ir-maps-negative: PASS, the cut and the missing map stopped both the map and the table

