Top placement closure
=====================

These rounds took the placed top (``make place-top``) from its first miss to
1.0 GHz at SS. Every figure is setup at SS with ideal clocks and placement
parasitics, on the slice abstract without a timing view, so all of them are
estimates. After each RTL change ``make test-top-unit`` and ``make bench-all``
passed before the next placement.

Starting point
--------------

The first placement of the real top missed by -141.9 ps WNS and -3.07 ns TNS
over 98 endpoints. The worst path left the reset synchronizer at the centre
and crossed the die through the gate that held ``desc0_ready`` low in reset:

::

   Startpoint: u_reset.chain[1]$_DFF_PN0_
   Endpoint: desc0_ready (output port clocked by clk)
     451.2 ^ rebuffer3409/Y (INVx2_ASAP7_75t_L)
     611.9   data arrival time
    -141.9   slack (VIOLATED)

The same flop failed ``desc1_ready`` (-79.1 ps), ``rpt_tvalid`` (-27.4 ps) and
31 endpoints in ``u_report`` behind ``rpt_tvalid``. The other 64 endpoints
lay inside ``u_steer``, worst ``u_steer.pending0`` to ``u_steer.head1[49]``
(-91.6 ps), where the issue decision selected the head's next entry and
enabled the pair buffer's 2,912 flops.

Round 1
-------

Each end got a reset synchronizer of its own (``u_reset_left``,
``u_reset_right``). Its second stage clears ``ready_q`` of the ingress and
``tvalid_q`` of the report unit asynchronously, so both ports leave a flop
with nothing after it and still fall as ``rst_n`` asserts. The configuration
and report units register their reset locally, and ``RESET_WAIT`` went from
242 to 241 so that ready still rises 256 cycles after ``rst_n``. In the steer
unit every arrival is now written into the pair buffer, and a pair that goes
straight to the head frees its slot at once, so the buffer's writes no longer
wait for the issue decision. The entries and the head are written through
clock gates. The reset paths were gone, but the placement gave -130.6 ps and
-4.27 ns over 103 endpoints: 79 inside ``u_steer`` (``count`` to
``target1``, where the zero test of the count had been folded into the read
mux's decode), 15 from the head to ``u_config.message_data`` through the
register read mux, 7 on the report buffer and 2 on the configuration unit's
local reset.

Round 2
-------

The steer unit's read pointer became one-hot, with one copy for each lane
half, and the zero test of the count became a register, also one per half.
The configuration unit registers the address of a read and selects the data a
cycle later, and the report buffer writes each entry through a clock gate.
The result was -119.1 ps and -0.35 ns over 8 endpoints. Seven of them ended
at flops of ``u_config`` that legalization had moved far from their logic.
Global placement had left 529 cells over the slices, where there are no rows,
and legalization moved them by up to 101 um. The worst,
``u_config.interval[13]``, went from (394.7, 228.2) to the channel at
(466.8, 227.9), 75 um from its logic in the spine, and drove that wire with a
423 ps slew. The cells were pushed off the spine because the placer swelled
them for the spine's horizontal routing demand. Draws with three seeds on the
same netlist show the effect:

.. list-table::
   :header-rows: 1

   * - Placement
     - Seed 1 (ps)
     - Seed 2 (ps)
     - Seed 3 (ps)
   * - Flow settings
     - -119.1
     - +38.6
     - -37.3
   * - No swelling of cells
     - +63.6
     - +56.3
     - +36.6

A trial global route of the seed 1 placement without swelling ended with no
overflow, 7.3% of the routing resources used and 3.3% of the die above the
detailed router's fill, against 7.9% and 2.7% with the flow settings.

Round 3
-------

The flow now places with ``-routability_max_inflation_ratio 1.0``
(``place_max_inflation`` in ``flow/top/settings.tcl``). Two logic paths that
the seeds had shown near the limit were shortened. ``ACCEPTED`` adds the
issued packets of the cycle before, so its 64-bit add starts from a flop.
The read's data is selected a cycle late too, so a read still counts every
packet before it. The
steer unit classifies each pair as it arrives and stores the class bits with
the entry. Every ``clk`` path then met, the worst at +103.0 ps, but the
asynchronous group failed by -276.3 ps and -1.65 ns over 8 endpoints:
``rst_n`` to ``u_reset_right.chain[*]/RESETN`` against its 1000 ps bound. The
placer had put the end synchronizers at x = 150 um and 830 um, and the buffer
tree of ``rst_n`` ran 37 stages deep from the pin through the centre to the
right.

Round 4
-------

The chain and spine flops of each end's synchronizer are now fixed halfway
between the end block and the centre (x = 243.2 um and 699.8 um), beside the
hold repeaters. Their second stage reaches the port registers of its end over
a clk-timed recovery path. The placement met with +120.4 ps. Over three
seeds it gave +120.4, +97.9 and +73.9 ps with a largest displacement of 19 um,
while the flow's former setting gave -2.4, -107.8 and -33.5 ps with 65 to
79 um on the same netlist. After a
last RTL change that moved each pair-buffer entry's flops into its own
generate block (no change of function), the placement gave:

::

   worst slack max 129.4
   tns max 0.0
   violating setup endpoints: 0

In that placement ``rst_n`` reaches the synchronizers in at most 647 ps
(367 ps of slack against the 1000 ps bound), and the recovery path from
``u_reset_left`` to ``u_ingress0.ready_q`` has 316 ps of slack.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Top cells after repair
   * - Start
     - first placement
     - -141.9
     - -3.07
     - 98
     - 40,418
   * - 1
     - reset synchronizer for each end, pair buffer written on arrival
     - -130.6
     - -4.27
     - 103
     - 36,577
   * - 2
     - one-hot reads, reply data a cycle late, report buffer gates
     - -119.1
     - -0.35
     - 8
     - 34,685
   * - 3
     - no swelling of cells, ``ACCEPTED`` a cycle late, stored classes
     - -276.3
     - -1.65
     - 8
     - 33,787
   * - 4
     - end synchronizers fixed halfway to the centre
     - +129.4
     - 0
     - 0
     - 33,877

Synthesis went from 32,776 cells and 11,940 flops to 28,397 cells and 12,199
flops (45 with an asynchronous clear, 49 clock gates), 5,126 um2. The flops
in the pair buffer and the report buffer now sit behind clock gates instead
of enable muxes. The early sign-off run on the placed DEF passes every check
it makes (SIGNOFF PARTIAL, its best verdict).

Not checked
-----------

Hold, clock trees and the other corners were not run. A trial global route
of the final placement ends with no overflow, but its parasitics give
-95.1 ps over 29 endpoints before any tree or timing repair (-39.2 ps on the
round 4 netlist). The worst are the steer unit's head select
(``u_steer.buffered[1]`` to ``u_steer.head1``), the report unit's beat
select, the hold decision and the register read's credit count. Nine
pins still exceed the 320 ps slew limit. All of them are driven by slice
outputs (``lane*_credit``, ``wso``), which have no driver model until the
slice's Liberty is read.
