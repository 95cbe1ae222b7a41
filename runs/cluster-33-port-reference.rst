Cluster runs 33 and 34: the port budgets' reference, and RVT capture clocks
===========================================================================

Runs 33 and 34 are ``make cluster-eco-final`` at commits b178bf0 and
fa4a0ff. The build folder held run 30's second ECO round
(``5_5_eco2.odb``, unchanged stamps), so run 33 ran the threshold swaps and
the final stages, and run 34, after a change to the merge only, the final
stages. Both have the same placed and routed layout; run 34's GDS differs in
one cell's place.

Why
---

Run 32's sign-off missed setup by 4.2 ps on one endpoint, ``scan_in[28]``
into tile (3,0)'s ``scan_in[4]``, where the swap stage (``vt_swap.tcl``) had
read +3.9 ps. Every delay on the path was the same in both reports, to
0.1 ps; only the input delay's start differed. Sign-off sources the
committed SDC in one session for each corner, after the extraction, and the
port budgets count from the register nearest that corner's mean clock
arrival (``u_output.g_row[0].g_component[4].component_q[29]``, 674.6 ps at
SS). The swap stage read the SDC that the ECO's second round had written,
in which that reference is a fixed pin, chosen when clock tree synthesis
last sourced the SDC (``u_output.g_atom[8].position_q[58]``, 666.5 ps at SS
on run 32's layout). The two ECO rounds have moved the clock arrivals since,
so every port path in the swap stage started 8.1 ps early at SS.

The same reading found a second fault in the stage: its setup and hold
margins (5 ps and 3 ps) were given in seconds to ``find_timing_paths
-slack_max`` and compared in seconds with ``get_property ... slack``, which
both use the session's time unit (ps). A four-cell test session confirmed
it (a path of 34.3 ps slack passes ``-slack_max 60`` and not ``-slack_max
5``; ``get_property`` gives 34.327217). Both margins were 0 in effect.

The fix
-------

- ``vt_swap.tcl`` loads the layout without the written SDC and sources the
  committed one after the extraction, with the tree marked built, as
  sign-off does. With both corners in one session, the reference is the
  register nearest the mean at both
  (``g_port[0].u_port.coef_data[117]``): 0.1 ps from the mean at SS and
  -0.1 ps at FF, as the stage now logs (FLW-0869).
- The margins are converted to the session's unit.
- The stage's setup rounds have a third step: on each path still under the
  setup margin, the LVT buffers and inverters that clock the capturing
  instance alone (each output with no other load, from the instance up) go
  to RVT, nearest the instance first, each kept only if the worst setup
  slack does not fall, the sum of slack under the margin rises, no hold
  slack falls below the hold margin where it was not already, and no slew
  violation is added. A port path into a tile has no launch clock to speed
  up and, here, no LVT data cell left. The flow marks RVT cells don't-use
  (it reads RVT Liberty views for the ports' outside drivers but not the RVT
  LEF); the stage reads the kit's RVT LEF and uses RVT only for this step.
  An RVT cell has the LVT cell's size, pins and obstructions but for its
  implant layers (RVTN and RVTP for LVTN and LVTP), so no wire changes.

A trial on run 30's layout (``CLUSTER_SWAP_DRY=1``) read +4.5 ps setup and
+4.5 ps hold at the stage's extraction, and make gave the same figures.

Run 33
------

The stage swapped 46 data path cells to SLVT (run 32: 30), 10 registers and
launch clock cells, and tile (3,0)'s two own clock buffers to RVT
(``clk_tile_25``, BUFx12, and ``clk_balance_delay_509247``, BUFx4): 58
cells of another flavour than routed. Its figures: setup from -31.5 ps
(routed) to +4.5 ps, hold +4.5 ps, no slew violation.

``signoff run signoff/cluster_eco.toml --only slack,electrical,clocks``
(build/signoff/cluster_eco-33-quick) passed all three; it failed only on
the pending row of the setup miss, with nothing left under it. Worst setup
+4.5 ps at SS (``u_embedding.h2_q[22]`` into ``u_step_second.high_q[25]``,
the same figure as the stage's), worst hold +4.5 ps at FF. ``scan_in[28]``
into tile (3,0) no longer is among the worst paths; tile (3,0)'s clock pin
came 7.2 ps later at SS with ``clk_tile_25`` alone in the trial.

The full sign-off of run 33 (build/signoff/cluster_eco-33, with the setup
and record rows out of the pending list) was stopped after LVS failed:

::

    FAIL  lvs          1 of 3 items passed, 452 s
            fail gds/cells: 2 cells differ between the GDS and the database:
            clk_balance_delay_509247 (BUFx4_ASAP7_75t_R) is not at its place
            in the GDS, only the GDS has a BUFx4_ASAP7_75t_R at 222.588 88.830 um

The merge (``do-gds``) had the kit's RVT GDS but not its LEF: KLayout read
the DEF without the RVT macros and placed the flipped buffer without its
size, one row off. Run 34 (fa4a0ff) names RVT in ``ASAP7_USE_VT`` for the
merge only, so that the platform adds the RVT LEF to the merge's technology
and the RVT GDS to its files, and the final stage's stamp now holds
``cluster.mk``.

Flat timing of run 33
---------------------

Flat timing at SS in func mode (build/flat_timing33, on run 33's sign-off
netlist and parasitics, which run 34 keeps) closes every hop; the clk
arrivals spread over 85.9 ps, as in run 32. The whole design misses setup
by 38.4 ps on 12 endpoints (run 32: 53.8 ps on 10), the worst again
``scan_in[28]`` into a scan input of tile (3,0). A path report of run 32's
flat session (a scratch edit, not kept) splits the gap between flat timing
and the cluster's sign-off on that port (49.6 ps in run 32) in two:

- 18.4 ps from the port budget's reference: flat timing sources the same
  SDC, and its mean clock arrival counts the tiles' 38,412 flops, whose
  mean is 22.7 ps later than the spine's (697.0 against 674.3 ps in run
  33), where the cluster's sign-off counts the cluster's own registers and
  times the tiles by their view.
- 31 ps from tile (3,0)'s timing view: its setup on ``scan_in[4]`` is a
  scalar (28.2 ps, taken at the ideal input transition with which the
  views are written), while the pin sees 89 ps of slew at the end of a
  long wire from the port's second buffer. Inside the tile, nine hold buffers
  and the scan input's buffer lie between the pin and the scan flop; flat, the path from the pin to the
  flop less the clock from the pin to the flop, plus the flop's setup, is
  59.2 ps.

Both are the view's and the budget's limits, not the layout's; the flat
miss stays in ``signoff/pending``. Moving the port's second buffer to tile
(3,0)'s pin, or views with input slew tables, would take it on; both mean
another routing or another tile view.

Run 34's sign-off
-----------------

Its full ``signoff run signoff/cluster_eco.toml --record`` (build/signoff/
cluster_eco-34) ends in SIGNOFF PASS with 30 checks passed and four not
applicable (antenna: the kit has no antenna rules; rebuilt and faults: none
listed; record: 14 figures written to ``runs/signoff.csv``). LVS passes with
the RVT buffers in place.

======================  =================================  ============================
figure                  run 32                             run 34
======================  =================================  ============================
setup at SS (func)      -4.2 ps, 1 endpoint                +4.5 ps
setup at TT / FF        +112.6 / +158.3 ps                 +112.6 / +158.3 ps
hold at FF / TT / SS    +4.5 / +9.8 / +19.2 ps             +4.5 / +9.8 / +19.2 ps
slew, capacitance       met                                met
port-register skew SS   31.7 ps                            31.7 ps
clock slew at TT        51.5 ps                            51.5 ps
SLVT share              14.30%                             14.34%
power, IR drop          88.3 mW, 1.13%                     88.3 mW, 1.13%
======================  =================================  ============================

All 40 scan chains shift, and the layout checks pass (SLVT 6,235 of 43,478
cells, 14.34%).
