Cluster run 01: first placement of the real spine
=================================================

This was the first run of ``eam_cluster`` through placement with the spine's
first complete RTL and the tile views from the tile flow (``eam_tile`` 125.28
x 84.24 um). The floorplan scripts had been developed before on scaffold tile
views of the planned 54 um width and a token spine, which never left the
build folder. Those runs fixed the floorplan details listed at the end.

Synthesis used ABC's "area" script (``ABC_AREA = 1``), as in the tile, with
SLVT barred. Placement repaired only slew, load and fanout, as the stock flow
does before the clock tree.

Cause
-----

The cluster missed the clock by 410 ps at SS. The worst paths ran from the
step control's own-atom mask through about 50 cells into the row 3 record
register and the drain reservation, and from the embedding evaluator's atom
register through the first Horner product::

    wns max -410.12
    tns max -173535.83
      -410.1     50  u_step.own_mask[5]$_SDFF_PN0_/QN     u_record_bus.g_row[3].data_q[121]$_DFF_P_/D
      -396.8     50  u_step.own_mask[5]$_SDFF_PN0_/QN     u_drain.answer_slots[3][11]$_SDFF_PN0_/D
      -361.1     36  u_embedding.atom_q[2][3]$_DFF_P_/QN  u_embedding.u_step_first.high_q[26]$_DFF_P_/D
      -302.5     30  u_embedding.fraction_q[6][4]$_DFF_P_/QN  u_embedding.u_step_third.low_q[15]$_DFF_P_/D

The synthesized netlist of run 03, with the same settings and no wires at all,
was already 566 ps short at the same row 3 endpoint.

Fix
---

The placement now repairs setup at both corners after the resizing step
(``repair.tcl``), as the tile flow does. Run 02 took the repair.

Congestion
----------

Global routing of this placement (without a clock tree) ended with no
overflow on any layer, at 14.8% of the routing resources. Row 3's buses come
down the 9.666 um gap between the notch and column 0. Counted by route
guides crossing the gap, the vertical demand peaks just above the notch at
half of the gap's tracks::

    congestion: y  69.46 um  M3 146/268  M5 90/201  M7 45/151  all 281/620 (45%)
    congestion: y 101.87 um  M3 168/268  M5 81/201  M7 50/151  all 299/620 (48%)

Figures
-------

=================================  ==========================================
synthesis cells                    29,763 (27,809 without buffers)
synthesis area                     4,350.5 um2 of standard cells
flops                              7,586 swapped to SDFH, 4 reset flops kept
placed cells                       42,576, 5.6% SLVT
placed cell area                   5,724.3 um2, 23.2% of the rows
die                                599.616 x 365.04 um less a 64.638 x 92.61 um notch
WNS / TNS at SS, placed            -410.1 ps / -173,536 ps
worst hold at FF, placed           +11.6 ps, ideal clocks
global-route overflow              0
=================================  ==========================================

Floorplan fixes from the scaffold runs
--------------------------------------

* The PDN script called ``pdngen`` itself and ORFS called it again. The
  second call on the finished grid ran for 28 minutes and 25 GB before the
  shell's time limit ended it.
* The tiles of the last column sat on the die's east edge, so the ties of
  their unused east inputs could not reach the pins and global routing
  overflowed there for 15 minutes. The last column now has a channel on its
  east side.
* With the core equal to the die, the edge rows' rails and the straps over
  them stuck 9 nm out of the die. The core is now one row inside the die's
  south, north and notch edges, and every block one grid step inside the core.
* Signal pins within 0.3 um of an M5 strap pair made pdngen drop the pair's
  vias to the edge row, whose rail then floated. The pins now skip those
  tracks.

Not checked in this run: the floorplan check (written during run 02), hold
after the clock tree, and the shift mode.
