Constraints
===========

Each level has one SDC body in ``constraints/`` and one small file per mode,
which sets the mode and reads the body. You give the mode file to synthesis,
to the layout flow and to sign-off. Times are in ps and capacitances in fF,
the units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - Level
     - Body
     - Mode files
   * - ``fsr_slice``
     - ``fsr_slice.sdc``
     - ``fsr_slice_func.sdc``, ``fsr_slice_shift.sdc``, ``fsr_slice_mbist.sdc``
   * - ``fsr_top``
     - ``fsr_top.sdc``
     - ``fsr_top_func.sdc``, ``fsr_top_shift.sdc``, ``fsr_top_mbist.sdc``

The bodies read the sign-off helper ``/opt/signoff/sdc.tcl`` and take every
port delay from ``at_mean_arrival``. Before the clock tree is built this
gives the plain clock. Once ``::clock_tree_built`` is 1 it adds a reference
pin, so that each budget counts from the mean clock arrival at the level's
own port registers. A flow must therefore read the SDC again after clock tree
synthesis.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func (ps)
     - shift (ps)
     - mbist (ps)
   * - ``clk``
     - ``clk``
     - 1000
     - 10000
     - 1000
   * - ``wrck`` (slice)
     - ``wrck``
     - 40000
     - 40000
     - 40000
   * - ``tck`` (top)
     - ``tck``
     - 40000
     - 40000
     - 40000

Every clock has 30 ps of setup and 8 ps of hold uncertainty.
``scan_en`` and ``test_mode`` are held by case analysis at 1 in ``shift`` and
at 0 in ``func`` and ``mbist``. The ``mbist`` files equal the ``func`` files,
because BIST runs at the functional clock and both arms of the SRAM wrappers'
BIST mux are timed in either mode.

Every input is driven by ``BUFx4_ASAP7_75t_L``, clocks included, and every
output drives 10 fF. Cells and nets are derated by 5% early and late. In the
slice the four SRAM macros, which have only a typical view, are derated by
10% on cell delay (``set_timing_derate -cell_delay`` on
``*/fakeram_256x128`` and the others). The top holds no macro of its own.
When you write the slice's timing views, leave out the ``set_driving_cell``
line of the body, or the views count the driver into every arc.

Slice port budgets
------------------

Every functional port of the slice is registered inside the slice and at the
top, so each path is one register-to-register cycle split between the levels.
The top gets 60% of the ``clk`` period and the slice 40%, each measured from
the mean clock arrival at the level's own port registers. At 1 GHz that is
600 ps and 400 ps.

.. list-table::
   :header-rows: 1

   * - Path part at 1 GHz
     - Lane input (ps)
     - Record output (ps)
   * - Top register clock to QN and inverter
     - 80
     -
   * - Top wire from spine to slice pin, one repeater (up to 150 um)
     - 100
     -
   * - Top wire from pin to merge register, 2:1 merge and setup
     -
     - 130
   * - Top total, against 600
     - 180
     - 130
   * - Slice pin buffer and wire to the register (up to 60 um)
     - 60
     -
   * - Slice setup and 30 ps uncertainty
     - 50
     - 30
   * - Slice register clock to QN, inverter, output buffer and wire
     -
     - 130
   * - Slice total, against 400
     - 110
     - 160

The figures are from the SS LVT library (``DFFHQNx1`` clock to QN about
65 ps, setup 15 to 25 ps) with the 5% derate. The top takes the larger share
because its side holds the long spine wires and any offset between the top's
clock tree and the slice's insertion delay. That offset must stay within the
top's spare time, and you close it by balancing the top's tree to the
insertion delay in the slice's timing view. 40% is also the share that
synthesis gives a black box without a timing model (inputs due at 0.6 of the
period, outputs valid at 0.4), so the top's first synthesis works to the same
split.

The scan ports are split the other way, 40% outside. ``scan_out`` leaves a
lock-up latch that opens on the falling edge of ``clk``, so the slice needs
more than half of the shift cycle for it. The wrapper serial port keeps the
TAP's rule of 40% outside, because ``selectwir`` selects ``wso`` without a
register between them (the IEEE 1500 output mux), and the input budget, the
mux and the output budget must fit in one ``wrck`` period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``-max`` outside
     - ``-min``
   * - ``rst_n``, ``lane0_valid``, ``lane0_data``, ``lane1_valid``,
       ``lane1_data``, ``out_ready`` (in); ``lane0_credit``,
       ``lane1_credit``, ``out_valid``, ``out_data``, ``out_last`` (out)
     - ``clk``
     - 60%: 600, 6000 in shift
     - 0
   * - ``selectwir``, ``shiftwr``, ``capturewr``, ``updatewr``, ``wsi`` (in);
       ``wso`` (out)
     - ``wrck``
     - 40%: 16000
     - 0
   * - ``scan_in`` (in), ``scan_out`` (out)
     - ``clk``
     - 40%: 400, 4000 in shift
     - 0

