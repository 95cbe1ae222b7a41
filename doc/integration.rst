eam_cluster integration notes
=============================

The cluster is a hard block in the shape of an L. Its bounding box is 526.608 x
365.040 um, and the 64.638 x 92.610 um notch at its southwest corner is left
for the fabric router, which takes the cluster's fabric ports on the notch's
north edge. Nothing of the cluster is drawn in the notch on any layer. These
notes describe the layout that ``make handoff`` hands over: run cluster-39
(layout of commit afd123c), which sign-off passed with 29 checks, with the
tiles of run tile-12 (commit 2db741f). Every figure below comes from those two
runs' sign-off, or from the flat timing and scan runs on them that the text
names. Pin positions come from ``make pin-map`` on that layout, which writes
the position, layer and size of every pin into the eam_cluster pin map. The
ports' meaning is in the Turku-FC interface document.

Power
-----

The cluster takes VDD and VSS on M9 alone. Each net has 25 straps running north
to south, 1.6 um wide and 21.6 um apart, with a VSS strap centred 2.0 um from
the west edge of each 21.6 um step and its VDD strap 3.2 um east of it. Each
pin is exactly the shape of its strap. The 22 pairs east of the notch run the
full height of the die. The three pairs above the spine start at the first M8
strap of their net above the notch (y = 111.36 um for VSS and 114.56 um for VDD)
and run to the north edge.

Below M9 the cluster has its own grid, which the chip does not see:

======  ==========  ===============  ========  ==================================
layer   direction   width (um)       pitch     role
======  ==========  ===============  ========  ==================================
M1, M2  rails       0.018            0.54      standard cell rows
M5      vertical    2 x 0.12         5.4       spine and channels
M6      horizontal  0.288            5.4       spine and channels
M7      vertical    0.544            10.8      spine, and down to the tiles' M6 pins
M8      horizontal  1.6              21.6      cluster distribution
M9      vertical    1.6              21.6      the cluster's supply pins
======  ==========  ===============  ========  ==================================

