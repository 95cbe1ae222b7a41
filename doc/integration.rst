eam_cluster integration notes
=============================

The cluster is a hard block in the shape of an L. Its bounding box is 526.608 x
365.040 um, and the 64.638 x 92.610 um notch at its southwest corner is left
for the fabric router, which takes the cluster's fabric ports on the notch's
north edge. Nothing of the cluster is drawn in the notch on any layer. These
notes describe the signed-off layout of run cluster-34 (commit fa4a0ff), and
every figure below comes from that run unless the text names another. Pin
positions come from ``make pin-map`` on that layout, which writes the position,
layer and size of every pin into the eam_cluster pin map. The ports' meaning is
in the Turku-FC interface document.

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
edge. Straps on the layer above M9 could reach the pins with vias from above,
but the abstract LEF blocks every layer over the whole block (see open points).

The static drop limit is 3% per rail, shared between the levels by the
specification's power grid section. The cluster's share is measured from its
M9 pins with ideal supplies there, and the tile's from its own M6 pins.

=======  =====  ====================  ==========================
level    limit  measured              run
=======  =====  ====================  ==========================
tile     1.0%   0.23%                 tile-09, commit bcdd2ad
cluster  2.0%   1.13% VDD, 0.97% VSS  cluster-34, commit fa4a0ff
chip     none   not measured
=======  =====  ====================  ==========================

The two shares use up the whole 3%, so no share is set aside for the chip's own
grid down to the cluster's pins. As measured, a cell in a tile sees at most
1.36% on VDD, which leaves the chip 1.64% at the worst point.

Clocks
------

``clk`` (889 ps) enters on the north edge at x = 64.572 um, on M5 right above
the spine's east end, and ``ring_clk`` (10 ns, asynchronous to ``clk``) enters
at x = 17.772 um. Both are driven by a BUFx4_ASAP7_75t_R in the constraints. The
tiles' tree is drawn by script and the spine's registers are fed from its trunk,
as the specification's clock tree section describes, so one port feeds every
compute register of the cluster.

The chip sees the insertion delay as the mean arrival at the registers, which is
also the point the port budgets count from. Spread is the range of arrivals at
the cluster's own registers, where the tiles are timed by their Liberty views,
and port-register skew is the largest distance of a register on a port path from
the mean (for ``clk`` at most 44.45 ps, which is 5% of its period).

========  ======  =====  ======  ==================
clock     corner  mean   spread  port-register skew
========  ======  =====  ======  ==================
clk       SS      634.2  55.6    31.7
clk       TT      486.4  42.2    23.6
clk       FF      402.5  40.1    22.5
ring_clk  SS      164.6  17.2    8.7
ring_clk  TT      119.9  13.4    6.8
ring_clk  FF      95.6   11.5    5.9
========  ======  =====  ======  ==================

All values are in ps, from run cluster-34's sign-off. Counted flat, with the
tiles' own flops, the compute registers spread over 85.9 ps at SS and 54.7 ps at
FF (``scripts/flat_timing.sh`` on run cluster-33's layout, which run cluster-34
keeps). Inside a tile the tree adds 241 ps of insertion at 37 ps of skew (run
tile-09).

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
two fabric ports with their 355 ps budget; into its synchronizers both resets
get one compute cycle (889 ps) and no hold check.

Each reset must stay low for at least 40 ns, which is four ``ring_clk`` cycles
and 45 ``clk`` cycles (specification, section Clocks, resets and crossings).
The two may be released in either order. At power-up we release both and then
write the configuration over the ring and commit it, since ``fab_in_ready``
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
SS      ``u_output.g_row[0].g_component[4].component_q[29]$_DFF_P_``  593.9  674.6
FF      ``u_output.g_row[3].g_component[2].component_q[19]$_DFF_P_``  377.6  427.3
======  ============================================================  =====  =====

A ``-max`` budget counts from the late arrival and a ``-min`` budget from the
early one. For example, at SS a fabric input must reach its pin within
674.6 + 355 = 1029.6 ps of the ``clk`` edge at the clock port, and it must not
change before 593.9 ps. Sign-off chose the same two registers, with mean
arrivals of 634.2 ps and 402.5 ps.

Configuration ring
------------------

