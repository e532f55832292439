Slice sign-off with the dense grid
==================================

The slice with M5 and M6 straps every 0.96 um (``slice_ir_grid.rst``) was
rebuilt with ``make route-slice views-slice gds-slice landing-slice`` and
judged with ``make signoff-slice SIGNOFF_FLAGS=--record``. It is the first
whole run with no failing item::

   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS fsr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its main figures to ``runs/signoff.csv``. After the reset
change of commit ``3e675fd`` (the slice's assertions are also held off by its
pin reset, and its netlist is unchanged), the slice was rebuilt from that
RTL and run again with ``make signoff-slice``. It gave the same figures and
passed the record check too::

   PASS  record       23 of 23 items passed
   SIGNOFF PASS fsr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``slice_signoff_3.rst``)
     - After
   * - Setup slack, worst corner
     - +46.6 ps
     - +48.2 ps
   * - Hold slack, worst corner
     - +8.5 ps (FF)
     - +5.8 ps (FF)
   * - Static drop at 1.0 times peak
     - 2.16%
     - 0.375%
   * - Power at the full-churn workload
     - 56.9 mW
     - 56.95 mW
   * - Cells placed, utilization
     - 57,439, 57%
     - 57,735, 57.2%
   * - Clock latency, skew
     - 233.9 ps, 33.0 ps
     - 226.2 ps, 48.1 ps
   * - Router and deck violations
     - 0, 0
     - 0, 0

The hold margin at FF is small. The flat timing of the top, which sees the
slice with the top's clock arrival, is the place where it is judged next.
Timing and power of the SRAM paths rest on the macros' typical-only views and
are estimates.
