Top whole sign-off run: SIGNOFF PASS
====================================

The top of build 7 in ``top_route_3.rst`` (commit ``8cf5e06``, with the slice
of ``slice_signoff_5.rst``) was judged with
``make signoff-top SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8``, after the
stale pending rows of the top were taken out. The run took 52 minutes, most
of it the deck on 589 of the die's 2,945 windows.

Sign-off lines
--------------

::

   PASS  equiv        6 of 6 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        72 of 72 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 570 points of power.sources; VSS at the 570 points of power.sources
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 589 of the die's 2945 windows; --seed draws others
           note: 958612 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +40.5 ps (functional, SS)
   * - Hold slack
     - +4.6 ps (FF)
   * - Port skew at the 829 port registers of clk
     - 31.7 ps at SS, 31.5 ps at TT, 33.3 ps at FF (at most 50 ps)
   * - Clock slew at the register pins
     - 41.7 ps at TT (at most 60 ps)
   * - Clock latency, mean at SS
     - 699.8 ps
   * - Static drop at 1.0 times peak
     - 1.558% (10.9 mV, VSS at ``u_slice0``), VDD 1.536% at ``u_slice7``
       (at most 2.0%)
   * - Power on the full-churn workload
     - 477.6 mW, of which the eight slices 455.6 mW
   * - Top cells
     - 28,130 synthesized, 45,044 placed; 7,318.6 um2, 89.0% of the core
       with the slices
   * - Signal wire
     - 1,083,267 um
   * - Router and deck violations
     - 0 and 0

The DRC of the earlier run (``top_signoff_2.rst``) found 2,101 M6.W.2 and
277 V7.M7.EN.1 markers at the grid's via stacks and 18 M4.S.2 inside a
slice; the grid stacks of four cut rows and the slice's grid change cleared
all three.

Project checks on this run
--------------------------

``make check-ir`` (top drop at each slice plus the slice's own, both at 1.25
times peak) passes at every instance rail:

::

   check_ir: worst sum 2.388% at u_slice7 VDD, limit 3.0% at 1.25 times peak
   check_ir: PASS

The worst VSS sum is 2.383% at ``u_slice0``. ``make ir-maps`` redrew
``doc/images/ir_top_VDD.png`` and ``ir_top_VSS.png`` from this run.

``make flat-timing`` times the top with the slices' final netlists and
parasitics in every mode at SS and FF. It now takes the port delays of this
run with their reference pins, since flat the slices' registers would join
the mean clock arrival that the budgets count from (see commit ``9dddfc5``):

::

   mode   corner  flat setup   flat hold   setup n    hold n  fsr_slice setup   fsr_slice hold    fsr_top setup     fsr_top hold
   func   ss            40.6        11.9         0         0             48.2             31.5             40.5             11.9
   func   ff           236.7         4.6         0         0            190.0              5.8            236.7              4.6
   shift  ss           198.3        11.9         0         0            825.0             31.5            258.3             11.9
   shift  ff           546.7         4.6         0         0            895.7              5.8            584.4              4.6
   mbist  ss            40.6        11.9         0         0             48.2             31.5             40.5             11.9
   mbist  ff           236.7         4.6         0         0            190.0              5.8            236.7              4.6

Every flat check passes. The target still exits 1, because its functional
SS session also judges the whole clock tree: 901.7 ps of insertion and
340.1 ps of skew at SS, against the 300 ps and 100 ps that were derived for
a slice's own tree. That stays open in ``signoff/pending`` (``top_clock``).

``make test-netlist-final`` passes: 16 slice chains of up to 805 flops, 32 top
chains of up to 3,596, each top chain carrying four slice chains; the broken
copy fails on exactly chains 6, 13 and 27; the four-state reset checks of
both levels pass.

Second draw of the deck's windows
---------------------------------

Sign-off's DRC checks a fifth of the die's 10 um windows, and the top's
earlier run had found a slice fault that the slice's own sample missed. So
the deck ran once more on other windows of both final layouts, with
``signoff run ... --only drc --seed 2``:

::

   fsr_slice  PASS  drc  3 of 3 items passed
                      note: the deck ran on 66 of the die's 330 windows; --seed draws others
   fsr_top    PASS  drc  3 of 3 items passed
                      note: the deck ran on 589 of the die's 2945 windows; --seed draws others

The two draws of each level may share windows; together they still leave
some of the die unchecked.
