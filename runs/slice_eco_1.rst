Slice ECO of release 1.2
========================

Release 1.2 takes the signature of a flow refused for space from
``f[28:18]`` and its way from ``f[18]`` (``doc/interface.rst``, Slice
behaviour, step 5). In the table that is ``st1_tag[19:9]`` in place of
``st1_tag[51:41]``, at the signature compare of stage 1, at the way select,
and in the word that stage 3 writes (``eco/1_table_signature.patch``). The
change is carried on the routed slice of release 1.1 by moving input pins
between existing nets, with no cell added, removed, resized or moved.

The base is the tree's own flow: ``build/slice_flow/5_final.odb`` is release
1.1, and ``make check-base`` shows its sign-off figures equal to those of
``runs/signoff_all_4.rst``.

Patch
-----

``flow/slice/eco_patch.py`` simulates the routed netlist and the synthesis of
the patched RTL on the same random values of registers, ports and macro
outputs, matched by name, and compares every register, macro and output
input. A routed gate in the fan-in of a differing endpoint has an input moved
to another bit of the same register bus, where its output then has the
function of a net of the new synthesis. Where no such move exists, a pin is
moved when the endpoints it reaches then differ in fewer bits.

Two details decided the result. The macros' buses must be read bit by bit, or
the table words are constant and the signature compare never comes true.
Half of the patterns set each bit one time in sixteen, so that two 12-bit
fields of different registers are often equal; with uniform values alone the
compare came true in about one pattern in 4,000, and the first patch left the
stage-1 compare on the old bits while every endpoint agreed. The patch
report of ``make eco-patch-slice``::

  eco_patch: 13809 endpoints in the new synthesis, 13825 in the routed slice, 0 of the first missing
  eco_patch: 141 endpoints of the routed slice differ from the new synthesis, such as u_table.st2_base_word[0]/D, ...
  eco_patch: 1583 gates in the fan-in of the differing endpoints
  eco_patch: matched round 1, 33 rewires, 129 endpoints differ
  eco_patch: by endpoints rebuffer6046/A from _04631_ to _04599_ (u_table.st1_tag[41] -> u_table.st1_tag[9]), ...
  eco_patch: by endpoints _53169_/A from net5436 to _04631_ (u_table.st1_tag[9] -> u_table.st1_tag[41]), ...
  eco_patch: 35 rewired pins; on fresh patterns 0 endpoints differ

.. list-table::
   :header-rows: 1

   * - Pins
     - From
     - To
     - Logic
   * - 22 ``B`` pins of XOR gates
     - ``st1_tag[51:41]``
     - ``st1_tag[19:9]``
     - signature compare against both words of the set
   * - 11 ``A1``/``A2`` pins of AND-OR gates
     - ``st2_tag[51:41]``
     - ``st2_tag[19:9]``
     - signature field of the word written in stage 3
   * - ``rebuffer6046/A``
     - ``st1_tag[41]``
     - ``st1_tag[9]``
     - the buffer that feeds the way select and one compare gate
   * - ``_53169_/A``
     - the buffer's net
     - ``st1_tag[41]``
     - the tag's own path to stage 2, which keeps bit 41

Every moved pin keeps its polarity: all flops have only a QN output, and each
pin goes from one QN net to another.

Layout
------

``flow/slice/function_eco.tcl`` reads ``5_final.odb``, moves the 35 pins
(45 nets touched), takes up the wires of those nets and routes them again
with the layers, seed and iterations of the first route. The M6 reservation
and the pins are part of the database and stay as they are. The router took
2 s and left no violation. The flow's own timing of the result equals that
of release 1.1 at each corner, since none of the moved pins is on a worst
path:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.1 (``5_final``)
     - ECO (``6_final``)
   * - SS setup, hold
     - +38.6 ps, +34.0 ps
     - +38.6 ps, +34.0 ps
   * - TT setup, hold
     - +136.2 ps, +18.8 ps
     - +136.2 ps, +18.8 ps
   * - FF setup, hold
     - +188.4 ps, +11.9 ps
     - +188.4 ps, +11.9 ps

Sign-off on the ECO
-------------------

``signoff run signoff/fsr_slice_eco.toml --only frozen,equiv -j 4`` passed
both checks. ``equiv`` proved the routed ECO netlist equal to the synthesis of
the patched RTL in 132 s (scan_en at 0, scan outputs left out), and
``frozen`` found the base layers, placement, pins, pin order and outline of
``5_final.def`` unchanged::

  PASS  equiv        6 of 6 items passed, 132 s
  PASS  frozen       5 of 5 items passed, 191 s
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 48

Sign-off counts 48 rerouted nets, three more than the 45 that the patch
touched. Which three nets the router also redrew was not looked up.

Not run here
------------

The whole sign-off of the ECO slice is part of the release run. No own
simulation of the routed ECO netlist was made beyond sign-off's.
