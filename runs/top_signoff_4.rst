Top whole sign-off run on the evened clock tree: SIGNOFF PASS
=============================================================

The top of trial 4 in ``top_clock_1.rst``, built by ``make`` at commit
``2a71e79`` from the scan database of ``top_route_3.rst`` (build 7) and with
the slice of ``slice_signoff_5.rst``, was judged with
``make signoff-top SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8``. The run took
57 minutes, most of it the deck on 589 of the die's 2,945 windows.

Sign-off lines
--------------

::

   PASS  equiv        6 of 6 items passed
   PASS  bench        13 of 13 items passed
   PASS  slack        72 of 72 items passed
   PASS  coverage     5 of 5 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 589 of the die's 2945 windows; --seed draws others
   SIGNOFF PASS fsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures against the run before
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_3.rst`` (``8cf5e06``)
     - This run (``2a71e79``)
   * - Setup slack, worst (functional, SS)
     - +40.5 ps
     - +23.1 ps
   * - Hold slack, worst (FF)
     - +4.6 ps
     - +10.7 ps
   * - Port skew of ``clk`` (at most 50 ps)
     - 31.7 ps SS, 33.3 ps FF
     - 46.7 ps SS, 28.5 ps FF
   * - Clock slew at the register pins (at most 60 ps)
     - 41.7 ps
     - 42.8 ps
   * - Clock latency, mean at SS
     - 699.8 ps
     - 616.8 ps
   * - Clock power
     - not recorded
     - 4.35 mW
   * - Static drop at 1.0 times peak (at most 2.0%)
     - 1.558%
     - 1.558%
   * - Power on the full-churn workload
     - 477.6 mW
     - 477.4 mW
   * - Top cells placed
     - 45,044
     - 44,178
   * - Utilization with the slices
     - 89.0%
     - 89.0%
   * - Signal wire
     - 1,083,267 um
     - 1,046,830 um

Setup lost 17 ps and hold gained 6 ps. Port skew at SS rose to 46.7 ps,
within 3.3 ps of its limit: the earliest port register is
``u_ingress0.input_data[210]`` at 570 ps against a mean of 616.8 ps. The
ingress registers at the left end are clocked earlier than those of the
centre, where the gated branches of ``u_steer`` still come late (see
``top_clock_1.rst``).

Project checks on this run
--------------------------

``make flat-timing`` passes in every mode and corner, with the port delays
and reference pins of this run:

::

   mode   corner  flat setup   flat hold   setup n    hold n  fsr_slice setup   fsr_slice hold    fsr_top setup     fsr_top hold
   func   ss            23.2        27.9         0         0             48.2             31.5             23.1             27.9
   func   ff           228.6         5.8         0         0            190.0              5.8            228.6             10.7
   shift  ss           198.3        27.9         0         0            825.0             31.5            270.2             27.9
   shift  ff           535.4         5.8         0         0            895.7              5.8            576.5             10.7
   mbist  ss            23.2        27.9         0         0             48.2             31.5             23.1             27.9
   mbist  ff           228.6         5.8         0         0            190.0              5.8            228.6             10.7
   flat-timing: PASS, 6 sessions

The worst flat hold, +5.8 ps at FF, lies inside a slice and equals the
slice's own sign-off figure. The flat sessions no longer fail on the clock
bounds, which ``make flat-clock`` judges alone (commit ``6d58572``):

::

   flat_clock: owner       pins    pin ps    min ps    max ps   skew ps
   flat_clock: fsr_top    12148         -     603.9     728.7     124.7
   flat_clock: u_slice0   12889     369.8     516.6     626.6     109.9
   flat_clock: u_slice6   12889     392.5     541.6     651.5     109.9
   flat_clock: u_slice7   12889     359.8     512.8     622.7     109.9
   flat_clock: all       115260         -     512.8     728.7     215.9
   flat_clock: FAIL clk insertion 728.7 ps over 300 ps
   flat_clock: FAIL clk skew 215.9 ps over 100 ps

On the layout of ``top_signoff_3.rst`` the same figures were 901.7 ps and
340.1 ps, with the top's registers at 679.9 to 901.7 ps. The miss stays in
``signoff/pending`` (``top_clock``). ``make flat-timing-negative`` passed
after the change: the missing report, missing netlist, cut parasitics,
tightened clock and delayed clock (728.7 ps to 1,128.7 ps, failing the
insertion bound) each failed for their own reason.

``make check-clock`` now reads the routed top with the flow's SPEF. The
slice passes (269.9 ps and 92.3 ps); the top's registers are clocked at
601.7 to 732.1 ps (130.4 ps) and fail both bounds, and ``tck`` reaches its
51 registers at 415.1 to 425.2 ps, over the insertion bound.

``make check-ir`` passes at every instance rail, worst 2.389% at
``u_slice7`` VDD at 1.25 times peak (2.383% at ``u_slice0`` VSS).
``make check-slvt`` gives 0% SLVT at both levels (44,178 top cells, 6,585 of
them RVT). ``make check-top-floorplan`` passes. ``make test-netlist-final``
passes: 16 slice chains, 32 top chains of up to 3,596 cycles, the broken copy
caught on chains 6, 13 and 27, and the four-state reset checks of both
levels.

A second draw of the deck's windows on this layout, with
``signoff run ... --only drc --seed 2``, also passes::

   PASS  drc          3 of 3 items passed
           note: the deck ran on 589 of the die's 2945 windows; --seed draws others

The slice's layout is that of ``top_signoff_3.rst``, whose second draw
passed. The two draws of each level may share windows, and together they
still leave some of the die unchecked.
