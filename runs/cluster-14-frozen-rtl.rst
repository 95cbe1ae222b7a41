Cluster run 14: the frozen RTL
==============================

Run 14 builds the cluster from the frozen RTL (commit 8e5c5dc, in which the
output register's next word no longer depends on ``fab_out_ready``), with the
flow of run 13, from synthesis on (``make cluster-final CLUSTER_WORK=...``).

Result so far
-------------

Placement met the clock with ideal clocks (-2.0 ps at SS). The tiles' tree
and the balance came out as before, with one delay buffer ahead of the
spine's tree::

    [INFO FLW-0994] clock: tiles' pins 540.8 ps, tiles' flops about 755.1 ps, spine registers 324.7 ps
    [INFO FLW-0989] clock: spine's tree of 287.9 ps fed from clk_tile_5_out
    [INFO FLW-0995] clock: 1 delay buffers, tiles' flops about 719.2 ps, spine registers 730.9 ps

The output register's path is 27 ps shorter than in run 13 after the tree
and is still the worst, since 355 ps of the 889 belong to the fabric and its
control and 128 loads take the rest::

    -87.2 fab_out_ready -> u_output.fab_out_data[*]$_DFFE_PP_/D

Global route at 15% derating ended with three overflows in one cell of the
gap above the notch (GRT-0116), so the derating was lowered to 12% (commit
0225a24), where it ended without overflow. Repair at global route then left
setup at -19.7 ps on 34 endpoints and met hold at 10 ps, where run 13 was at
-71.5 ps and -25.8 ps.

==========================  ==============  ==============  ==============
figure                      placement       tree            global route
==========================  ==============  ==============  ==============
WNS at SS                   -2.0 ps         -87.2 ps        -19.7 ps
TNS at SS                   -2.5 ps         -10,060 ps      -152 ps
worst hold                                  +9.8 ps         +10.0 ps
hold buffers                                5,163           256
overflow                                                    0
==========================  ==============  ==============  ==============

Detailed routing
----------------

The first detailed routing went from 18,370 violations after its first pass
to 107 after 13 passes and was stopped to free the machine for the sign-off
of run 13. A second attempt, beside the ECO trial of run 16, reached 2
violations after 47 passes and was stopped at a session's end in its 53rd pass.
The third started again from the same global route (``5_1_grt.odb``) with
the same command at eight threads, with only CI beside it for its first 35
minutes, and its violation counts matched the second's pass for pass::

    pass (from 0)  0       3       11      15      20      32      46
    violations     18,370  590     107     31      13      3       2
    time routing   0 h 17  1 h 11  1 h 48  2 h 18  2 h 22  2 h 39  3 h 14

From pass 32 on, most passes take seconds, but every few passes one runs
for a long time on two threads: pass 52 took 1 h 30 min, and pass 59 had
run 1 h 15 min and reached 80% when this was written, at 10:46 with 6 h 35
min of routing behind it. From pass 46 to pass 58 the count stayed at 2, so
the last 18 of the 64 passes cost hours without a gain. The two violations
are M3 shorts next to each other at (64.7, 92.6) um, between nets
``_01520_`` and ``net14666`` and between ``_09206_`` and ``_09338_``. That
is the corner of the notch where row 3's buses turn down the gap to column
0, the place where run 15's global route overflowed and run 13's last
router violation (M2 spacing at (64.6, 84.1) um) also lies. Room at that
corner (a placement blockage beside the notch's corner, or fewer bus tracks
through it) is the lasting fix; it needs a new placement.
