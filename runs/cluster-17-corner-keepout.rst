Cluster run 17: the notch's corner kept free
============================================

Run 17 builds the cluster from the frozen RTL on a new machine with an empty
build folder, as ``make signoff`` does it (``CLUSTER_ECO=0 bash
scripts/signoff.sh``), with three changes to the flow of run 14:

- The core leaves out the notch's corner (``CLUSTER_CORNER_KEEPOUT``: 5.4 um
  west of it, 5.4 um above it and 10.8 um down the gap, the gap's whole
  width), so no cell sits where row 3's buses and the fabric outputs turn.
  Run 14's two detailed routings stalled there from pass 47 on two M3 shorts,
  and run 13's last violation lies 8.5 um below the same corner. A hard
  placement blockage over the rows was tried first and stopped detailed
  placement (DPL-0004 on 85 end caps inside it, CI at commit f640353); cut
  from the core, the corner has no rows and its row ends get their end caps
  outside it (commit bd018e5).
- Detailed routing ends after 40 passes (``CLUSTER_ROUTE_PASSES``), also in
  the ECO's rerouting, and the back end runs on twelve threads.
- The global route's derating is 10% (was 12%), see below.

``CLUSTER_ECO=0`` takes the stock fill step in place of the post-route ECO,
whose rerouting of every net would cost a second detailed routing in the
same session.

Clock tree
----------

With the corner kept free the spine's tree came out 76 ps longer than in
run 14 (363.9 ps against 287.9 ps), and fed from the fifth trunk net the
spine was later than the tiles' flops. The balance then delayed the tiles'
root, which delays a spine fed from the trunk as much; it added its 40
buffers with the sides no closer, both ended at about 1.7 ns, and setup
after the tree's repair was -1,057 ps::

    [INFO FLW-0989] clock: spine's tree of 363.9 ps fed from clk_tile_5_out
    [INFO FLW-0995] clock: 40 delay buffers, tiles' flops about 1683.3 ps, spine registers 1751.3 ps

That run was stopped. ``tile_tree.tcl`` now moves the spine's head up the
trunk, one net at a time, while the spine is late, and stops the stage on a
delay buffer that leaves the sides no closer (commit e7eb5ec). On the same
placed database::

    [INFO FLW-0934] clock: spine's tree moved up to clk_tile_4_out, tiles' flops about 719.7 ps, spine registers 660.0 ps
    [INFO FLW-0995] clock: 2 delay buffers, tiles' flops about 719.3 ps, spine registers 708.9 ps

Setup after the tree and its repair was -39.9 ps (run 14: -87.2 ps) with
hold met.

Global route
------------

At 12% derating the first global route ended without overflow after 14
extra iterations; after repair (507 hold endpoints) the incremental route
stopped with GRT-0232 on one overflow of one track at (45.0, 144.2) um, in
the spine's east logic channel. At 10%
(commit 27f6a9f) the stage ended without overflow::

    Total          5866209        855813           14.59%             0 /  0 /  0

Repair left setup at -19.2 ps on 10 endpoints (TNS -76.8 ps; the worst
is ``fab_out_data[44]`` of the output register), and then met hold with a 10 ps
margin after 767 hold buffers on 657 endpoints (run 14: 256). The hold
repair took 71 min, most of it on one endpoint of the bend
(``u_bend.res_out_data[19]``, held at -43.1 ps for 120 iterations), and the
whole stage 1 h 17 min.

Detailed routing
----------------

Started at 15:14 at twelve threads.
The violations after each pass, as far as this record goes::

    pass (from 0)  0       1      2      3      4    5    6    7    8    9
    violations     22,685  6,458  4,910  1,079  595  485  315  273  265  137

Pass 0 took about 21 min and pass 4 ended 1 h 6 min in, as in run 14 at
eight threads (1 h 11 min to pass 3), so twelve threads did not make the
routing faster. Nothing after detailed routing had run when this was
written: no fill, final report, GDS or sign-off for this run.
