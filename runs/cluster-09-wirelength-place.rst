Cluster run 09: placement by wirelength in a clean clone
========================================================

This run checked the committed cluster flow from a clean clone, as CI runs
it: the tile placed from its own commit, its views written from the placed
database (``make tile-abstract-placed``), then ``make cluster-place
cluster-check-floorplan cluster-bad`` with those views. The tile was the
one before the product split, 125.28 um wide.

Cause
-----

Timing-driven global placement stopped in the resizer's buffering of a port
input, twice, with and without the soft blockage over the tile array::

    [CRITICAL RSZ-2008] buffering pin input7846/Y: wire step options empty
    make[2]: *** [/opt/orfs/flow/Makefile:459: do-3_3_place_gp] Error 1

Run 08, with the views of the wider tile, had not met this.

Fix
---

The cluster is placed by wirelength (``GPL_TIMING_DRIVEN = 0``) and repaired
for setup afterwards. With this, the placement, all twelve floorplan checks
and their bad inputs passed, and so did ``signoff run --early`` on the placed
database (lock, placement with taps, sdc, constrained, exceptions)::

    check channels            0  channels from 6.05 to 9.67 um, 10 um at most
    check taps                0  cells more than 30 um from a tap in their row, of 40433 (worst 24.9 um)
    check bend                0  of 325 bend registers away from the bend

==============================  =======================  =======================
figure                          run 08 (timing-driven)   run 09 (wirelength)
==============================  =======================  =======================
tile views                      144.72 um tile, placed   125.28 um tile, placed
die                             526.6 x 365.0 um         468.3 x 365.0 um
WNS / TNS at SS, placed         -34.1 / -498.6 ps        -72.2 / -2,521 ps
floorplan checks                all passed               all passed
==============================  =======================  =======================

Placement by wirelength misses the 5% target by 27 ps on these views. Run
10 measured the committed flow with the committed, wider tile. The cause of
RSZ-2008 on that port net was not found.
