Tile run 08: routed tile with the shorter products
==================================================

Run 08 took the placed tile of run 07 through the committed backend
(``make tile-final tile-abstract tile-picture``) and then through the whole
sign-off. The flow files were those of run 06, apart from the placement
repair margin of run 07.

Result
------

Setup now meets at SS after routing, by 9.9 ps, where run 06 missed by
30 ps. The clock tree took 70 ps from the placed slack, as in run 05, and
the repair after the tree and after global route brought it back to a few
picoseconds short. The extracted tile came out about 12 ps better than the
global-route estimate::

    [INFO RSZ-0094] Found 57 endpoints with setup violations.       (tree)
           0* | ... |  -48.078 | ... |     57 | u_spline.derivative_low_q\[14\]$_DFF_P_/D
    [INFO RSZ-0094] Found 189 endpoints with setup violations.      (global route)
           0* | ... |  -51.698 | ... |    189 | u_front.stage2_part\[127\]$_DFF_P_/D
    wns max -2.29
    [INFO DRT-0199]   Number of violations = 0.

Hold now misses by 1.0 ps at FF, on two hop inputs from the east::

    fail hold/func/FF: -0.001007 ns (at least 0), res_in_data[35] to res_q[35]$_DFF_P_/D;
        2 of 6430 endpoints miss, by 0.001014 ns in all

Global route left this path at about +10 ps, the repair margin. In the
extracted tile the input's last buffer drives a long wire to ``res_q[35]``,
whose clock arrives 31 ps after the register that the input budget is
measured from. Run 06 lost 8.5 ps on the same kind of path. The next run
repairs hold to 20 ps (``HOLD_SLACK_MARGIN`` in ``flow/tile/backend.mk``),
so that the 4 to 6 ps that flat timing of the cluster loses are also
covered. Run 08 itself was built with 10 ps.

==========================  ==========  ==========  =========  ============  ============
figure                      tree        global      extracted  sign-off      sign-off
                                        route                  run 08        run 06
==========================  ==========  ==========  =========  ============  ============
WNS at SS before repair     -48.1 ps    -51.7 ps
WNS at SS                   -0.4 ps     -2.3 ps     > 0        +9.9 ps       -30.0 ps
TNS at SS                   -0.4 ps     -8.8 ps     0          0             -1,834 ps
failing setup endpoints     57 before   189 before  0          0             177
worst hold at FF            +9.7 ps     +10.0 ps    -2.2 ps    -1.0 ps       +1.5 ps
hold buffers added          2,396       102
cell area                   7,351 um2   7,375 um2   7,375 um2  7,334 um2     7,101 um2
utilization                 61%         61%         61%        60.9%         68.1%
SLVT share                  not read    not read    1.1%       not judged    not judged
==========================  ==========  ==========  =========  ============  ============

Sign-off gives the tree 241 ps of mean insertion at SS, 36 ps of skew and
51 ps of clock slew. Shift mode meets setup by 271 ps. DRC, routing, LVS,
equivalence, the RTL comparison, gate simulation and crossings pass. IR drop
is 0.23% and power on the workload is 2.35 mW. The tile is 144.72 um wide
and has 61,743 cells.

Misses
------

``slack`` fails on the hold of the two hop inputs above. ``record`` fails
because ``runs/signoff.csv`` still has no row for the tile.

During ``tile-abstract`` the fast corner stopped on a Tcl error in
``flow/tile/abstract.tcl``, because the file was rewritten by a commit while
that corner read it. The three views and the LEF were then written again by
the same commands outside make, with the committed script, and the layout
picture was drawn from the GDS the same way. The make stamps for the
abstract and the picture are therefore stale.

Runtime
-------

=========================  ==============================
clock tree and repair      2 min 16 s
global route and repair    5 min 30 s
detailed route             25 min 1 s, 16.7 GB peak
filler, report, GDS        2 min 20 s
timing views and LEF       1 min 20 s
sign-off                   13 min
=========================  ==============================

Not checked
-----------

The views were not timed against the layout. The stage checks and the
chain trace (``make tile-check-final``) were not run on this database. The
wider tile has not been placed in the cluster.
