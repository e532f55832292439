Release 1.1: whole runs of both levels
======================================

Both levels were rebuilt by make at eight threads from an empty build folder
at commit ``0fdf700`` (the layouts of ``08af0d9``; the commits between
changed documents only). The slice's flow and every figure of its whole
sign-off run came out equal to those of the earlier build of ``08af0d9``
(``runs/release_1_1_1.rst``): 48,556 routed cells, setup +42.9 ps, hold
+10.8 ps, 49.81 mW. The slice's whole run was made first, and the top's whole
run beside a passing slice run then, with ``--record``:

::

   SIGNOFF PASS fsr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run renewed its recorded figures in ``runs/signoff.csv`` (commit
``fecd4d6``), among them its power with the slices counted, 418.1 mW in place
of the 19.7 mW that had been recorded without them. The fresh-clone release
run of ``fecd4d6`` is ``runs/signoff_all_3.rst``.

The top's figures
-----------------

From the top's whole run (setup at SS, hold at FF, every mode):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Aim or limit
   * - Setup, hold
     - +48.0 ps, +10.6 ps
     - +43.5 ps, +6.4 ps
     - at least +40 ps and +5 ps, met
   * - Port skew of ``clk``, SS / TT / FF
     - 25.8 / 32.1 / 33.1 ps
     - 17.3 / 18.1 / 26.4 ps
     - at most 40 ps, met (limit 50 ps)
   * - Clock slew at the registers (TT)
     - 35.1 ps
     - 34.9 ps
     - limit 60 ps
   * - Static drop, VDD and VSS
     - 1.536%, 1.558%
     - 1.343%, 1.367%
     - limit 2.0%
   * - Power on the full-churn workload
     - 478.4 mW
     - 418.1 mW, 398.5 mW of it the slices' macros
     - at most 458 mW, met
   * - Cells placed, utilization with the slices
     - 43,951, 89.0%
     - 43,037, 89.0%
     - aim 39,000 cells, missed
   * - Signal wire
     - 1,042,596 um
     - 1,047,688 um
     -
   * - DRC
     - 0 on 589 of 2,945 windows
     - 0 on 589 of 2,945 windows
     -
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - at least 85% and 70%
   * - Coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.6%
     - at least 90%

The project's checks on the same layouts:

::

   check_ir: worst sum 2.148% at u_slice7 VDD, limit 3.0% at 1.25 times peak
   flat-timing: PASS, 6 sessions (func at SS +43.6 ps setup, at FF +6.4 ps hold)
   check_clock_hold: PASS, every class drops by less than its margin
   check_slvt: PASS, SLVT at most 25.0% of cells at every level
   power_by_class: fsr_top: standard cells    43037 cells   19.681 mW, fill and taps aside
   clock_gating_share: top 8,256 of 12,081 flops gated (68.3%), slice 10,991 of 12,526 (87.7%)

``make check-clock-hold``, which failed on the top of the earlier build
(``runs/release_1_1_1.rst``), passes on these layouts: its worst scan hop
keeps 4.86 ps and its worst path between top registers 5.97 ps of the flow's
8 ps margin, after the drop between the flow's reading and the check's own.
The IR sum, at most 2.389% in release 1.0, is 2.148%.

Hold cells and repair buffers by class (``make classify-repairs``)::

   fsr_top    slice pin                      238     fsr_top    repair: slice pins       15
   fsr_top    data input port               1838     fsr_top    repair: fanout          651
   fsr_top    scan input port                 10     fsr_top    repair: long wire      3863
   fsr_top    scan, other leaf               839     fsr_top    repair: logic           830
   fsr_top    scan, gated and free           290     fsr_top    repair total           5359
   fsr_top    function, other leaf           701
   fsr_top    function, gated and free      1025
   fsr_top    function, same leaf             15
   fsr_top    hold total                    4956

Power of the top's own cells by class, from the top run's instance table
(``make power-classes``): flops 8.98 mW, clock buffers 4.24 mW, other logic
4.49 mW, repair buffers 1.62 mW, hold cells 0.31 mW, clock gates 0.04 mW;
19.68 mW in all, against 22.8 mW in release 1.0.

Port skew at FF
---------------

The top's port skew at FF, 46.5 ps on the layout before ``08af0d9``, is
26.4 ps on this one, by sign-off and by ``make check-clock`` alike
(17.3 / 18.1 / 26.4 ps at SS, TT and FF from both). The row that listed it in
``signoff/pending`` is gone. The cause named before, ``u_ingress0``'s gated
input registers on a branch balanced at SS, still sets the figure at TT and
FF (``u_ingress0.input_data[149]`` is the latest port register at both), but
the branch lies 20 ps nearer the mean on this layout.

