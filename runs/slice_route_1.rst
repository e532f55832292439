First routed slice
==================

The first pass from the placed slice through the clock tree, global and
detailed routing, GDS and the hand-off views, followed by a whole sign-off
run. The layout closed by its own reports, but sign-off showed that the SRAM
clock pins had been hung on data nets.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at SS, FF
     - Other
   * - Clock tree and repair
     - +14.5 ps
     - +15.5 ps, +10.5 ps
     - skew 28.5 ps by the tree builder, 3,908 hold buffers
   * - Global route and repair
     - +20.9 ps
     - +18.8 ps, +12.4 ps
     - 106 tracks over the derated capacity on 104 gcell edges, none over
       the real capacity
   * - Detailed route, extracted
     - +30.0 ps
     - +25.1 ps, +8.1 ps
     - 0 router violations after 5 iterations, 57% utilization

Failures
--------

The sign-off report had these lines among its failures::

   FAIL  equiv        5 of 6 items passed
     fail macros: 12 of 1100 macro inputs differ from the synthesised netlist:
     u_table.g_bank[3].u_bank.u_macro/clk, u_table.g_bank[2].u_bank.u_macro/clk, ...
   ERROR power        0 of 1 items passed
     error run: the workload test=workload fails on the final netlist: BENCH FAIL:
     beat 1 mismatch, not expected anywhere
   FAIL  gatesim      0 of 14 items passed
   FAIL  structure    6 of 7 items passed
     fail constant_output: 2 constant outputs not listed under [[allow]]
     what = "constant_output": out_data[158], out_data[159]
   FAIL  crossings    2 of 4 items passed
     fail unlisted/func: 363 crossings with no [[crossing]] entry

Placement, grid, LVS, routing, DRC, electrical and slack passed.

Diagnosis
---------

``cts.tcl`` takes the twelve SRAM clock pins off ``clk`` before the tree is
built and then connects each to the nearest leaf net of the ungated
registers. The leaf search took every net that reached any input of such a
register, so it also found nets on D, SI and SE pins. Each macro clock pin
was connected to a data net 1 to 33 um away. The timer then saw the macros
as unclocked, so their paths were not timed and the slack check passed on
the remaining paths, while the equivalence check and every netlist
simulation failed.

``out_data[159:158]`` are the upper bits of a slice record's type field,
which holds 1, 2 or 3, so both are constant by the interface. The crossings
are the wrapper's synchronizers, the WBR's capture of the port values and
the asynchronous ``wrstn``, which the specification names.

Fix
---

The leaf search now records the clock pins of the ungated registers before
the tree is built and takes the nets on those pins afterwards: 267 leaf nets
in place of 12,379 nets. The constant outputs and the three crossings were
listed in ``signoff/fsr_slice_layout.toml`` with their reasons. The next run
is ``slice_route_2.rst``.
