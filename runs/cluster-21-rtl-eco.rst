Cluster run 21: the RTL ECO and useful skew on run 20's layout, stopped
=======================================================================

Run 21 is the post-route ECO (``flow/cluster/eco.tcl``) on run 20's routed
layout (frozen RTL, flow at commit fb7f5ea), in a second working tree of the
repository, with the stage stamps and databases copied from run 20's build
folder and their paths rewritten. It ran twice:

- with ``eco.tcl`` of commit ab03aef (the slots' removal, the chain trace and
  a 10 ps setup margin), stopped after its repairs, since setup before
  routing read -19.7 ps on 32 endpoints, all but a few of them
  ``fab_out_ready`` into the output register;
- with ``eco.tcl`` of commit ae42642 (useful skew added), stopped in the
  third pass of detailed routing, once the skew was seen to break the flat
  skew limit (below).

Commit ae42642 ran the slots' removal on every layout; from commit 3904a36
on it runs only in the RTL ECO (``CLUSTER_RTL_ECO=1``, ``make
cluster-eco-final``), which is what run 21 did.

Why
---

Run 20's sign-off left two kinds of misses that need the layout's extracted
parasitics (setup at SS on the port paths and on nets heavier than global
route's estimate, 80 slew misses, two hold endpoints) and one that needs an
RTL change: 281 scan inputs fed by the output block's registers of the atom
slots 3, 7, 11 and 15, which three columns never fill, are timed in no mode.
The RTL change is ``eco/absent_slots.patch``; the layout change is
``flow/cluster/absent_slots.tcl``.

What the ECO did
----------------

The slots' removal, on run 20's ``5_route.odb``::

    [INFO FLW-0809] absent slots: 484 registers removed, 484 scan loads moved, 484 tie cells added, 612 cells that drove nothing removed

A trial of the removal alone (``CLUSTER_ECO_DRY=slots``) traced the spine's
eight chains from each ``scan_in`` port to its ``scan_out`` port through the
layout: each equals the stitched chain of ``4_scan_chains.txt`` less the
removed registers (chains 32 to 34 lose 195, 254 and 35 registers). With one
scan input left open on the same layout, the trace stops with FLW-0811
(``chain 32 goes on to 0 places after 149 flops``).

Then, with ``eco.tcl`` of commit ae42642::

    [INFO FLW-0970] eco extracted: setup -70.8 ps (TNS -2234), hold -18.5 ps
    [INFO FLW-0971] eco before: 5981 clock sinks of clk, 571.0 to 636.0 ps, median 598.6 ps
    [INFO FLW-0971] eco planned: 5981 clock sinks of clk, 611.3 to 659.2 ps, median 635.4 ps
    [INFO FLW-0970] eco planned: setup -64.9 ps (TNS -862), hold -19.3 ps
    [INFO FLW-0814] eco: useful skew on 59 registers (20 capturing from a port), 29 delay cells
    [INFO FLW-0970] eco skewed: setup -55.9 ps (TNS -98), hold -19.3 ps
    [INFO FLW-0974] eco: 80 slew violations before repair
    [INFO FLW-0975] eco: 0 slew violations after repair
    [INFO FLW-0970] eco repaired: setup -6.2 ps (TNS -10), hold 10.0 ps

The hold miss after the removal (-18.5 ps, where run 20's sign-off read
-0.7 ps) lies on the scan paths that the removal shortened (worst
``u_output.g_atom[8].position_q[77]/SI``); the hold repair inserted 1,121
buffers. Global route ended without overflow; detailed routing's first pass
ended at 17,198 violations, its second at 3,956 and its third at 2,799.

Why it stopped
--------------

The useful skew put up to three delay cells (37.5 ps each at SS) on
registers balanced near 635 ps, while the earliest compute register sat at
608.7 ps and a tile's flops span 190 to 238 ps behind its clk pin. Those
registers would have reached about 750 ps, and the flat skew, which the
requirements limit to 100 ps over every compute register, about 140 ps.
Commit 49dfc2e caps the skew at 85 ps above the earliest compute register;
a trial to the end of the repairs on the same layout then read setup
-5.0 ps (TNS -12) with hold met and 25 delay cells. Run 22 is that ECO,
through ``make cluster-eco-final``.
