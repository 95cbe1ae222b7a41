Cluster runs 04 to 08: speed mapping, SLVT in synthesis, scan enable
====================================================================

Runs 01 to 03 stayed 300 ps or more short on the spine's control cones. These
runs changed the mapping, the scan enable net and the placement of the spine
logic, and run 08 ended within the placement target (WNS no worse than -45 ps
at SS) with timing-driven global placement.

Mapping
-------

We compared mappings by synthesis alone, with setup slack at SS and no wires.
On the spine RTL of the time the "area" script (``ABC_AREA = 1``) had left the
netlist 566 ps short on the control cones and the speed script 161 ps, so run
04 took the speed script. The table holds the later comparison on the spine
RTL of 8d9b3bc (four columns), where Booth multipliers made the embedding
evaluator's Horner products slower and SLVT met the clock.

================================  =======  ============  =========  ==========
synthesis                         cells    area um2      worst ps   TNS ps
================================  =======  ============  =========  ==========
speed script, LVT                  31,338       4,477.4      -46.4      -1,380
speed script, LVT, ``-booth``      33,227       4,648.6      -93.7      -3,769
speed script, LVT and SLVT         31,162       4,470.3     +102.8           0
================================  =======  ============  =========  ==========

Run 04 took the speed script and placed at -233.8 ps (TNS -61,701 ps) on the
RTL of the time. Two further placements ran when the report targets found new
spine RTL and new tile views behind their stamps. The later one, on the RTL
just before 8d9b3bc, placed at -85.2 ps (TNS -1,735 ps), with the embedding
evaluator's third Horner product on top. Run 05 opened SLVT to synthesis as well. Synthesis put
10.0% of the cells in SLVT, and the placed cluster had 4.7%, far below the 25%
cap::

    wns max -36.11
    tns max -38.26
      -36.1      7  fab_in_valid              u_fabric_in.word_q[38]$_DFFE_PP_/D
       -1.0     18  u_output.filled[0][0]$_SDFFE_PP0P_/QN  u_output.sent[3][2]$_SDFFE_PP0P_/D

Scan enable
-----------

Run 05 also showed the scan enable net unbuffered. It reaches the SE pin of
every scan flop, and 7,743 of them saw a slew of 90.8 ns against the 320 ps
limit. The SDC holds ``scan_en`` by case analysis, and a constant net is
never repaired. The flow now sets ``CLUSTER_SCAN_FREE = 1``, which leaves the
port free and gives it the fabric's input budget. Sign-off never sets it.

Run 06 then timed ``scan_en`` in one compute cycle, and the tile's view asks
for it 589 ps ahead of its clock, so the cluster fell to -1,127 ps::

    -191.1  670.9   macro clock tree delay
    -589.0   81.9   library setup time
              -732.3   slack (VIOLATED)   g_row[3].g_col[3].u_tile/scan_en

Between runs 06 and 07 the working configuration went back to the "area"
script, since the spine RTL of 8d9b3bc no longer had the 50-cell control
cones, and to three columns with the tile views of the time (144.72 x 84.24
um). Runs 07 and 08 both ran with these.

Since ``scan_en`` changes only while shift runs both clocks at 10 ns, run 07
gave its paths eleven compute cycles (a multicycle of 11 for setup, and 10 for
hold so that hold stays at the launching edge). The net was buffered with no
slew miss left, but setup came back at -196.5 ps. Global placement
had spread the embedding evaluator into the channels of the tile array: 90%
of its cells lay between x 19.5 and 174.4 um, against 18.7 to 58.6 um in run
05.

Array blockage
--------------

Run 08 puts a soft blockage over the whole tile array east of the gap
(``array_blockage.tcl``, after the macro step, whose area check counts a soft
blockage as full). Global placement keeps the spine logic in the spine, and
legalization, repair and later the clock tree may still use the channels.
Everything else is as in run 07::

    wns max -34.11
    tns max -498.63
    worst slack min -12.34
      -34.1     14  fab_out_ready  u_output.fab_out_data[42]$_DFFE_PP_/D
      -33.6     14  fab_out_ready  u_output.fab_out_data[29]$_DFFE_PP_/D

The worst paths now run from ``fab_out_ready`` (355 ps outside the cluster)
through the output buffer's advance logic into the 128 output data
registers. All floorplan and stage checks passed, each of the ten bad inputs
failed on its own item, and the early sign-off run on the placed database
passed lock, placement, constrained, exceptions and sdc.

Global routing of run 08 (no clock tree) ended with no overflow, at 15.2% of
the routing resources. The gap beside the notch is busiest 69 um up, where
row 3's buses fan out to the pins of tile (3,0)::

    congestion: y  69.46 um  M3 159/268  M5 112/201  M7 63/151  all 334/620 (54%)
    congestion: y 101.87 um  M3 168/268  M5 57/201  M7 30/151  all 255/620 (41%)
    congestion: 0 overflowed gcells at the bend

=============================  =================  ================  ==================
figure                         run 05             run 07            run 08
=============================  =================  ================  ==================
ABC script                     speed              area              area
columns, tile width            4, 125.28 um       3, 144.72 um      3, 144.72 um
scan enable                    constant           free, 11 cycles   free, 11 cycles
array blockage                 no                 no                soft
WNS / TNS at SS, placed        -36.1 / -38.3      -196.5 / -3,143   -34.1 / -498.6
worst hold at FF, ideal        -13.4 ps           -16.3 ps          -12.3 ps
placed cells, SLVT             40,948, 4.7%       not kept          40,743, 9.8%
placed cell area               5,574.9 um2        not kept          5,408.3 um2
slew misses                    7,744              0                 1 (1.2 ps)
global-route overflow          0                  not run           0
=============================  =================  ================  ==================

Run 08 is 526.608 x 365.04 um less the 64.638 x 92.61 um notch (186,247 um2)
and took 9 minutes from synthesis to placement on four threads, at 1.7 GB
peak. The placed cells fill 24.1% of the rows, since most rows lie in the
spine's channels and the gap.

Not checked: hold after the clock tree (the figures above use ideal clocks),
the shift mode in the flow's own stage checks (OpenSTA stops every clock at
the clock gates whose SE is held at 1, so their registers show as
unconstrained), and routing beyond the global router.