``rst_n`` of the slice is synchronous, registered at the top, and timed like
a lane. A ``-min`` of 0 makes each level hold its own side against the pin,
which is conservative for both.

Top port budgets
----------------

The descriptor, report and TAP budgets are those of the specification. They
keep the same values in ``shift``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``-max`` outside
     - ``-min``
   * - ``desc0_valid``, ``desc0_data``, ``desc1_valid``, ``desc1_data`` (in);
       ``desc0_ready``, ``desc1_ready`` (out)
     - ``clk``
     - 500
     - 0
   * - ``rpt_tready`` (in); ``rpt_tvalid``, ``rpt_tdata``, ``rpt_tlast`` (out)
     - ``clk``
     - 400
     - 0
   * - ``tms``, ``tdi`` (in); ``tdo`` (out)
     - ``tck``
     - 40%: 16000
     - 0
   * - ``scan_in`` (in), ``scan_out`` (out)
     - ``clk``
     - 40%: 400, 4000 in shift
     - 0

``tdo`` is launched on the falling edge of ``tck`` and sampled on the next
rising edge, so it has 4 ns inside the top. The scan ports take the same 40%
rule as the TAP, because the tester drives both. The top has no path between
``clk`` and ``tck`` of its own: its scan ports and wrapper serial port lead
straight to the slices, and every crossing lies inside a slice.

Exceptions
----------

Each exception stands in the SDC with its reason right above it. There are no
clock groups and no false paths between clocks.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level, modes
     - Reason
   * - ``set_max_delay`` of one ``clk`` period with
       ``-ignore_clock_latency``, and ``set_false_path -hold``, between
       ``clk`` and ``wrck``, both ways
     - slice, all
     - The clocks are asynchronous. The bound keeps the bits of a word
       together, and the synchronizers take care of hold.
   * - ``set_max_delay`` of one ``clk`` period from ``rst_n``
     - top, all
     - Reset asserts asynchronously at the reset synchronizer.
   * - ``set_max_delay`` of 16000 from ``trst_n`` and ``wrstn``
     - top, slice, all
     - Test resets clear the TAP and the wrappers asynchronously.
   * - ``set_false_path -hold`` from the same three resets
     - top, slice, all
     - Removal is not timed on an asynchronous reset.
   * - ``set_false_path`` to ``scan_out``
     - top, slice, func and mbist
     - ``scan_en`` is 0, so ``scan_out`` carries no data and nothing samples
       it.
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - top, slice, all
     - Both are static in each mode.

Until the scan chains are stitched, ``scan_out`` is tied low, so an early
sign-off run on the slice's synthesized netlist reports that its false path
matches no path. It matches from the stitched, placed layout onward.

Constraints of the top's layout flow
------------------------------------

After the clock tree, each stage of the top's flow reads the functional SDC
again and then ``flow/top/tree_constraints.tcl``, which changes what the flow
repairs. None of it reaches sign-off, which reads the mode SDCs alone.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Case analysis taken off ``scan_en``
     - The shift paths from QN to SI then get hold repair at the functional
       clock, which is the tighter case for hold.
   * - Case analysis taken off ``test_mode``
     - A net held constant carries no transition, so repair never saw the
       slew of the long repeater chain from the ``test_mode`` pin to the
       eight slices; sign-off found it up to 113 ps over its limit.
   * - ``set_false_path -setup`` through every SI pin and to the slices'
       ``scan_in`` pins
     - Setup on the shift paths belongs to the shift mode, where they have
       10 ns; timed at 1 GHz with ``scan_en`` free they would only draw
       repair away from the functional paths.
   * - Output delay of -500 ps (max and min) on ``scan_out``, in place of the
       false path
     - The slices' last lock-up latches launch ``scan_out`` on the falling
       edge, and shift mode puts 40% of its 10 ns period outside, which
       leaves 1 ns after the falling edge. At the flow's 1 ns clock that is
       an output delay of -500 ps.
   * - ``set_false_path -hold`` from ``desc0_*``, ``desc1_*`` and
       ``rpt_tready``, except in the routed ECO and the final report
     - Their budgets count from the clock pin nearest the mean arrival, which
       each stage picks anew on its own wires. Hold cells put in for the
       earlier stages' picks stayed and cost up to 366 ps at SS, which
       sign-off read as setup misses. The ECO repairs their hold once, on
       the extracted layout.

The stages also read the constraints again once their wires have values
(estimated after the tree, global routes, extraction in the ECO and at the
end), because the reference pin of the port budgets is chosen when the
constraints are read.
