Cluster run 19: the ECO with incremental routing, on run 17's layout
====================================================================

Run 19 is a trial of the post-route ECO (``flow/cluster/eco.tcl`` of commit
fef4125) with its routing changed so that only the nets that the ECO
touches are routed again, on run 17's routed layout (``5_route.odb``), at
six threads, beside run 18. It ran from a copy of the stage outside the
repository and was stopped in its detailed routing. The stage's own routing
(every wire removed and the design routed again) is unchanged.

Why
---

The stage removes every wire and routes again, which takes as long as the
flow's detailed routing (2 h 25 min in run 17), so it has never been run to
the end in a session beside the rest of the flow. Run 16 tried the global
router's incremental mode and stopped with GRT-0703 when ``remove_buffers``
ran under it.

What was changed
----------------

Each net's pins (instance, pin, cell, location, orientation) were recorded
after the fillers went. After the ECO's edits and legalisation, every net
whose record differed lost its wire and its guides (``clearGuides``); the
incremental mode was then opened only after the edits
(``global_route -start_incremental`` and ``-end_incremental`` back to back),
and ``detailed_route`` ran with the flow's arguments.

Result
------

The ECO's own lines, on run 17's layout::

    [INFO FLW-0970] eco extracted: setup -479.2 ps (TNS -10662), hold -53.4 ps
    [INFO FLW-0971] eco before: 6077 clock sinks of clk, 559.9 to 714.5 ps, median 616.4 ps
    [INFO FLW-0971] eco planned: 6077 clock sinks of clk, 664.9 to 702.6 ps, median 686.1 ps
    [INFO FLW-0970] eco planned: setup -565.2 ps (TNS -12387), hold -28.4 ps
    [INFO FLW-0968] eco: 48 of 136 hold buffers on failing setup paths removed
    [INFO FLW-0970] eco unbuffered: setup -410.0 ps (TNS -9770), hold -28.4 ps
    [INFO FLW-0974] eco: 384 slew violations before repair
    [INFO FLW-0975] eco: 17 slew violations after repair
    [INFO FLW-0970] eco repaired: setup -75.2 ps (TNS -1277), hold 10.0 ps
    [INFO FLW-0977] eco: 3636 nets to route again

The stage's extraction reproduces sign-off's setup and hold of run 17
(-479.2 ps, -53.4 ps). 227 delay cells at 198 tree nodes would bring the
clock sinks from 154.6 ps of spread to 37.7 ps; with the hold buffers gone
from failing paths and the repairs, the estimate is -75.2 ps of setup with
hold met, before routing. The incremental global route ended without an
error. Detailed routing did
not keep the untouched wires apart: 8 minutes into its first pass it
reported 666,593 violations at 20% of the design (21 GB), as run 16's trial
that kept the unchanged wires did (690,000). It was stopped then, since it
would not have ended sooner than a full routing and the machine's memory
was needed for run 18's detailed routing.

What it decided
---------------

The ECO keeps its full routing. An ECO that routes only the touched nets
needs the untouched wires to be fixed for the router (for instance as
special nets, routed in a scratch session from the DEF and spliced back),
which was not tried.