Clusters are chained on the ring. The ``ring_out_valid`` and ``ring_out_data``
pins of one cluster drive ``ring_in_valid`` and ``ring_in_data`` of the next.
Every cluster of a ring must run on the same ``ring_clk``, because a hop is
timed as one synchronous path. The ring has no flow control, and each cluster
registers every word once, so a word takes one ``ring_clk`` cycle a cluster.
The ring pins lie together on the north edge between x = 17.772 and 25.260 um.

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
32       880                                clk       north edge
33       821                                clk       north edge
34       1,040                              clk       north edge
35, 36   1,075                              clk       north edge
37       1,076                              clk       north edge
38       291                                ring_clk  north edge
39       292                                ring_clk  north edge
=======  =================================  ========  =========================================

Every ``scan_in`` pin and ``scan_en`` are on the north edge. The lengths are
from the chain reports of the tile and of run cluster-34's ECO, and all 40
chains shift in ``scripts/scan_shift.py --level cluster`` on run cluster-34.

Scan shift runs both clocks at 10 ns. In shift mode every ``scan_in`` and
``scan_out`` has 4.5 ns outside the cluster (``-max``) and 0 ns (``-min``)
against its chain's clock, and sign-off passes with 4.9 ns of setup slack at SS
and 4.5 ps of hold slack at FF. Loading the longest chain takes 1,203 cycles,
that is 12.03 us. The func-mode budgets of the scan ports, and which of them are
false paths, are in the pin map's budget table. ``scan_en`` may only change
while both clocks run at 10 ns, and then within the same 4.5 ns as the other
scan ports.

Hand-off views
--------------

``make cluster-handoff`` writes the views of the signed-off layout into
``build/handoff/eam_cluster``.

=============  ======================================================================  =========================================
view           files                                                                   corners
=============  ======================================================================  =========================================
layout         ``eam_cluster.gds`` (tiles and cells merged, SRAMs as the kit's boxes)  none
abstract       ``eam_cluster.lef``                                                     none
netlist        ``eam_cluster.v``, ``eam_tile.v``                                       none
parasitics     ``eam_cluster.spef``, ``eam_tile.spef``                                 one extraction (the kit has one rule set)
timing models  ``eam_cluster_slow.lib``, ``eam_cluster_fast.lib``                      SS (0.63 V, 100 C), FF (0.77 V, 0 C)
constraints    ``eam_cluster_func.sdc``, ``eam_cluster_shift.sdc``                     reference register chosen at SS
=============  ======================================================================  =========================================

The hand-off is being extended with a typical Liberty model, parasitics for
each corner and the tile's abstract. This table is completed when those views
are written.

=========================  =======  =======
view                       files    corners
=========================  =======  =======
typical timing model
parasitics at each corner
tile abstract
=========================  =======  =======

Not checked
-----------

The kit has no antenna rules, so sign-off's antenna check had nothing to judge
(run cluster-34). It also lists no rebuilt views and no faults.

The table gives every row of the sign-off pending list. All but the last belong
to the frozen design's own sign-off (run cluster-20), and the layout we hand
over passes each of those checks in run cluster-34.

===================================  ============================================================
pending row                          state in run cluster-34
===================================  ============================================================
``cluster:slack:setup/func/SS``      passes, +4.5 ps (frozen design -76.7 ps)
``cluster:slack:hold/func/FF``       passes, +4.5 ps (frozen design -0.7 ps)
``cluster:slack:hold/shift/FF``      passes, +4.5 ps (frozen design -0.7 ps)
``cluster:electrical:slew/*``        passes, no pin over (frozen design 80 at SS)
``cluster:constrained:endpoints/*``  passes, the 281 scan inputs are removed
``cluster:record``                   the ECO's record row is written (the frozen design has none)
``flat_timing``                      open, see below
===================================  ============================================================

Flat timing of the whole cluster, with the tiles' own netlists and parasitics,
misses setup at SS in func mode by 38.4 ps on 12 scan port paths into tile
(3,0)'s chains, the worst from ``scan_in[28]`` (run cluster-33's layout, which
run cluster-34 keeps). These paths carry data only while ``scan_en`` is high,
that is at 10 ns in shift mode, where flat timing passes at SS and FF.

The SRAMs have only a typical timing view, so paths through them are
estimates with 10% derates.

Open points
-----------

* The abstract LEF is the block's bounding box with an obstruction on every
  layer over all of it, the notch and the layer above M9 included. With it the
  router cannot be placed in the notch, and the supply pins can only be reached
  by abutment on M9.
* No share of the 3% drop is set for the chip's grid.
* The hand-off has no typical timing model and only one parasitics file.
* The hand-off constraints are written with the flow's setting that leaves
  ``scan_en`` free (355 ps against ``clk``, 4.5 ns against ``ring_clk``, a
  multicycle of 11 cycles for setup and 10 for hold). Sign-off reads the
  constraints without it, so the two time ``scan_en`` differently.