The chip's grid meets the cluster only on the M9 pins. The M8 straps reach the
east and west edges of the die, but they are not pins, and the chip must not
connect to them or run its own M8 across the block. Every M9 strap touches the
north edge and the 22 pairs east of the notch also touch the south edge, so
chip straps on M9 at the same x (pitch 21.6 um, offset 2.0 um from the
cluster's origin for VSS and 5.2 um for VDD) join them by abutment at either
edge. The layer above M9 holds nothing of the cluster, and the hand-off LEF
leaves it free, so chip straps there can also reach the pins with vias.

The static drop limit is 3% per rail, shared between the levels by the
specification's power grid section. The cluster's share is measured from its
M9 pins with ideal supplies there, and the tile's from its own M6 pins.

=======  =====  ====================  ==========================
level    limit  measured              run
=======  =====  ====================  ==========================
tile     1.0%   0.22% VDD, 0.23% VSS  tile-12, commit 2db741f
cluster  2.0%   1.09% VDD, 1.02% VSS  cluster-39, commit afd123c
chip     none   not measured
=======  =====  ====================  ==========================

The two shares use up the whole 3%, so no share is set aside for the chip's own
grid down to the cluster's pins. As measured, a cell in a tile sees at most
1.31% on VDD and 1.26% on VSS, which leaves the chip 1.69% at the worst point.

Clocks
------

``clk`` (889 ps) enters on the north edge at x = 64.572 um, on M5 right above
the spine's east end, and ``ring_clk`` (10 ns, asynchronous to ``clk``) enters
at x = 17.772 um. Both are driven by a BUFx4_ASAP7_75t_R in the constraints. The
tiles' tree is drawn by script and the spine's registers are fed from its trunk,
as the specification's clock tree section describes, so one port feeds every
compute register of the cluster.

The chip sees the insertion delay as the mean arrival at the cluster's own
registers, which is also the point the port budgets count from. Port-register
skew is the largest distance of a register on a port path from that mean (for
``clk`` at most 44.45 ps, which is 5% of its period). Both come from sign-off's
clocks check, in ps.

========  ======  =====  ==================
clock     corner  mean   port-register skew
========  ======  =====  ==================
clk       SS      595.5  33.7
clk       TT      460.4  26.2
clk       FF      384.0  22.4
ring_clk  SS      164.7  9.5
ring_clk  TT      120.0  7.0
ring_clk  FF      95.8   5.8
========  ======  =====  ==================

Counted flat, with the tiles' own netlists and parasitics
(``scripts/flat_timing.sh`` on runs cluster-39 and tile-12), the late ``clk``
arrivals at SS run from 615.4 to 669.0 ps at the spine's flops, from 635.1 to
721.1 ps at the tiles' flops and from 622.8 to 665.6 ps at the SRAMs, a spread
of 105.7 ps against the specification's 100 ps; at FF the spread is 68.7 ps.
TT was not run flat. Inside a tile the tree adds 240.7 ps of insertion at SS
with 37.3 ps of skew (run tile-12's sign-off).

Resets
------

``rst_n`` resets the compute domain and ``ring_rst_n`` the ring node, both
active low. Each is released through a two-flop synchronizer in its own
domain, and reaches the other domain through a second synchronizer.
``ring_rst_n`` may be asserted at any time; the ring outputs fall at a
``ring_clk`` edge after it. ``rst_n`` gates ``fab_in_ready`` and
``fab_out_valid`` directly, so that no fabric word moves once it is low, and so
while the router runs it must come from a register on ``clk`` and change within
200 ps after a rising edge, both when it falls and when it rises. With ``clk``
stopped it may change at any time. The constraints give ``rst_n`` that 200 ps
(0 ps for ``-min``) against the mean ``clk`` arrival and time its paths to the
two fabric ports with their 355 ps budget. Into the registers, which take both
resets as asynchronous, ``rst_n`` has 1,089 ps from the same reference (one
compute cycle after its budget) and ``ring_rst_n`` 889 ps, without a hold
check. ``rst_n`` enters on the north edge at x = 25.260 um, beside the ring
pins.

Each reset must stay low for at least 40 ns, which is four ``ring_clk`` cycles
and 45 ``clk`` cycles (specification, section Clocks, resets and crossings).
The two may be released in either order. At power-up both are released, and the
ring master then writes the configuration and commits it, since ``fab_in_ready``
stays low until a committed configuration has reached the tiles. After a compute
reset alone the ring node sends the committed configuration again by itself.
After a ring reset the ring master holds ``ring_in_valid`` low for the first
two ``ring_clk`` cycles after the first rising edge that follows the release,
since the node ignores a packet that starts earlier (interface, section
Cluster ports).

Fabric ports
------------

The 260 fabric ports sit on the notch's north edge on M5, inputs from the west
and outputs after them. Their budget is 355 ps outside the cluster for a
``-max`` delay and 0 ps for a ``-min`` delay, counted from the mean ``clk``
arrival at the registers. The constraints assume a BUFx4_ASAP7_75t_R driving
each input and 4 fF on each output. The reference register's arrival, which
the hand-off constraints name, is measured by ``make pin-map`` in the same way
as sign-off measures it.

======  ============================================================  =====  =====
corner  reference register                                            early  late
======  ============================================================  =====  =====
SS      ``u_output.g_row[3].g_component[4].component_q[41]$_DFF_P_``  557.1  633.8
FF      ``u_output.g_row[2].g_component[0].component_q[34]$_DFF_P_``  359.9  408.0
======  ============================================================  =====  =====

A ``-max`` budget counts from the late arrival and a ``-min`` budget from the
early one. For example, at SS a fabric input must reach its pin within
633.8 + 355 = 988.8 ps of the ``clk`` edge at the clock port, and it must not
change before 557.1 ps. Sign-off's constraints chose the same two registers,
with mean arrivals of 595.5 ps and 384.0 ps, and the hand-off SDC of each
corner names the register of its row.

Configuration ring
------------------

Clusters are chained on the ring. The ``ring_out_valid`` and ``ring_out_data``
pins of one cluster drive ``ring_in_valid`` and ``ring_in_data`` of the next.
Every cluster of a ring must run on the same ``ring_clk``, because a hop is
timed as one synchronous path. The ring has no flow control, and each cluster
registers every word once, so a word takes one ``ring_clk`` cycle a cluster.
The ring pins lie together on the north edge between x = 17.772 and 25.164 um.

Each ring input and output has a budget of 4.5 ns outside the cluster
(``-max``) and 0 ns (``-min``) against the mean ``ring_clk`` arrival, with a
BUFx4_ASAP7_75t_R driving the inputs and 10 fF on the outputs. Each cluster
may therefore take 5.5 ns for its side of a hop, 11 ns for both sides, so the
budgets alone don't close a hop in one 10 ns cycle. The chip times each hop
with the clusters' timing models and its own wire. The 0 ns ``-min`` budgets
leave nothing for skew between the ``ring_clk`` arrivals of two neighbours,
so the hop's hold check must cover it.

Scan
----

There are 40 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chain
``8r + k`` runs through chain ``k`` of every tile of row ``r``, west to east.
Chains 32 to 37 are the spine's compute chains and 38 and 39 its ring chains.
Every chain inverts at each flop, as the interface document's scan section
describes.

=======  =================================  ========  =========================================
chains   flops                              clock     ``scan_out`` pin
=======  =================================  ========  =========================================
0 to 31  1,200 (k = 0 to 6), 1,203 (k = 7)  clk       east edge, level with the row's last tile
32       995                                clk       north edge
33 - 37  996                                clk       north edge
38       292                                ring_clk  north edge
39       293                                ring_clk  north edge
=======  =================================  ========  =========================================

Every ``scan_in`` pin and ``scan_en`` are on the north edge. The lengths are
from the chain reports of runs tile-12 and cluster-39, and all 40 chains shift
with those lengths in ``scripts/scan_shift.py --level cluster`` on run
cluster-39.

Scan shift runs both clocks at 10 ns. In shift mode every ``scan_in`` and
``scan_out`` has 4.5 ns outside the cluster (``-max``) and 0 ns (``-min``)
against its chain's clock, and sign-off passes with 2.37 ns of setup slack at
SS and 3.2 ps of hold slack at FF. Loading the longest chain takes 1,203 cycles,
that is 12.03 us. The func-mode budgets of the scan ports, and which of them are
false paths, are in the pin map's budget table. ``scan_en`` may only change
while both clocks run at 10 ns, and then within the same 4.5 ns as the other
scan ports.

Hand-off views
--------------

``make handoff`` writes the views of this layout into ``build/handoff``; the
hand-off document lists each file and what it holds.

=============  ========================================================================  ===================================
view           files                                                                     corners
=============  ========================================================================  ===================================
layout         ``eam_cluster.gds`` (tiles and cells merged, SRAMs as the kit's boxes)    none
abstract       ``eam_cluster.lef``                                                       none
netlist        ``eam_cluster.v``, ``eam_tile.v``                                         none
parasitics     ``eam_cluster.spef``, ``eam_tile.spef``                                   one extraction for all three
timing models  ``eam_cluster_{slow,typical,fast}.lib``                                   SS, TT, FF
constraints    ``eam_cluster_{func,shift}_{slow,typical,fast}.sdc``                      SS, TT, FF, each with its reference
tile           ``eam_tile.lef``, ``eam_tile.gds``, ``eam_tile_{slow,typical,fast}.lib``  SS, TT, FF
=============  ========================================================================  ===================================

The abstract's obstructions cover the L and leave the notch and the layer above
M9 free. The cluster's standard cells are LVT and SLVT but for eleven RVT cells
on hold paths (six buffers, an inverter and four scan flops); the tile's are LVT
and SLVT.

Not checked
-----------

The kit has no antenna rules, so sign-off's antenna check had nothing to judge.
Sign-off's DRC ran its deck on 393 of the die's 1,961 windows, and its LVS
traced the GDS's metal and vias to the cells' pins, the tiles' included, without
device extraction, since the kit has no LVS deck. The SRAMs have only a typical
timing view, so paths through them are estimates with 10% derates.

The table gives every row of the sign-off pending list, ``signoff/pending``.
None of them is a sign-off check: each is a check of the project's own.

=================  ===============================================================================
pending row        state on runs cluster-39 and tile-12
=================  ===============================================================================
``flat_timing``    every hop and the whole design close in func and shift at SS and FF (setup
                   +0.9 ps inside tile (2,0), hold +9.1 ps at SS; hold +3.2 ps at FF), but the
                   ``clk`` arrivals spread over 105.7 ps at SS against 100 ps (see Clocks)
``hier_flat``      the hierarchical sign-off is optimistic against flat timing by up to 14.9 ps
                   of setup and 65.4 ps of hold at SS (10.2 and 36.4 ps at FF), at 5,465 of 10,630
                   paths beyond 5 ps; the tile's views carry nominal checks and the late
                   clock-to-output arc alone
``handoff``        the cluster's models are within 5 ps of flat timing at 482 of 533 port checks at
                   SS (largest +24.8 ps, ``fab_in_data[120]`` hold) and 486 of 533 at FF (largest
                   +11.3 ps); the hand-off document lists the ports outside
=================  ===============================================================================

Open points
-----------

* No share of the 3% drop is set for the chip's grid.
* The flat ``clk`` spread at SS exceeds 100 ps, and the hierarchical timing
  is optimistic against flat timing (table above). Flat at SS, every hop keeps
  at least 31.4 ps of setup and 12.8 ps of hold.
* The hand-off has one parasitics file, because the kit has one extraction
  rule set.
