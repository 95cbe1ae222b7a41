Tile run 09: hold repaired to 20 ps
===================================

Run 09 rebuilt the tile from the placed database of run 07 with the
backend's hold margin raised from 10 to 20 ps (``HOLD_SLACK_MARGIN`` in
``flow/tile/backend.mk``), because run 08 lost 11 ps of hold between global
route and sign-off on two hop inputs and flat timing of a cluster reads a
block's hold 4 to 6 ps worse again. The RTL and every other flow file were
those of run 08 (``make tile-final tile-abstract``, then ``signoff run
signoff/tile.toml``).

Result
------

Every check passes but ``record``. Hold at FF is now +8.6 ps on the same
hop input, and setup at SS is still met, by 0.9 ps::

    pass setup/func/SS: 0.000872 ns, u_front.stage1_delta[9]$_DFF_P_/QN to u_front.stage2_part[61]$_DFF_P_/D
    pass hold/func/FF:  0.008603 ns, res_in_data[35] to res_q[35]$_DFF_P_/D

The wider margin cost setup. Repair after the tree inserted 5,008 hold
buffers where run 08 needed 2,396, and global route started 10.6 ps short
where run 08 was 2.3 ps short. Extraction then gave back 11 ps, as before::

    [INFO RSZ-0032] Inserted 5008 hold buffers.                      (tree)
    wns max -0.59      worst slack min 19.71
    [INFO RSZ-0032] Inserted 113 hold buffers.                       (global route)
    wns max -10.58     worst slack min 18.59
    [INFO DRT-0199]   Number of violations = 0.

==========================  ===========  ===========
figure                      run 08       run 09
==========================  ===========  ===========
setup at SS                 +9.9 ps      +0.9 ps
hold at FF                  -1.0 ps      +8.6 ps
hold buffers after tree     2,396        5,008
cell area                   7,334 um2    7,524 um2
utilization of the core     60.9%        62.5%
placed cells                61,743       64,351
insertion, skew, slew (ps)  241, 36, 51  241, 37, 50
IR drop                     0.23%        0.23%
power on the workload       2.35 mW      2.41 mW
==========================  ===========  ===========

DRC, LVS, routing, equivalence, the RTL comparison, gate simulation,
crossings, coverage (100% of lines and branches) and mutants (100% and 95%)
pass. The pending rows for hold were removed. Detailed routing took 36 min
on eight threads (16.6 GB).

Not checked
-----------

The 0.9 ps of setup at SS leaves nothing for a change to the tile: any ECO
must be timed again. The timing views of this run have not yet been
compared with flat timing of the cluster.
