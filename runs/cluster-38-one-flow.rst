Cluster runs 36 to 38: the cluster from rtl/ in one flow
=========================================================

Run 38 is ``make cluster-final`` at commit 9e32b58 (the same tree as
8df4074 but for one SDC line), from synthesis of ``rtl/`` with the output
block's absent slots, the fabric port registers' clock gates and the late
select of ``fab_out_ready``, through routing, on the tile views written at
the input transition bounds. Runs 36 and 37 were trials of the same flow to
global route in a folder of their own.

Why
---

Run cluster-34, the last cluster signed off, was the frozen RTL's layout
carried through two post-route ECO rounds that each routed every net again.
This run builds the signed-off RTL in one flow, with what those rounds
taught moved ahead of routing.

Trials to global route
----------------------

Run 36 (rtl/ with the two changes, the old views) missed setup by 26.0 ps
at global route on 30 endpoints, every one from ``fab_out_ready`` through
``u_output``'s order and count arithmetic (an adder, a comparison and a
subtraction ahead of the order mux)::

    final |  3 | 47 | 21 | 0 | 42 | +0.0% | -25.967 | -26.0 | -292.4 | 30 | u_output.fprime_count[4]/D

The output block now forms both outcomes ahead and lets the port select
(commit c9f3012, a Yosys equivalence proof of the old and new module). Run
37 added that, the layer RC calibrated against run 20's extraction
(``runs/cluster-parasitic-calibration.rst``) and a 40 ps setup margin in
every repair before routing. At global route every path was at 0 ps or
more except eight scan port paths into tile (3,0), which func-mode sign-off
cuts; the flow now takes no setup from them either (commit 9e32b58).

Run 38
------

==============================  ==============================================
stage                           result
==============================  ==============================================
placement repair                setup 0 ps at the 40 ps margin's target
clock tree and its repair       setup +19.4 ps (46 endpoints under the
                                margin), hold +7.4 ps after 1,662 hold buffers
global route                    no overflow; setup +40.4 ps, hold +10.0 ps
                                after 524 hold buffers
detailed route                  15,913 violations after pass 0, 0 after
                                pass 7 (1 h 35 min at twelve threads)
extracted, threshold swaps      setup +23.7 ps, hold +0.3 ps, 104 slew
                                violations; no swap needed
==============================  ==============================================

Routing took 16.7 ps of setup from the global route's estimate, against
61 to 77 ps in runs 20, 28 and 30.

A full ``signoff run signoff/cluster.toml`` on this layout was stopped
during DRC, once the rest had reported. Every setup and hold item passed
in both modes; the pending rows of the frozen design failed as stale.
Bench, coverage, mutants, gate simulation, equivalence, RTL, structure,
placement, macros, grid, routing, power, IR drop, SDC, exceptions and LVS
passed. Four groups failed:

- electrical: 104 tile inputs over their views' 100 ps bound at SS (24 at
  TT and FF), every one a record input driven by the neighbouring tile.
  The view puts the driving tile's own load into its output pin's
  capacitance (17.8 fF of the 20.2 fF on ``rec_out_data[57]``), so
  buffering at the driver, which global route's repair does, cannot help.
- crossings: the scan inputs of func mode and the resets in shift mode had
  no entry (both are listed now), and chain 38 ended on
  ``u_ring_node.u_clamp_sync.first_q``: the stitch moves a synchroniser's
  first stage one place up the chain, and two of them ended it.
- clocks: eight ``u_fabric_in.word_q`` clock pins at 81 ps at TT (limit
  60 ps), on one leaf buffer with 12.3 fF of wire.
- slack and constrained: only the frozen design's stale pending rows.

Post-route ECO
--------------

``post_route_eco.tcl`` (commit 6dc5f71) makes the three fixes on
``5_route.odb``: a buffer beside each of the 279 tile inputs over 80 ps at
SS, chain 38 ending on ``u_clamp_sync.second_q``, and a twin buffer for
the ``word_q`` leaf with four of its nine loads. ``eco_route.tcl`` copies
every wire aside before the extraction and puts back the wires of the
42,807 nets whose pins did not change, so 564 nets were routed. Detailed
routing started at 1,088 violations after its first pass (runs 19 and 28:
over 650,000).

After the ECO the routing was clean after pass 7 (1,088 violations after
pass 0, 1,015 through pass 2 while the kept wires stay fixed, 26 after pass
3). The swap stage read setup +23.5 ps, hold +0.2 ps and no slew violation,
and swapped nothing. ``signoff run signoff/cluster.toml --record`` on it
(``build/signoff/cluster-full``) passed electrical, crossings, slack in
both modes at every corner, constrained, equivalence, bench, coverage,
mutants, gate simulation, power, IR drop, routing, LVS and the rest, but
not::

    FAIL  clocks  14 of 16 items passed
      fail slew/func/TT: 67.113 ps (at most 60), u_fabric_in.word_q[51]$_DFFE_PP_/CLK; 4 of 6554 pins over

DRC passed too (393 windows, 4,888 s). The verdict was SIGNOFF FAIL with 27
checks passed and two failed: clocks, above, and levels, which found the
tile's sign-off run (``build/signoff/tile-full``) older than the RTL
changes of this session::

    fail eam_tile: build/signoff/tile-full/report.json says PASS, but changed since: rtl/spine_fabric_in.v, rtl/spine_output.v, rtl/eam_cluster.v

The tile's own files did not change. Its full sign-off run again at
commit da136d1 says SIGNOFF PASS (28 passed), and ``signoff run
signoff/cluster.toml --only levels`` passes with it.
The run wrote its 14 figures to ``runs/signoff.csv`` (setup 23.5 ps, hold
0.2 ps, 87.1 mW, 29,727 synthesis cells, 42,491 timed endpoints, 8
exceptions over 16,140 endpoints); they are not kept there, since the run
did not pass.

One twin with the far half of the leaf's nine loads was not enough. The
ECO now cuts such a leaf into groups of three, each on its own twin
(commit 35c8d2a). That layout routed clean (1,090 violations after pass 0,
none after pass 6) and read setup +22.9 ps and hold -0.5 ps at the swap
stage. ``signoff run signoff/cluster.toml --only clocks,electrical,slack``
passes clocks and electrical, and misses hold at FF on two endpoints::

    fail hold/func/FF: -0.000542 ns (at least 0), u_fabric_in.word_q[21]$_DFFE_PP_/QN to u_fabric_in.word_q[23]$_DFFE_PP_/SI; 2 of 17185 endpoints miss

The twins moved the word_q clock arrivals, and the scan path between two
word_q flops lost its 0.2 ps. A hold buffer on such a scan input belongs in
the same ECO; it was not added this session. The layout checks pass on the first ECO's
layout (SLVT 14.97%, channels 6.05 to 9.67 um, notch empty) and so does
``make check-scan-ports``.

Not done or not run
-------------------

The stitch's fault (one swap where two first stages end a chain) is fixed
on the routed layout, not in ``stitch.tcl``, whose change would rerun the
flow from the clock tree. Stage times of run 38: synthesis and floorplan
2 min, placement 5 min, clock tree 21 min, global route 12 min, detailed
route 1 h 35 min, swaps and final stages 10 min; the post-route ECO took
1 h 36 min (extraction and pin access 25 min, detailed routing of 564 nets
71 min), and sign-off runs past 40 min, most of it DRC.
