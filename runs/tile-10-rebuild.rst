Tile run 10: rebuilt from a clean build folder
==============================================

Run 10 rebuilt the tile from nothing on a new machine of the same kind,
with the committed flow (commit f640353, whose tile files are those of run
09), by ``make tile-final tile-abstract``, and ran its full sign-off twice
from ``make signoff`` (``scripts/signoff.sh``): once beside the cluster's
stages at commit bd018e5 (stopped with the rest of that run, after its
verdict) and once at commit e7eb5ec.

Result
------

Synthesis to the three timing views took 74 min 20 s at eight threads.
Both sign-off runs end in::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

and every figure of the record equals run 09's: setup +0.872 ps at SS,
hold +8.603 ps at FF, 56,422 cells after synthesis, 7,524.21 um2 of cells,
254,862 um of wire, 2.408 mW, 0 router violations, 0.23% IR drop. So the
flow repeats exactly at a fixed thread count from a clean folder, and
``record`` passes against the rows that run 09 wrote.

On the rebuilt tile, ``scripts/scan_shift.py --level tile`` (all eight
chains) and ``make check-layout-tile`` pass, run by hand beside the
cluster's detailed routing.