Register skew of the top
------------------------

``make check-clock`` and ``make flat-clock`` fail one bound on these
layouts: the skew among the top's own registers at SS is 113.3 ps routed and
112.2 ps flat, against the 100 ps of ``doc/clock_top.rst`` (69.9 ps in
release 1.0). The earliest register is ``u_steer.g_entry[14].entry[180]``
at 530.4 ps, the latest ``u_report.g_buffer[6].entry[120]`` at 643.6 ps.
Every other clock bound holds: unshared path 860.1 ps (bound 970), slice pin
offsets +6.6 to +24.6 ps (bound 50), ``tck`` 442.8 ps and 41.1 ps. The
figure is listed in ``signoff/pending`` as ``top_clock``.

The top's registers by branch and clock gate, from the arrivals of every
register clock pin on the extracted routed layout at SS:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Arrival, min / mean / max
   * - ``clock_branch_column0``, behind gates
     - 1,883
     - 596.8 / 616.5 / 643.6 ps
   * - ``clock_branch_column0``, ungated
     - 547
     - 596.3 / 604.2 / 622.4 ps
   * - ``clock_branch_centre``, behind gates
     - 3,638
     - 530.4 / 560.6 / 596.7 ps
   * - every other branch
     - 5,962
     - 555.2 to 587.4 ps

The report unit's eight entry gates (``u_report.g_buffer[*].u_entry_gate``)
come at 609.6 to 637.1 ps in the mean, and its reply and record gates at
605.7 to 622.9 ps. The
report unit lies in the spine from x = 13 um to 159 um, 12 um high, and the
tree of each entry gate reaches its eight leaf buffers through one buffer
over up to 135 um of wire (``clknet_1_0__f__13554_``: 106 um between its
pins, 135 um routed), and the last two stages of that tree take 70 and
53 ps.
At the tree stage, on placement estimates, ``clock_branch_column0`` came to
542.4 ps with no pads against the target of 545.1 ps; routed, it came to
598.2 ps, while the other branches grew by 4 to 38 ps. The trim on the
routed layout (``flow/top/clock_trim.tcl``) can only take away pads that a
branch has, so it could not bring that branch down to its target of
555.6 ps. At the other end, gate groups of the steer unit reach their
earliest leaves 23 to 27 ps before their own mean.

Two attempts were built beside the release run, from the routed top's inputs
at six flow threads (so their layouts differ from the eight-thread one by
more than the change), and judged by the flow's report and ``make
check-clock``; none was measured by sign-off:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Register skew (SS)
     - Port skew SS / TT / FF
     - Flow setup (SS)
     - Cells
   * - Layout of the release (eight threads)
     - 113.3 ps
     - 17.4 / 18.1 / 26.4 ps
     - +23.6 ps
     - 43,037
   * - 1: the gates' trees built with a buffer at least every 60 um
       (``-distance_between_buffers``)
     - 85.3 ps
     - 35.5 / 42.9 / 45.2 ps
     - +2.4 ps
     - 42,135
   * - 2: as 1, and every branch built 40 ps above its target, so that the
       routed trim can take pads away
     - 115.8 ps
     - 18.2 / 27.5 / 31.2 ps
     - +5.4 ps
     - 42,738

The first attempt shortened the report unit's trees (``clock_branch_column0``
at 575.9 ps routed, from 600.3 ps) and met the skew bound, but a branch that
routing had slowed with no pads to give (``clock_branch_left_port``, 587.5 ps
against its target of 556.4 ps) then carried the report unit's port
registers 45 ps past the mean at FF, over the 40 ps aim. The second gave the
trim pads to take away, and the nine branch means came to 558.8 to
587.6 ps, but the spread inside the branches' gate groups remained
(``u_steer.head0[21]`` at 516.2 ps, ``u_report.record_count[1]`` at
632.0 ps). Both lost setup on the ``desc0_data`` inputs, whose hold cells
were placed for the tree stage's arrivals. The branch balance evens out each
branch's mean and leaves the gate groups inside it to the tree builder,
whose balance of gated against ungated trees is coarse on this layout.

A balance of the gate groups themselves on the routed layout was judged on
the second attempt's arrivals and not built: pads can only raise a group,
and with every early gate group raised to its branch's mean the skew would
still be about 106 ps, from the centre branch's ungated registers at
526.2 ps to the report unit's record gate at 632.0 ps. What limits the
figure is the report unit's trees in the spine, which only a tree that
reaches them sooner (as in the first attempt) or a place for the report
unit outside the spine would change. The release keeps the flow of
``08af0d9``.
