Cluster run 13: row chains' scan outputs on the east edge, routed
=================================================================

Run 13 is run 12 with the row chains' scan outputs moved to the east edge,
level with the last tile's outputs, and global route at 15% derating (commit
084f0b9, so with the output register as it was before the RTL freeze). It
ran in a folder of its own (``make cluster-final CLUSTER_WORK=...``).

Result
------

The clock structure came out as in run 12: the spine's tree fed from the
fifth trunk buffer, no delay buffer, tiles' flops at about 720 ps and spine
registers at 717 ps on average at SS. With the scan outputs beside their
rows, the worst path after the tree was ``fab_out_ready`` into the output
register, -113.8 ps, and every one of the 40 worst endpoints was of that
class::

    -113.8 fab_out_ready -> u_output.fab_out_data[*]$_DFFE_PP_/D

Global route ended without overflow after 15 iterations (one overflow left at
iteration 15, in the gap above the notch). Repair at global route left setup
at -71.5 ps, now on the embedding evaluator's product registers, and hold at
-25.8 ps on 10 endpoints (RSZ-0064). Detailed routing went from 19,205
violations after the first pass to 2 after 45 passes::

    19205 4892 3633 453 122 103 74 72 71 71 34 33 33 14 14 14 7 7 7 5 5 3 ... 2

Detailed routing was still in its last passes, at 2 violations after 58, when
this record was written. Extraction, sign-off, flat timing and the scan shift
simulation of this cluster have not been run.

==========================  ==============  ==============  ==============
figure                      tree            global route    detailed route
==========================  ==============  ==============  ==============
WNS at SS                   -113.8 ps       -71.5 ps        not yet
worst hold                  +7.2 ps         -25.8 ps        not yet
hold buffers                5,903           10
overflow                                    0
router violations                                           2 (pass 58)
==========================  ==============  ==============  ==============

What followed
-------------

The output register now loads the next word with ``fab_out_ready`` as its
only late input (commit 8e5c5dc, run 14).
