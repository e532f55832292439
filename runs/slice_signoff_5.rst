Slice without supply vias beside the SRAM signal pins
======================================================

The top's whole sign-off run (``top_signoff_2.rst``) found 18 M4.S.2 markers
inside ``u_slice1``, at x = 114.07 um in the slice's own frame, where the
deck had not looked in the slice's own run (it checks a fifth of the die's
10 um windows). Each was the end of a wire into an SRAM signal pin, 37 nm
from the M4 pad of a via from an M5 supply strap onto the SRAM's M4 supply
stripe. The kit's SRAM views start those stripes 24 nm from the signal pins,
on overlapping heights, so a via at a stripe's first crossing sits too close.

Change
------

``flow/slice/pdn.tcl`` now takes out every M4-to-M5 supply via within
0.15 um of a macro's signal pins after the grid is built: 43 vias on the ten
SRAMs. Each stripe keeps its vias at the other M5 straps along its length.
The kit's deck on a window of the new GDS around the old markers
(x 110 to 118 um, y 1 to 11 um) shows no M4.S.2, against 8 before.

Sign-off
--------

The slice was rebuilt by make from the floorplan on and judged with
``make signoff-slice SIGNOFF_FLAGS=--record``:

::

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS fsr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every recorded figure came out as in ``slice_signoff_4.rst`` (the run wrote
``runs/signoff.csv`` without a change): setup +48.2 ps at SS, hold +5.8 ps
at FF, drop 0.375% of the supply, 56.95 mW, 57,735 cells, 57.2% of the core.
The removed vias change no signal wire, and the drop is set by the landing
points on the M6 straps, not by the SRAM stripes.
