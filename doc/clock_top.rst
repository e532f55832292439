Top clock distribution
======================

The ``clk`` tree of the top is built in two parts. A trunk of fixed buffers
runs from the ``clk`` pin up the central channel to the middle of the spine
and along the spine to both end blocks. Branch buffers beside the trunk's
nodes feed the eight slice clock pins, the port registers of each end block,
the rest of each end block and the top's registers in the spine. The tree
builder then makes the leaf trees, first behind every clock gate and then
below every branch buffer, and a balance step delays the early branches so
that each one reaches its target arrival. The stage is
``flow/top/clock_trunk.tcl`` with ``flow/top/clock_gate_places.tcl``,
``flow/top/clock_leaves.tcl`` and ``flow/top/clock_balance.tcl``. It finds
the clock pin, the slices and their clock pins, the data ports, the clock
gates and the registers by query, and its settings are in
``flow/top/settings_clock.tcl``.

The ``tck`` tree is left to the builder. It reaches the 51 registers of the
TAP in the central channel (six of them on the falling edge) and the eight
``wrck`` pins of the slices.

``make route-top TOP_CLOCK=builder`` still builds the earlier tree, which
the builder grows from the ``clk`` pin alone (``runs/top_signoff_4.rst``).

Floorplan facts
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Place (um)
   * - ``clk`` pin
     - x = 466.1 on the bottom edge, in the central channel (x = 465.7 to
       477.4)
   * - Spine
     - y = 144.6 to 156.6, middle at y = 150.6
   * - Slice ``clk`` pins
     - x = 156.3, 380.1, 603.9 and 827.7, at y = 144.4 (lower row) and
       156.8 (upper row)
   * - End blocks
     - x = 0.2 to 29.8 and 913.2 to 942.8
   * - Top registers of ``clk``
     - 12,180, of which 832 are port registers (509 at the left end, 323 at
       the right); 3,686 hang from the centre node, among them the 20 gated
       branches of ``u_steer``

The slice clock pins stand 126.5 um from the left edge of every slice, so
they are not placed symmetrically about the middle of the die. The left pins
are 91.4 um and 315.2 um from the middle of the spine, the right pins
132.4 um and 356.2 um. The two end blocks are the same distance from the
middle.

Trunk
-----

.. list-table::
   :header-rows: 1

   * - Node
     - Site (um)
     - Drives
   * - Root
     - x = 471.5, y = 1.1
     - the channel wire, 149 um
   * - Centre
     - x = 471.5, y = 150.6
     - the spine wires to columns 1 and 2, the centre branch
   * - Column 1 and 0
     - x = 380.1 and 156.3
     - the next spine wire and the column's feed
   * - Column 2 and 3
     - x = 603.9 and 827.7
     - the same
   * - Left and right end
     - x = 24.0 and 919.0
     - the end block's two branches

Every node is a ``BUFx16f_ASAP7_75t_L``. The spine wire from the centre to
either end is 447.5 um long, in segments of 91.4, 223.8 and 132.3 um on the
left and 132.4, 223.8 and 91.3 um on the right, so both end nodes are reached
at nearly the same time. The cells are placed at their sites, legalized and
then held in place for the rest of the flow.

Each column node drives a feed (``BUFx12f_ASAP7_75t_L``) that drives the two
slice clock pins of its column, 12 um apart, and the column's branch buffer.
Delay put in front of the feed is shared by the slices and by the top's
registers of that column, so it adds nothing to the unshared clock path
between them.

Layers and tracks
~~~~~~~~~~~~~~~~~

The trunk is routed on M7 in the channel and on M6 in the spine, held to
those layers and to 1.2 times its span like the other tree nets. Counted on
the routed top of ``runs/top_signoff_4.rst`` every 0.5 um along the spine,
the worst cut (x = 437 um) has 156 of the 187 M6 tracks in use, and 24 more
run through the pads of the supply via stacks at y = 146.4, 149.4, 152.4 and
155.4 um. That leaves 17 tracks free, of which the trunk takes one. The M7
channel has at most 67 of its 182 tracks in use. The buses keep the free M6
tracks over the slices.

Branches
--------

Every register of the top hangs from one branch buffer
(``BUFx16f_ASAP7_75t_L``) beside its node:

