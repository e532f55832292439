Top sign-off on the clock trunk, stopped on a hold miss
=======================================================

The first whole sign-off of the top with the clock trunk of
``runs/top_clock_2.rst`` (trial 13, built by ``make gds-top`` at commit
``7fb11bb``), run as ``make signoff-top SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=8``. The run was stopped after 21 minutes, once the slack
check had failed and the remaining items (DRC, mutants, goals and the record)
could no longer make it pass. Nothing was recorded.

Every item that finished passed but one::

    FAIL  slack        69 of 72 items passed, 392 s
            fail hold/func/FF: -0.001695 ns (at least 0), desc1_data[118] to u_ingress1.input_data[118]$_DFF_P_/D;
            1 of 26031 endpoints miss, by 0.001695 ns in all

The same path failed in the ``shift`` and ``mbist`` modes. Structure,
placement, equivalence, bench, grid, parasitics, electrical, corners,
macros, coverage, gatesim, power, LVS, exceptions, constrained, clocks, SDC,
IR and routing passed.

The input's hold budget counts from the clock pin nearest the mean arrival
of the port registers. At FF sign-off took
``g_column[2].u_column.chain_valid_out`` at 324.6 ps (early derate), and the
flow, which reads both corners in one session and picks one pin for both,
took ``u_report.g_buffer[3].entry[59]`` at 314.5 ps. The flow had repaired the
path to +12.6 ps against its own pin; 10.1 ps later, sign-off read
-1.7 ps. The flow's worst data input was at +12.1 ps, so others were within
a few picoseconds too.

Fix: the ECO stage now repairs the hold of the data inputs (``desc*`` and
``rpt_tready``) against a minimum input delay 15 ps earlier than the
constraints give (``input_hold_margin`` in ``flow/top/settings_clock.tcl``,
applied by ``flow/top/tree_constraints.tcl`` only where the stage repairs
the inputs' hold). The sign-off constraints are unchanged. In a scratch build
of the same scripts the flow then read the inputs' hold at +26.0 ps at
worst, and its setup at SS fell from +64.5 ps to +29.7 ps, with 190 more
cells.

.. list-table::
   :header-rows: 1

   * - Figure (flow, FF)
     - Before
     - After
   * - Worst data input hold
     - +12.1 ps
     - +26.0 ps
   * - Hold, all paths
     - +11.4 ps
     - +11.5 ps
   * - Setup at SS
     - +64.5 ps
     - +29.7 ps
   * - Cells
     - 43,761
     - 43,951
