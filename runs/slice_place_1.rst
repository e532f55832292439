Slice placement after the out_ready change
==========================================

The slice RTL now registers ``out_ready`` at the slice boundary. Synthesis
and placement were run again with ``make synth-slice place-slice``, and the
placed timing was read before any clock tree work.

Result
------

The netlist has 46,769 cells, 13,233 of them registers. Synthesis estimated
the clock missed by 35 ps. The placement reports this at SS with ideal
clocks::

   worst slack max -202.41
   tns max -20271.58
   timing: group clk         worst slack   -202.4 ps
   timing: group table_read  worst slack     63.8 ps
   timing: group heap_read   worst slack     81.2 ps

The 194 failing endpoints fall into few groups:

.. list-table::
   :header-rows: 1

   * - Start, end
     - Endpoints
   * - ``u_table.st1_set`` to ``u_table.st2_base_word``
     - 128
   * - ``u_rank.digit_divisor`` and ``digit_remainder`` to ``digit_remainder``
     - 51
   * - ``u_rank.norm_weight`` to ``u_rank.mult_product``
     - 6
   * - others in ``u_queue`` and ``u_table``
     - 9

Diagnosis
---------

The worst path is the table's stage-1 forwarding select, 29 cells deep. It
runs from ``u_table.st1_set[0]`` through an OR2 of fanout 34 and two slew
buffers that each drive about 21 fF of wire, so wire and load make up about
a third of the path. The placement step repairs slew and load only, not
timing, so a miss of this size was expected there.

Decision
--------

The placement was kept, and timing repair was left to the clock tree stage,
which repairs setup and hold at SS and FF. With the SRAM clocks correctly on
the register tree (``slice_route_2.rst``), that stage left +1.0 ps at SS and
the routed slice +24.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - After the clock tree and repair
     - Routed
   * - Setup WNS, TNS at SS
     - -202.4 ps, -20,272 ps
     - +1.0 ps, 0 ps
     - +24.7 ps, 0 ps
   * - Failing endpoints
     - 194
     - 0
     - 0