.. list-table::
   :header-rows: 1

   * - Branch
     - Node
     - Sinks
   * - Column c
     - column c (through its feed)
     - the spine registers and clock gates nearest to column c along x
   * - Centre
     - centre
     - the spine and channel registers and clock gates nearest to the centre
       along x (x = 425.8 to 537.7 um), with the 20 gated branches of
       ``u_steer``
   * - Left port, right port
     - left end, right end
     - the registers of the data ports of that end (``desc0_*`` and
       ``rpt_*`` on the left, ``desc1_*`` on the right), with the clock gates
       that feed them
   * - Left end, right end
     - left end, right end
     - the other registers and clock gates of that end block

A port register is one that a data port on the die's left or right edge
reaches through logic alone, or one that drives such an output through logic
alone. No clock gate clocks both port registers and other registers.

The builder first makes a tree behind every clock gate, and then one below
every branch buffer, so that the second tree counts the insertion delay of
the gated trees and balances them against the plain registers of the branch.
Built in one call, the gated registers of a branch came up to 200 ps after
its plain ones (``runs/top_clock_2.rst``).

Before the trees are built, every clock gate of ``clk`` is moved to the
middle of the box of the registers that it clocks
(``flow/top/clock_gate_places.tcl``), and keeps the branch that the trunk
step gave it. The placer puts a gate next to its enable logic. The entry
gates of ``u_steer`` then stood at x = 468 um, at one end of registers that
reach from 428 to 656 um, and those of the report unit at x = 150 um, with
their registers from 38 to 152 um. Each such tree ran from one end of its
registers, and once routed the report unit's trees arrived 40 to 55 ps after
the other branches, which took the top's register skew to 113.3 ps
(``runs/top_clock_3.rst``).

Balance
-------

