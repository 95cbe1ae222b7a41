Cluster run 12: first clock tree of the cluster
===============================================

Run 12 took the cluster, placed with the routed tile's views (run tile-09),
through scan stitching and the clock tree, and into global route. Before it,
three trials on a copy of the placed database decided how the tree is built.

Trials
------

The tree builder, given everything at once, put the twelve tile clock pins
and the 72 clock gates on one macro tree and then balanced the registers
against it with 170 delay buffers. Clock arrival at SS, rising edge, mean of
early and late::

    tile clock pins       499 to 554 ps
    spine registers       750 to 861 ps (mean 788)
    [INFO CTS-0036]  inserted 168 delay buffers

With the tiles detached, it built the spine's tree alone at 168 to 233 ps.
Asked for the twelve tile pins alone (``-clk_nets``), it drew one level of
three buffers with long wires (pins at 684 ps), and a second call in the same
session stopped with CTS-0065. The tiles' tree is therefore drawn by script
in a session of its own (``flow/cluster/tile_tree.tcl``), at first with a
buffer every 60 um (47 buffers, pins at 614 ps, 30 of each 40 ps in the
buffers) and then every 100 um (27 buffers, pins at 541 ps).

Result
------

The spine's tree is fed from the fifth trunk buffer and needed no delay
buffer: the tiles' flops come at about 720 ps and the spine's registers at
717 ps on average. The SRAM clock pins joined compute leaves 2 to 21 um away.
After the tree, setup at SS missed by 412 ps on the row chains' scan outputs,
whose path from tile (3,2) to the north edge took 1.1 ns::

    g_row[3].g_col[2].u_tile/clk (eam_tile)            535.9
    g_row[3].g_col[2].u_tile/scan_out[6] (eam_tile)    947.0
    scan_out[30] (out)                                 1681.2
    -412.5   slack (VIOLATED)

The next worst class was ``fab_out_ready`` into the output register, -147
ps, where 72 ps are the 5% variation on 720 ps of latency between the
reference register and the capturing one. Hold repair at 10 ps inserted
5,740 buffers.

Global route at the platform's derating of 25% kept 45 to 110 overflows of
one or two tracks through two rounds of 30 iterations, over table 3 (row 2's
buses cross it on the upper layers) and beside the notch. The run was
stopped there.

==========================  ================  ================
figure                      after the tree    after repair
==========================  ================  ================
WNS at SS                   -449.0 ps         -412.5 ps
TNS at SS                   -26,975 ps        -16,798 ps
worst hold                  -111.4 ps         +8.3 ps
hold buffers                                  5,740
==========================  ================  ================

What followed
-------------

The row chains' scan outputs moved to the east edge beside their rows, and
global route runs at 15% derating (run 13). The output register's load now
depends on ``fab_out_ready`` alone (run 14).
