Cluster runs 02 and 03: setup repair at placement, fabric pins
==============================================================

Run 02 added the setup repair after resizing (``repair.tcl``,
``repair_timing_helper -setup`` at both corners). It gained 81 ps and left
9.7% of the cells in SLVT (run 03), but the control cone of run 01 stayed on
top::

    wns max -328.91
    tns max -97147.27
      -328.9     51  u_step.own_mask[9]$_SDFF_PN0_/QN   u_record_bus.g_row[3].data_q[121]$_DFF_P_/D
      -267.0     39  u_embedding.atom_q[2][3]$_DFF_P_/QN  u_embedding.u_step_first.high_q[27]$_DFF_P_/D

Fabric pins
-----------

The floorplan check, first run on this database, found two fabric pins east
of the notch::

    check pin_sides           2  pins off their edge (fabric on the notch, ...)
      pin fab_out_data[126] at (64.704, 92.61)
      pin fab_out_data[127] at (65.76, 92.61)

The outputs had their own stretch over the east logic channel, and the tracks
kept clear of the M5 straps left it too short for 130 pins. In run 03 the
outputs follow the inputs along the whole notch edge, and the pin script
stops with an error when a group runs past its edge. All twelve floorplan
checks and the stage checks (SDC, endpoints, macros, supplies) then passed,
and each of the ten bad inputs under ``tests/cases/cluster_flow`` failed on
its own item.

Early sign-off
--------------

``signoff run signoff/cluster.toml --early`` on the run 03 database passed
lock, placement (taps), constrained and exceptions, and failed sdc. Two
findings were the SDC's: the SRAM's early derate on its hold check made the
check easier, and the clock ports had no driving cell. Both were mended
before run 04. The others ask for a ``[[timing.port]]`` entry that the limits
file does not give, for the scan ports, the clock and reset ports and, in
shift mode, every port. With one more entry in a scratch copy of the
configuration (``name = "*"``, [0, 0.355] ns both ways, ``BUFx4_ASAP7_75t_R``,
4 fF) the sdc group passed 21 of 21.

=============================  ==================  ==================  ==================
figure                         run 01              run 02              run 03
=============================  ==================  ==================  ==================
setup repair at placement      no                  yes                 yes
WNS / TNS at SS                -410.1 / -173,536   -328.9 / -97,147    -312.6 / -108,444
worst hold at FF, ideal        +11.6 ps            +11.6 ps            +7.7 ps
placed cells, SLVT             42,576, 5.6%        not kept            42,521, 9.7%
placed cell area               5,724.3 um2         not kept            5,728.5 um2
floorplan checks               not run             pin_sides failed    all passed
=============================  ==================  ==================  ==================

Run 03 put the synthesis script in question, which run 04 took up. Not
checked: hold after the clock tree, and run 02's area, whose database was
overwritten by run 03.
