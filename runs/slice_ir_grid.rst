Slice grid for the static drop
==============================

The slice's sign-off drop was 2.16% (VDD) and 2.14% (VSS) at 1.0 times peak
power, against its 0.4% share, in every run up to ``slice_signoff_3``. A
rebuild of that slice from a clean tree gave the same figures to the last
digit.

Diagnosis
---------

The drop map (``ir/VDD.current.csv`` of the sign-off run) puts each macro's
current on its M4 stripes at the macro's centre. At the level-6 bank
(``fakeram_32x46``, 3.2 mW with the specification's access power) the worst
segments were:

::

   M5,118.1880,70.8960,M5,118.1880,72.1580,6.837e-04
   M6,119.3760,66.3200,M6,120.0160,66.3200,4.702e-04
   M5,118.1880,66.2880,M6,118.0960,66.3200,4.348e-04

The current left the macro through the two M5 straps per net that cross it,
then ran up to 4.8 um along minimum-width M6 straps (about 12 ohm/um) to the
top's landings, 9.6 um apart. The M6 reservation leaves room only for
single 0.032 um straps, so the fix is more of them and more landings.

Trials
------

Each trial re-ran the slice flow to routing and ``signoff run --only ir``
fed at the matching landings.

.. list-table::
   :header-rows: 1

   * - Slice M5 straps
     - Slice M6 straps
     - Landings along each strap
     - Drop, VDD
     - Worst at
   * - every 2.88 um
     - every 2.88 um
     - 9.6 um
     - 2.157% (15.1 mV)
     - level-6 bank 1
   * - every 2.88 um
     - every 0.96 um
     - 4.8 um
     - 0.815% (5.7 mV)
     - level-7 bank 0, current crossing 1.3 to 1.5 um of M4 stripe to the
       nearest M5 strap
   * - every 0.96 um
     - every 0.96 um
     - 4.8 um
     - 0.350% (2.45 mV)
     - within the share

The M5 straps now cost about a third of the M5 tracks, and the M6 straps two
of every fifteen tracks, both nets together; the free M6 tracks stay free.
The routed slice met timing at the flow's own check with the new grid
(+38.1 ps setup at SS, +6.0 ps hold at FF) and had no router violation.

The top lands its M7 pairs every 4.8 um in an odd count, 43 a strap, so one
pair stands on the slice's centre line, and ``flow/slice/landing.toml`` holds
those 6,235 points a net. The whole sign-off run of this slice is in
``slice_signoff_4.rst``.
