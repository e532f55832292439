First routed top and its first sign-off run
===========================================

The top was taken from placement to GDS with ``make route-top gds-top`` on
the slice of the same build (old grid, M7 landings every 9.6 um), with the
router's crosstalk buffering turned off. Global routing no longer overflowed
(the first global route had 156 gcell edges over after about 7,900 crosstalk
buffers), and detailed routing ended with no violation. A whole sign-off run
was started on the result and stopped once every group but ``drc``,
``mutants``, ``goals`` and ``record`` had reported, since the GDS merge was
known to be wrong by then.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Cells
   * - Clock tree
     - +71.4 ps
     - +11.6 ps
     - 45,225
   * - Global route, before repair
     - -349.3 ps
     - -64.9 ps
     -
   * - Global route, after repair
     - -177.6 ps
     - -72.6 ps
     - 48,191
   * - Routed and extracted
     - -85.1 ps
     - -58.0 ps
     - 48,191

The routed clock spreads the register arrivals at SS over 600 to 780 ps,
against 580 to 640 ps on the estimate of the tree stage. The worst setup path
leaves ``u_steer.lane1_data[6]`` behind the lane's clock gate at 742 ps and
ends in column 0 at 583 ps, so 159 ps of the miss is skew. Hold repair at
global route stopped at the repair's default cap of buffers, with 538 of the
718 failing FF endpoints on scan shift paths into ``SI`` pins.

Sign-off lines
--------------

::

   FAIL  structure    fail constant_output: 89 constant outputs not listed ... rpt_tdata[160] ...
   FAIL  crossings    fail unlisted/func: 1522 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/SS: 2 pins over; worst load_slew7828/A 0.3729 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.4079 ns, scan_in[2] to u_report.beat_low[57]$_DFF_P_/SI
                      fail hold/func/FF: -0.054544 ns, g_column[3].u_column.slice_lane0_data[61]$_DFF_P_/QN
                        to u_steer.g_entry[12].entry[109]$_DFF_P_/SI; 668 of 26038 endpoints miss
   FAIL  lvs          fail gds/cells: u_slice4 (fsr_slice) is not at its place in the GDS ...
   FAIL  gatesim      fail synth/test=workload: ... Assertion failed in fsr_tb.dut.u_u_slice0.u_queue.queue_never_overflows
   FAIL  equiv        fail macros: 32 of 1680 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0] ...
   FAIL  ir           fail drop/VDD: 12.242 % (at most 2), 85.7 mV at u_slice1 (359.64, 72.464)
   FAIL  clocks       fail port_skew/func/SS/clk: 0.068401 ns (at most 0.05), u_steer.g_entry[9].entry[18]$_DFF_P_/CLK

Causes and fixes
----------------

* The 89 constant outputs are the report beat bits that no beat type uses
  (``rpt_tdata[251]`` and ``[247:160]``). They are now listed with that
  reason.
* The crossings are the slice ports, which count as clocked by ``clk`` and
  ``tck`` because the slice's wrapper boundary register captures them on
  ``wrck``, plus ``rst_n`` and ``trst_n``. Each now has an entry.
* ``scan_in`` was timed at 1.0 GHz in the functional and MBIST modes. It
  reaches only ``SI`` pins, which ``scan_en = 0`` deselects there, so those
  modes now make it a false path (``constraints/fsr_top.sdc``, with the
  equivalence check as its proof). The same paths set the port skew figure.
* The mirrored slices of the top row sat one slice height too low in the GDS:
  KLayout looked for the slice abstract relative to the DEF's folder, made a
  dummy macro and lost the height offset of ``FS``. The abstract is now given
  by its full path, and the GDS script stops on any LEF given otherwise.
* The slices' ``scan_in`` pins are rewired from their ties to the chains in
  the layout. They are now listed as inserted.
* The drop is the slice's whole current, which sign-off puts on each slice M6
  strap at the slice's centre, reaching the nearest M7 landing 4.5 um away
  along a 0.032 um strap, and then the M8 and M9 mesh. See
  ``slice_ir_grid.rst`` for the grid change that followed.
* The reset and gate-level simulation failure is in
  ``top_gatesim.rst``.

Not run: ``drc`` on the merged GDS, ``mutants`` (run in CI), ``goals``,
``record``.
