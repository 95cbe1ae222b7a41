Tile run 01: first placement with the stock mapping
===================================================

This was the first full-size run of ``eam_tile`` through placement, with the
real clock of 889 ps. Synthesis used ORFS's default ABC speed script, with the
adder map left out and yosys's quick ABC pass skipped (``-noabc``). SLVT was
barred from synthesis. The RTL was the first synthesizable version, a few
minutes before it was committed. Two files (``eam_tile.v`` and
``tile_accumulate.v``) changed before run 02.

Cause
-----

Placement missed the clock by far more than repair can recover. The worst
paths were the split products of the tile pipeline, which took 35 to 39
cells between registers. Before placement, with no wires at all, the netlist
was already 503 ps short at SS::

    wns max -502.78
    tns max -219518.52
      -502.8     37  u_accumulate.high_q[107]$_DFF_P_/D (endpoint)

After the floorplan step's own repair (3,847 cells moved to SLVT, 1,985
upsized) it was still 241 ps short, and 269 ps after placement::

    wns max -269.21
    tns max -114808.75
      -269.2  37  u_spline.factor_q[3]   u_accumulate.high_q[35]
      -265.1  36  u_front.stage1_delta[48]  u_front.stage2_high[106]
      -259.6  35  u_spline.fraction_q[1]  u_spline.u_derivative_step2.low_q[14]

Fix
---

We compared mappings on the same RTL by synthesis alone, with setup slack at
SS before placement. The "area" script (``ABC_AREA = 1``) maps with
``map -B 0.9``, which is delay-driven, and it left the netlist 41 ps short.
Booth multipliers (``-booth``) helped the speed script but hurt with ``map``.

==================================  =======  ==========  ==========  =============
synthesis                           cells    area um2    worst ps    TNS ps
==================================  =======  ==========  ==========  =============
speed script (this run)              45,316    5,578.6      -502.8     -219,518
speed script, ``-booth``             46,542    5,553.6      -385.4     -141,638
``ABC_AREA = 1``, ``-booth``         52,224    6,101.4      -101.8       -9,499
``ABC_AREA = 1``                     47,642    5,714.7       -41.4         -519
``ABC_AREA = 1``, ``-booth``, SLVT   53,907    6,279.3       +67.5            0
==================================  =======  ==========  ==========  =============

The last line let ABC use SLVT, which met timing before placement but put
16% of the cells in SLVT before any repair. Run 02 takes ``ABC_AREA = 1``
without Booth and keeps SLVT for repair.

Figures
-------

=================================  =============================
synthesis cells                    45,316 (43,015 without buffers)
synthesis area                     5,578.6 um2
flops                              2,768, all swapped to SDFH
tile                               122.688 x 84.24 um
placed cell area                   6,999 um2 (68%)
WNS / TNS at SS, placed            -269.2 ps / -114,809 ps
worst hold at FF, placed           -30.5 ps
runtime, synthesis to placement    about 15 minutes, 1.19 GB peak
=================================  =============================

Not checked: the SLVT share after placement (8.0% after the floorplan step),
the stage checks and the floorplan checks, which were written during this
run.
