Tile run 03: supply pins and hop-input hold
===========================================

Run 03 kept the synthesis and placement of run 02 and changed three things
after the checks had looked at its database.

* The grid script now removes the pin shapes that pdngen puts on the M1 and
  M2 rails where they meet the west and east edges (1,244 shapes). The
  supply pins of the tile are on M6 only.
* ``global_connect`` runs after global and after detailed placement, so port
  buffers, repair buffers and hold buffers reach VDD and VSS.
* The placement repair also repairs hold, at FF with a 5 ps margin. The hop
  inputs take -30 ps of minimum input delay so that the tile carries its
  neighbour's clock skew. Their paths run from a port buffer to a register,
  so the clock tree does not change them.

Result
------

The runs repeat exactly with eight threads: synthesis, the floorplan and the
setup repair gave the same counts as run 02. Hold repair found 266 hop
inputs short and added 998 buffers, mostly four to an input, and setup did
not move::

    [INFO RSZ-0046] Found 266 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 998 hold buffers.
    wns max -7.83
    tns max -103.60
    worst slack min 5.27

All stage checks and floorplan checks passed on the placed database, the
supply check including every instance (``check_power_grid`` without
``-floorplanning``)::

    check supply_pins         0  supply pins off their net
    check supply_grid         0  supply nets with unconnected shapes or instances
    check layers              0  pins or supply wires above M6, supply pins off M6
    check slvt_share          0  SLVT 2203 of 60116 cells, 3.7% (at most 25%)

============================  =============  =============
figure                        run 02         run 03
============================  =============  =============
WNS / TNS at SS               -8.0 / -105.9  -7.8 / -103.6
worst hold at FF              -30.5 ps       +5.3 ps
hold TNS at FF                -7,122 ps      0
placed cell area              6,812 um2      6,885 um2
placed utilization            65.0%          65.7%
SLVT share                    3.7%           3.7%
runtime to placement          9 min 43 s     9 min 13 s
============================  =============  =============

Each check then failed once on its bad input under ``tests/cases/tile_flow``
(``make tile-bad``). The first try of ``tall.tcl`` stopped on a Tcl error
before its check ran, and it was mended to fail on ``outline`` itself.

Not checked
-----------

Register-to-register hold, which needs the clock tree. The early sign-off
run on this database failed ``constrained`` on the column strap, which the
SDC cut with a full false path; run 04 bounds it instead.
