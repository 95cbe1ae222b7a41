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
The violations after each pass::

    pass (from 0)  0       1      2      3      4    6    9    12  16  19  20  22  29  30
    violations     22,685  6,458  4,910  1,079  595  315  137  67  24  7   3   2   1   0

It ended clean after 31 passes, in 2 h 25 min (22.4 GB peak). Pass 0 took
about 21 min and pass 4 ended 1 h 6 min in, as in run 14 at eight threads
(1 h 11 min to pass 3), so twelve threads did not make the routing faster;
what it saved is the stall. After ten passes most violations lay around
(24 to 27, 95) um, above the notch by the fabric input pins, not at the
corner. So the corner kept free routes clean, where run 14 stalled at 2 and
run 13 ended at 1.

Fill, final report and GDS took a few minutes. The flow's extracted
figures (final report)::

    wns max -479.15
    worst slack min -53.45

Sign-off
--------

``make signoff`` ran ``signoff run signoff/cluster.toml`` in full on this
layout (``build/signoff/cluster-full``, 40 min, most of it DRC)::

    SIGNOFF FAIL cluster (not signed off): 23 passed; failed: routing, ir, slack, clocks, electrical; open: constrained, record

DRC, LVS, the levels, crossings, equivalence, gate simulation, bench,
coverage, mutants, power, corners, SDC and exceptions pass; what fails:

- ``slack``: setup at SS -479 ps, from ``g_port[3].u_port.coef_data[27]``
  into ``u_bend.coef_out_data[27]`` (178 endpoints); -145 ps at TT and
  -3.8 ps at FF on the embedding evaluator; -10.4 ps on ``fab_out_valid``;
  hold -53 ps at FF and -29 ps at TT, worst at the bend, then the ring
  node's and the crossing's registers (89 endpoints at FF).
- ``clocks``: clock slew at TT 201.75 ps on the bend registers' clock pins
  (321 of 6,650 pins over 60 ps); one port register
  (``u_bend.coef_out_data[14]``) 79 ps from the mean arrival at SS.
- ``electrical``: 385 pins over 0.32 ns at SS, one pin over its capacitance.
- ``ir``: 2.77% against 2%, at ``clkbuf_leaf_116_clk_regs`` (18.3, 100.2) um.
- ``constrained``: the 281 scan inputs of atom slots 3, 7, 11 and 15, as
  before (open, an RTL change after the freeze).
- ``routing``: only the pending row of run 13's router violation, which
  nothing fails under now (the row is removed).

Almost every new miss is at row 3's bend, and the cause is the spine's
clock tree there. The bend registers sit at x 52 to 72 um, y 97 to 109 um,
and their clock leaves are driven from far away: ``clkbuf_leaf_127`` and
``clkbuf_leaf_118`` from x 17.9 um (40.6 and 49.5 um across), and
``clkbuf_leaf_113`` from (71.0, 177.9) um, 72.6 um above them. The tree's
buffers for that region stand in a column at x 17.9 um, the first site east
of the west SRAMs' halo, from y 94 to 112 um; a likely cause, not checked,
is that the tree builder placed them over the SRAMs or the notch and
legalization moved them to the nearest free sites. The IR-drop hot spot
lies in the same column. Read from ``6_final.odb`` by a short
OpenROAD script; whether run 14's tree had the same column was not checked.
The worst setup path shows what followed. Hold repair at global route put
14 hold buffers (about 1.24 ns) between ``g_port[3].u_port.coef_data[27]``
and ``u_bend.coef_out_data[27]``. On the extracted layout the bend
register's clock arrives at 0.634 ns, 5 ps after the launching register's
0.629 ns, so the buffers serve no hold need there and the path misses
setup by 479 ps. The repair worked on estimated parasitics, in which the
bend's long leaf nets were slower (its log held ``u_bend.res_out_data[19]``
at -43.1 ps of hold for 120 iterations). It is run 13's pattern (22 hold buffers on ``fab_in_data[73]``),
which the ECO stage's hold-buffer bypass on failing setup paths addresses.
What the next run needs is leaf buffers at the bend: the tree builder kept
off the SRAMs and the notch (placement blockages are not seen by it), or the
bend's registers given a tree of their own by script, as the tiles' is.

Flat timing
-----------

``scripts/flat_timing.sh SS func`` and ``FF func`` ran by hand on this run's
sign-off parasitics (``FLAT_BUILD=build/flat_timing_c17``, 18 min and 11 GB
each) while the sign-off's DRC ran. Every tile hop closes but row 3's spine
into the bend (setup -479.2 ps at SS, hold -51.0 ps at FF) and tile (3,0)
into the bend (hold -18.4 ps at FF). The clk arrivals spread over 175.0 ps
at SS (tiles' flops 626.1 to 705.0 ps, spine registers 596.7 to 763.2 ps)
and 156.9 ps at FF, against 100 ps; run 13 had 207.9 and 182.1 ps.

``make signoff`` then ran them itself on the same parasitics, with shift
mode, and ended (exit 1, 4 h 57 min from its last start)::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    pass xprop
    pass xprop-self-test
    pass lookup
    pass scan-shift-tile
    SIGNOFF FAIL cluster (not signed off): 23 passed; failed: routing, ir, slack, clocks, electrical; open: constrained, record; not applicable: frozen, antenna, rebuilt, faults
    pass scan-shift-cluster
    pass layout-tile
    pass layout-cluster
    pass layout-bad
    FAIL flat-timing-SS-func
    FAIL flat-timing-FF-func
    FAIL flat-timing-SS-shift
    FAIL flat-timing-FF-shift

In shift mode the hops close at SS, and at FF they miss as in func mode at
the bend (hold -51.0 and -18.4 ps); the skew is the same. All 40 scan chains
of the cluster shift (1,075 or 1,076 flops in the spine's compute chains,
291 and 292 in the ring's), and the layout checks pass (channels 6.05 to
9.67 um, SLVT 14.3% of 42,799 cells, routing on M1 to M7, the notch empty).
