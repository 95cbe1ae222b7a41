Runs tile-12 and cluster-39: both levels from an empty build folder
===================================================================

Both levels were built with ``make tile-final tile-abstract`` and ``make
cluster-final`` from an empty ``build/`` on this machine, at the RTL and
constraints of commit 2388cf1 (the compute flags' handshakes, the ring
outputs from their registers, the ``rst_n`` gate of the fabric ports, the
tile's shift mode with ``scan_en`` free), with the swap stage's RVT hold
step of 21a8450 and the RVT register Liberty of afd123c. Twelve threads ran
the cluster's back end on cores 0 to 11, eight the tile's.

Stage times
-----------

=========================================  ===========  ===========
stage                                      tile         cluster
=========================================  ===========  ===========
synthesis and floorplan                    2 min        2 min
placement                                  4 min        4 min
clock tree and its repair                  4 min        14 min
global route and its repair                8 min        10 min
detailed route                             35 min       80 min
post-route ECO (extraction, routing)       none         57 min
threshold swaps, final, GDS                3 min        see below
timing views                               about 5 min  none
=========================================  ===========  ===========

The tile took 55 minutes to its views. The cluster reached its routed
layout 1 h 48 min after it started.

A first cluster try stopped at the clock tree
---------------------------------------------

Its clock tree repair read -173 ps of setup on
``u_reset_sync_compute.second_q``'s RESETN. The reset bound had become
``set_max_delay -from $resets -to [all_registers]``, and a probe session on
the tree's database showed why it bit::

    rst_n (input port clocked by clk)  200.0  1038.6  input external delay
    u_reset_sync_compute.second_q/RESETN      1108.0  data arrival time
    889.0  max_delay   9.9 library recovery time  898.9 data required time
    -209.1 slack (VIOLATED)

The input delay counts from the budgets' reference register (838.6 ps of
clock at SS in the probe's estimate), which ``-ignore_clock_latency`` does
not remove, so the bound has always held the reference's latency, and the
new 200 ps of ``rst_n`` came on top. The bound from ``rst_n`` adds its
budget back (1,089 ps), the ends are named as the registers' data and
asynchronous pins, and the run started again from synthesis (2388cf1).

Cluster run 39
--------------

==================================  ==============================================
stage                               result
==================================  ==============================================
clock tree repair                   setup -26.2 ps against the 40 ps margin on
                                    67 endpoints, hold +10.0 ps after 5,193
                                    hold buffers
global route                        no overflow; setup 0.6 ps short of the 40 ps
                                    margin, hold +10.0 ps after 514 hold buffers
detailed route                      17,413 violations after pass 0, 0 after
                                    pass 7
post-route ECO                      280 hop buffers at tile inputs over 80 ps,
                                    13 clock twins, no chain end to move;
                                    1,378 violations after pass 0, 0 after
                                    pass 7
extracted, threshold swap stage     setup -18.5 ps, hold -4.9 ps, 5 slew
                                    violations; after 5 slew, 17 setup and 11
                                    hold swaps: setup +17.7 ps, hold +3.2 ps
==================================  ==============================================

The hold step's SLVT cells to give back were none: the misses were scan
paths between neighbouring flops and two data paths, where the new RVT step
took seven hold buffers, an inverter and four scan registers to RVT. The
first attempt of ``vt_apply.tcl`` then stopped in the timer's swap callback
on the first RVT register, since the flow reads no RVT register Liberty;
the stage now reads it, as do the final report and the pin map (afd123c).

Tile run 12
-----------

The tile's layout figures equal run tile-09's (setup +0.9 ps at SS, hold
+8.6 ps at FF, 7,524 um2 of cells). Its full sign-off now times shift mode
with ``scan_en`` free: 16,755 timed endpoints where 13,526 were, since the
registers behind the 28 clock gates are clocked in shift. Two faults came
out on the way, and ``signoff run signoff/tile.toml --record`` then said
SIGNOFF PASS with 27 checks passed (2db741f):

- The sdc check asked for the limits' -30 ps ``-min`` delay on ``scan_en``
  in shift, where the SDC gave 0 ps. Its worst hold at FF in shift was
  +30.7 ps, so ``constraints/tile_shift.sdc`` gives sign-off's shift mode
  the -30 ps (+0.7 ps); the flow reads ``tile.sdc`` alone and its layout
  stays as it is.
- The gate simulation starts from random and from ones, and the bench's
  ring collector took the ring outputs' power-up state, before the first
  ``ring_clk`` edge, for a forwarded word. Every later packet compared one
  word off (652 mismatches from the first packet on). The collector starts
  at the first edge (103f8c2).

Sign-off and own checks of run 39
---------------------------------

A first full ``signoff run signoff/cluster.toml --record`` passed every
check that reported before DRC and failed the slack check on one item only:
the pending row for hold in shift mode at FF named nothing that failed,
since run 39 meets hold (+3.2 ps at FF in both modes). The row for the
missing record row would have been stale as well under ``--record``. Both
rows were removed and the run was started again during its DRC. The second
run says SIGNOFF PASS with 29 checks passed and writes the record row
(DRC 4,841 s of its 83 min, with flat timing, the own checks and CI beside
it on the other cores).

=============================  ===================================================
check                          run 39
=============================  ===================================================
setup at SS                    +17.7 ps in func (``u_output.fab_out_data[63]``),
                               +2,372 ps in shift
hold at FF                     +3.2 ps in both modes
                               (``g_port[2].u_port.coef_data[10]`` SI)
scan shift                     40 of 40 chains (``scripts/scan_shift.py``, 3,345 s
                               of simulation)
layout checks                  pass; SLVT 13.62%, channels 6.05 to 9.67 um
scan ports                     pass on both netlists
pin map                        regenerated and checked
hand-off views                 built; ``make check-handoff`` fails its model item
                               (below)
flat timing, func, SS          every hop and the whole design close; clk spread
                               105.7 ps against 100 ps
flat timing, func, FF          pass (hold +3.2 ps, spread 68.7 ps)
flat timing, shift, SS         every hop closes; spread 105.7 ps
hierarchical against flat      optimistic by up to 14.9 ps setup and 65.4 ps
                               hold at SS, 10.2 and 36.4 ps at FF
=============================  ===================================================

The design's worst setup path at SS, +0.9 ps, never leaves tile (2,0), and
flat timing failed its boundary item on it until the script took such a
path as the tile's own (the commit after afd123c).

Hand-off model against flat timing
----------------------------------

``scripts/flat_timing.sh SS func`` was run again on run 39's and tile-12's
sign-off netlists and parasitics after it learnt to write ``ports.csv``, the
worst flat path through every cluster port but the clocks (739 rows; 1,756 s,
12.3 GB on two threads). Its ``paths.csv`` and report equal the first run's.
``make check-handoff`` then held the slow model to that table, after the
model session had stopped reading the reset bounds' register pins, which are
not in the model (73,656 warnings before, none after):

=========================  =====================================================
comparison at SS, func     result
=========================  =====================================================
model against flat         482 of 533 port checks within 5 ps; largest +24.8 ps
                           (``fab_in_data[120]`` hold)
model against netlist      508 of 535 within 5 ps; largest +24.9 ps
=========================  =====================================================

``scripts/flat_timing.sh FF func`` with the same script (2,066 s, 12.4 GB)
repeated the first FF run's paths and verdict (PASS). At FF the fast model
was first within 5 ps of flat timing at 413 of 533 port checks: 117
``fab_in_data`` setups were 5.0 to 5.6 ps optimistic, since the one hand-off
SDC counted at FF from the register chosen at SS, which arrives 5.0 ps before
sign-off's choice at FF (403.0 against 408.0 ps late). With an SDC for each
corner, each naming its own corner's register, 486 of 533 agree, the largest
+11.3 ps (``fab_in_data[120]`` hold); against the netlist session 512 of 535
agree, the largest +11.3 ps.

Outside 5 ps against flat timing are 12 checks on the six long input nets
that the model lumps, 11 ``ring_in_data`` holds (7.9 to 8.6 ps optimistic),
four ``fab_out_data`` setups (5.0 to 6.2 ps) and the setups of
``scan_out[0]`` to ``[23]`` (7.4 to 9.5 ps optimistic), whose paths leave a
tile through its view. ``make check-handoff-bad`` passes with the stand-in
table generated from this run by ``tests/cases/handoff/make_paths.py``.
