Top clock tree: routed nets held short, no non-default rule
============================================================

The routed top of ``top_route_3.rst`` (build 7) met timing, but its clock
tree did not look like the one that the tree stage had built. With the
routed and extracted wires of the flow, the top's 12,148 registers were
clocked between 690.4 and 927.0 ps at SS, a spread of 236.6 ps, where the
tree stage's estimate had 591 to 618 ps (27 ps). The slice clock pins came
at 419.5 to 455.3 ps against 338 to 354 ps. The project's clock check had not
shown it: it ran on the tree stage's estimate, and it took half a period off
every arrival over 500 ps, which put the top's registers at 91 to 354 ps.
That check is corrected (commit ``6d58572``) and now reads the routed top.

Cause
-----

The late registers were those of ``u_steer`` and the centre of the spine.
Tracing the latest one (``u_steer.g_entry[0].entry[111]``) showed each stage
of its path slower than at the tree stage, and three nets far longer than
their span::

   net                      pins   span     routed
   clknet_2_3__f__13634_       4    44 um   239 um (M7 213 um)
   clknet_0__13634_            5   185 um   497 um (M7 266 um)
   clknet_4_1_0_clk            3   233 um   369 um (M7 137 um)

M7 runs across the spine, so these wires left the 12 um spine over the
slices and came back. Over all 944 clock nets the routed length exceeded the
span by 16,787 um. The tree builder had given every level of the tree a
non-default rule with double spacing, as it does where blocks cover most of
the core, and the spine's M4 and M6 tracks could not hold those nets next to
the top's horizontal buses. Since wire delay grows with the square of the
length, the detours cost up to 120 ps on a path.

Trials
------

Each trial ran from the scan database of build 7 to the final database, with
the flow's extraction. Arrivals are at SS at the top's registers.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Global route setup
     - Final setup / hold (FF)
     - Registers clocked
     - Slice clock pins
   * - build 7
     - as routed in ``top_route_3.rst``
     - -51.5 ps
     - +22.7 / +5.1 ps
     - 690.4 to 927.0 ps (236.6 ps)
     - 419.5 to 455.3 ps
   * - 1
     - tree nets held to 1.2 times their span plus 20 um
     - (stopped there)
     - not run
     - some nets shorter, the estimate unchanged
     -
   * - 2
     - as 1, rule on the root levels only
     - -314.7 ps
     - -202.9 / +11.1 ps
     - 591.9 to 737.9 ps (146.0 ps)
     - 350.1 to 384.8 ps
   * - 3
     - as 1, no rule
     - -65.6 ps
     - +21.5 / +6.6 ps
     - 600.4 to 743.3 ps (142.9 ps)
     - 354.1 to 389.0 ps
   * - 4
     - as 3, tree nets on M6 and M7
     - -88.9 ps
     - +23.4 / +10.9 ps
     - 601.7 to 732.1 ps (130.4 ps)
     - 357.7 to 387.9 ps
   * - 5
     - as 3, clock wire values set from the extracted tree
     - tree unchanged
     - stopped
     -
     -
   * - 6
     - as 4, clock gates may be copied
     - same as 4
     - same as 4
     - same as 4
     - same as 4
   * - 7
     - as 4, routed trees evened out by skew instead of slack
     - same as 4
     - same as 4
     - same as 4
     - same as 4
   * - 8
     - as 4, register nets held to twice their span plus 20 um
     - -88.9 ps
     - +23.5 / +10.3 ps
     - same as 4
     - same as 4

Trial 4 went into the flow (commits ``1a65881`` and ``2a71e79``); ``make``
rebuilt it with the same figures, and with 44,178 cells against 45,044. The
routed length over the span fell to 8,925 um in all. The tree builder prices
clock wires by their layers, so trial 5 built the same tree. Trials 6 and 7
changed nothing: no gate was worth a copy, and no round of evening was kept.

What stays open
---------------

The top's registers still spread over 130.4 ps routed against 27 ps at the
tree stage. The rest of the spread lies in the gated branches of
``u_steer``, whose ICG sits at one end of 150 um of registers, four levels
above them, in the densest part of the spine. The top's registers are
balanced against the latest register of each slice (pin plus about 250 ps
from the slice's Liberty), so their insertion delay of 732.1 ps cannot come
within the 300 ps that was derived for the slice's tree. Both stay in
``signoff/pending`` (``top_clock``). The whole sign-off run of this layout is
``top_signoff_4.rst``.