The balance step reads the arrivals on the placement estimate, at SS. The
slice pins get the latest natural arrival of the four columns, by pads in
front of each feed. The top's registers get the mean arrival at the slice
pins plus 246 ps, the mean arrival of a slice's own port registers behind its
pin (the reference pin of the slice's port budgets in its sign-off run), so
that the top's registers at a slice's pins are clocked like the slice's own.
Both port branches take that target too, so the two ends share one mean.

A branch short of its target gets a chain of ``BUFx4f_ASAP7_75t_L`` pads in
front of its buffer, about 17 ps each. The pad next to the buffer then takes
the size, between ``BUFx2`` and ``BUFx6f``, that brings the branch's mean
closest to the target. The ``u_steer`` gates hang from the centre node, the
earliest point of the trunk, so their branch is delayed instead of being the
latest.

Bounds
------

``clk``
~~~~~~~

*Unshared clock path.* Sign-off derates every delay by 5% early and late,
and removes the pessimism on the part of the clock path that the launch and
capture registers share. On a path between a top register and a slice
register, the setup check therefore pays 5% of each register's clock path
after the last cell that the two share. The period leaves 970 ps after the
30 ps of setup uncertainty, and a data path that fills it pays 48.5 ps of
derate. The clock's unshared part may cost no more than that, so the two
unshared parts together must not exceed 970 ps, for every pair of a slice
register and a top register on a path through that slice's pins. The tree
from the ``clk`` pin alone reached 1,152 ps (57.6 ps of cost), because its
branches to the slices and to their registers parted next to the root.

With the trunk, every register on a path through a slice's pins that stands
within the slice's column hangs from that column's branch, so the last shared
cell is the column's feed. The slice side is then the wire to the pin and the
slice's latest register (up to 284 ps at SS in its Liberty view), and the top
side is the branch buffer, its pads and its leaf tree, about 246 ps. The
registers beyond the column, in the end blocks or by the centre, share the
trunk up to the column node nearer the centre.

A first derivation took the slice's own 30 ps for the whole path, which
gives 600 ps. That bound can only be met if every register at a slice's pins
hangs from that slice's column, wherever it stands. Built that way, the
branch of column 3 reached from x = 463 um to the right end block, arrived
at 682 ps on the estimate and 886 ps at global route, and setup fell to
-307 ps (``runs/top_clock_2.rst``, trial 10).

*Port skew.* The specification limits the skew at the port registers to
50 ps. A register's latency is the midpoint of its early and late clock
arrival at its active edge, and the port skew is the distance of the
furthest port register from the mean latency of every ``clk`` sink of the
top. The sinks are the 12,180 registers and lock-up latches outside the
slices, without the clock gates. A port register is one that captures from
a data input with an input delay, or launches to an output with an output
delay, on a timed path (829 in the functional mode). On the release layout
the port registers sit later than the mean of the whole tree, by 12 ps at SS
and 28 ps at FF, and that offset makes up most of the figure. The tree is
held to 40 ps at SS, TT and FF, which keeps 10 ps for what later repair
moves.

``make check-clock`` measures the port skew in this way, on its own
extraction of the routed top. The router's own extractor reads the wires
differently: on its SPEF the port registers' clock arrives 18 ps earlier at
SS than on sign-off's, while the whole tree arrives only 7 ps earlier. The
check therefore extracts the routed DEF with OpenROAD and the kit's via
resistance (``scripts/check_clock_extract.tcl``), which gives the same
parasitics as sign-off's run. On the release layout both read 25.8 ps at SS
and 33.1 ps at FF, and 32.0 ps against 32.1 ps at TT
(``runs/port_skew_1.rst``). You can
therefore judge the 40 ps aim with ``make check-clock`` before a sign-off
run.

*Hold between branches.* The flow repairs hold to 11 ps on the router's
extraction, and the data inputs 15 ps further. On sign-off's extraction the
registers of the centre branch (``u_steer``) are clocked about 6 ps earlier
than on the router's at SS, and those of columns 2 and 3 about 9 and 15 ps
later. Hold paths from ``u_steer`` to the column registers then lose up to
21 ps at FF, while the worst scan hops within one branch lose about 1 ps.
``make check-clock-hold`` compares the two readings class by class
(``runs/port_skew_1.rst``).

*Slice pins.* The slice budgets split each boundary cycle into 600 ps for the
top and 400 ps for the slice, each counted from the mean clock arrival at the
level's own port registers. The split holds only while the top's registers at
a slice's pins are clocked like the slice's own port registers. Setup has
more than 400 ps to spare on both sides of the budget table, so the offset is
bounded by hold. The shortest lane input and record output paths take about
60 ps at FF. Less the 8 ps of hold uncertainty and the OCV on the unshared
part, a mean offset of 50 ps either way leaves hold repair a few cells at the
pins, which are expected. So the mean arrival of the top's registers at a
slice's pins must lie within 50 ps of the mean arrival of that slice's port
registers.

*Top register skew.* With the slice pins matched, the previous bound puts the
top's registers at every slice within 50 ps either way of one target, so the
top's registers are bounded to 100 ps of skew.

For the whole tree, the slice registers come after their pins by the slice's
own tree, so its insertion is the slice pins' arrival plus up to 284 ps, and
its skew is the spread between the earliest slice register and the latest top
register. Both are reported, and the bounds above apply to them.

``tck``
~~~~~~~

``tck`` runs at 40 ns, and its port budgets count from the mean arrival at
the TAP's port registers, so setup is never at stake. Hold is: the wrapper
serial path from a slice's ``wso`` through the top's mux to the next slice's
``wsi`` takes about 60 ps at FF, and 5% OCV on 500 ps of unshared clock on
each side costs 50 ps of it. So the ``tck`` insertion is bounded at 500 ps,
and the skew at 100 ps, with each slice's ``wrck`` pin counted at its
arrival plus the slice's latest ``wrck`` register. Above 50 ps, hold repair
is expected.

Options
-------

.. list-table::
   :header-rows: 1

   * - Option
     - Taken
     - Reason
   * - Wider rule on the trunk nets
     - no
     - tried at twice the width and spacing: in the full spine the router
       took parts of the trunk to M4, the slews reached 296 ps and setup fell
       to -312 ps at global route (``runs/top_clock_2.rst``)
   * - Trunk cells
     - ``BUFx16f`` at every node, no repeaters between nodes
     - ``BUFx24`` was 20 ps slower to the far columns on the estimate, and
       repeaters every 120 um added about 30 ps a stage for less wire delay
   * - SLVT trunk cells
     - no
     - the back end reads LVT and RVT only; the 25% share allows them, but the
       gain of a few picoseconds a stage does not change the balance
   * - Builder's tree from ``clk``
     - no
     - it splits the trunk near the root, so the unshared paths across the
       slice pins reach about 1,350 ps (``runs/top_clock_1.rst``)
   * - Gate trees with a buffer at least every 60 um
     - no
     - the report unit's trees came 24 ps sooner, but the left port branch
       was slowed by routing with no pads to give, and the port skew at FF
       reached 45.2 ps (``runs/release_1_1_2.rst``)
   * - Every branch built 40 ps above its target, for the routed trim
     - no
     - the branch means came within 29 ps, but the spread inside the gated
       groups stayed, and the register skew was 115.8 ps
       (``runs/release_1_1_2.rst``)
   * - Copies of clock gates
     - no
     - the builder made none when the gated trees are built first
