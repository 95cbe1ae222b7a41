Cluster run 10: placement by wirelength with the 144.72 um tile
===============================================================

Run 09 measured placement by wirelength (``GPL_TIMING_DRIVEN = 0``) only with
the older 125.28 um tile. This run is the committed flow (a1afbc4) with the
tile views of build/flow_tile/abstract, 144.72 x 84.24 um, three columns and
the spine RTL of 8d9b3bc, in the working tree.

Result
------

Global placement by wirelength ran through, and the repair after resizing
left the cluster 1 ps inside the 5% target. The worst paths are the output
buffer's advance logic behind ``fab_out_ready``, as in run 08::

    wns max -44.09
    tns max -1339.29
    worst slack min -15.69
      -44.1     11  fab_out_ready  u_output.fab_out_data[19]$_DFFE_PP_/D
      -40.3     11  fab_out_ready  u_output.fab_out_data[46]$_DFFE_PP_/D

The repair used more SLVT than with timing-driven placement (13.4% against
9.8%) and left 59 slew misses of up to 104 ps, 52 of them on the SE pins of
one ``scan_en`` branch in the ring node::

    clone9223/A                                 320.00  423.58 -103.58 (VIOLATED)
    u_ring_node.cutoff_high[4]$_SDFFE_PN0P_/SE  320.00  417.90  -97.90 (VIOLATED)

All twelve floorplan checks and the stage checks passed, each of the ten bad
inputs failed on its own item, and ``signoff run --early`` on the placed
database passed lock, placement, constrained, exceptions and sdc. Global
routing ended with no overflow, at 16.2% of the resources, and the gap
beside the notch peaks at 45% of its vertical tracks::

    congestion: y  69.46 um  M3 125/268  M5 100/201  M7 56/151  all 281/620 (45%)
    congestion: 0 overflowed gcells at the bend

==============================  =======================  =======================
figure                          run 08 (timing-driven)   run 10 (wirelength)
==============================  =======================  =======================
WNS / TNS at SS, placed         -34.1 / -498.6 ps        -44.1 / -1,339 ps
worst hold at FF, ideal         -12.3 ps                 -15.7 ps
placed cells, SLVT              40,743, 9.8%             40,284, 13.4%
placed cell area                5,408.3 um2              5,567.8 um2
slew, load or fanout misses     1                        59
global-route overflow           0                        0
==============================  =======================  =======================

The margin to the target is 1 ps, so any change to the spine's output buffer
or the port budgets can push it over. Not checked: whether timing-driven
placement still stops with RSZ-2008 on these views (run 08 did not), hold
after the clock tree, and the slew misses, which the repair after the tree
will see again.
