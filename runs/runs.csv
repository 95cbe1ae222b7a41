run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
tile-01,tile,,place,-269.2,-114809,-30.5,,,6999,stock ABC speed script; RTL before the committed version
tile-02,tile,7858d41,place,-8.0,-105.9,-30.5,,,6812,ABC_AREA=1 (map -B 0.9)
tile-03,tile,7858d41,place,-7.8,-103.6,5.3,,,6885,hop-input hold repaired; supply pins on M6 only
tile-04,tile,7858d41,place,-7.8,-103.6,5.3,,,6885,tile_col bounded by set_max_delay; views written
tile-05,tile,bcf2e51,cts,-47.1,-6002,9.9,,,7104,scan chains stitched by location; scan_en setup cut in the flow
tile-06,tile,bcf2e51,final,-30.0,-1834,1.5,0,0,7101,routed to M6; sign-off FAIL on slack crossings gatesim and record
tile-07,tile,,place,22.7,0,5.4,,,7151,products split and buffer head registered in the RTL; placement setup repair to 30 ps
tile-08,tile,,final,9.9,0,-1.0,0,0,7334,routed; sign-off FAIL on slack (hold on two hop inputs) and record
cluster-01,cluster,,place,-410.1,-173536,11.6,0,,5724,first spine RTL with the tile views; ABC area script; no setup repair at placement
cluster-02,cluster,,place,-328.9,-97147,11.6,,,,setup repair after resizing; two fabric pins past the notch edge
cluster-03,cluster,,place,-312.6,-108444,7.7,,,5729,fabric pins along the whole notch edge; floorplan and stage checks pass
cluster-04,cluster,,place,-233.8,-61701,,,,,ABC speed script
cluster-05,cluster,,place,-36.1,-38.3,-13.4,0,,5575,SLVT open to synthesis; scan_en unbuffered (7743 SE pins at 90.8 ns slew)
cluster-06,cluster,,place,-1127.2,-674578,,,,,scan_en free in the flow and timed in one compute cycle
cluster-07,cluster,,place,-196.5,-3143,-16.3,,,,scan_en multicycle of 11; ABC area script; three columns; spine logic spread into the tile array's channels
cluster-08,cluster,,place,-34.1,-498.6,-12.3,0,,5408,soft blockage over the tile array; ABC area script; three columns; tile 144.72 um wide
cluster-09,cluster,a1afbc4,place,-72.2,-2521,,,,,clean clone; placed by wirelength after RSZ-2008 in timing-driven placement; 125.28 um tile views
cluster-10,cluster,,place,-44.1,-1339,-15.7,0,,5568,committed flow placed by wirelength; 144.72 um tile; 59 slew misses on a scan_en branch
tile-09,tile,6d61271,final,0.9,0,8.6,0,0,7524,hold repaired to 20 ps; sign-off passes every check but record
cluster-12,cluster,,grt,-412.5,-16798,8.3,45,,,scripted tile clock tree; scan_out north; global route stopped after 60 iterations at 25% derating
cluster-13,cluster,084f0b9,final,-144.3,-15900,-28.1,0,1,6129,row chains' scan outputs east; 15% derating; full sign-off FAIL (crossings routing slack clocks electrical constrained record); flat skew 207.9 ps; every tile hop closes at SS
cluster-14,cluster,0225a24,grt,-19.7,-152,10.0,0,,,frozen RTL; 12% derating; detailed route: first stopped at 107 violations after 13 passes, second at 2 after 52, third repeats it pass for pass and was in pass 59 of 64 after 6 h 35 min, passes 52 and 59 over 1 h each on the 2 violations at the notch corner
cluster-15,cluster,cb76f06,cts,-87.2,-10060,9.8,35,,,clock tree nets above the leaves at double width and spacing; figures after the tree; global route ended with 35 overflows around the notch corner; reverted
cluster-16,cluster,c47dc6f,eco,-98.2,-8342,5.0,,,,post-route ECO on cluster-13 layout before rerouting: clock sinks 539.8-734.1 ps to 683.0-721.5 ps planned; 458 slew misses to 10; stopped in detailed routing
tile-10,tile,e7eb5ec,final,0.9,0,8.6,0,0,7524,clean rebuild on a new machine; full sign-off from make signoff: PASS, every record figure equal to run 09's
tile-11,tile,b970141,final,0.9,0,8.6,0,0,7524,make signoff from an empty build folder in a fresh clone: DEF and netlist equal to the main build's but for source paths in attributes, SPEF but for its date, GDS but for its timestamps, timing views equal; full sign-off PASS with every record figure equal to run 09's
cluster-17,cluster,27f6a9f,final,-479.2,,-53.4,0,0,6151,frozen RTL from an empty build folder by make signoff; notch corner out of the core routes clean in 31 passes; full sign-off FAIL (routing row stale ir slack clocks electrical; open constrained record); DRC LVS pass; misses at row 3's bend (leaf buffers 40-73 um away; 1.24 ns of hold buffers); flat skew 175.0 ps
cluster-18,cluster,fef4125,final,-45.0,-724.9,1.9,0,0,6009,spine's tree without obstruction-aware legalization (run 17's placement): routes clean in 9 passes (1 h 24 min); full sign-off FAIL (slack; ir and clocks only on stale pending rows; open electrical constrained record); hold clock slew port skew IR pass; 414 slew misses at SS
cluster-19,cluster,fef4125,eco,-75.2,-1277,10.0,,,,ECO with incremental routing on cluster-17 layout (copy of the stage outside the repository): incremental global route ran; detailed routing of the kept wires started with 666593 violations at 20% of its first pass; stopped
cluster-20,cluster,fb7f5ea,final,-76.7,-1478,-0.7,0,0,6027,clock balance to the latest sink in the tree's session; SRAM clock pins on register leaves; 20% slew and capacitance margins at global route; routes clean in 27 passes (1 h 25 min); full sign-off FAIL (slack electrical; levels only for lack of the tile run in its build folder); slew misses 414 to 80; flat skew 100.8 ps at SS and 62.7 ps at FF; all 40 scan chains pass
cluster-21,cluster,ae42642,eco,-6.2,-10,10.0,0,,,RTL ECO on run 20 layout (484 registers of absent slots removed; scan chains closed over them) with balance on extracted parasitics and useful skew; figures after the repairs before routing; 80 slew misses to 0; stopped in detailed routing (third pass; 2799 violations) since the uncapped skew would have put the flat skew near 140 ps
cluster-22,cluster,c8609ed,final,-60.8,-714,-5.5,0,0,5940,RTL ECO through make cluster-eco-final on run 20 layout: slots removed; balance on extracted parasitics; useful skew capped by the flat and port skew limits; fab_out_ready input buffer at its pin; -2.2 ps setup before routing and -60.8 ps after (every net on a new global route); routes clean in 8 passes (1 h 8 min); full sign-off of cluster_eco FAIL (slack electrical) 28 passed; constrained frozen equiv DRC LVS IR pass; 41 slew misses; 40 scan chains shift
cluster-23,cluster,86d7199,final,-57.3,,-0.4,0,2,,RTL ECO as run 22 with every net whose pins did not change routed along its old guides (41337 of 47042 nets); -2.2 ps before routing and -57.3 ps at sign-off (127 endpoints: 106 from fab_out_ready and 10 from fab_in_valid); hold -0.4 ps; 8 slew misses; detailed routing stalled at 2 M2 spacing violations at the notch edge after 40 passes (1 h 38 min); layout checks pass
cluster-24,cluster,09b1f88,eco,8.2,0,10.0,0,8028,,RTL ECO with the port clock gates (eco/port_gates.patch; port logic resynthesised with the port held at 1; 45 ICGs) and a 20 ps setup margin on run 20 layout; figures after the repairs before routing; no global route overflow; detailed routing stalled around 8000 violations in one 20 x 60 um area where the new cells had been pulled together; stopped in its seventh pass
cluster-25,cluster,25cd0ab,eco,-160.4,-1548,10.0,,,,as run 24 with the new port logic cells on the places of the old cells of their bit (nearest first); figures after the repairs before routing; stopped
cluster-26,cluster,ba8eb38,eco,-13.9,-38,10.0,,,,as run 24 with each new port logic cell at the mean place of its old neighbours in one round and the changed nets unrouted before extraction; figures after the repairs before routing; stopped in the first detailed routing pass
cluster-27,cluster,4f770de,eco,20.0,0,10.0,0,904,,as run 26 with a second placement round for the new port logic cells; figures after the repairs before routing; detailed routing converged slowly (1123 violations after pass 5; 987 in the area where run 24 stalled; 904 after pass 7); stopped in the ninth pass
cluster-28,cluster,d5f767d,final,-43.0,-301,-10.9,0,0,6048,port logic head mapped again (4 new cells for the output word; 124 AND2 for the input word AND3s) and clock dummy loads kept; +18.4 ps setup and +10.0 ps hold before routing; no global route overflow; routes clean in 9 passes (2 h 7 min); full sign-off of cluster_eco FAIL (slack; electrical open) 28 passed; equiv frozen routing DRC LVS IR levels pass; setup misses 18 endpoints (10 in the embedding second step); hold misses 15 scan inputs at FF and word_q[39] at TT (-0.6 ps); 34 slew pins at SS and 28 at TT (worst on the output word ICGs scan enables); 40 scan chains shift; flat: every hop closes; skew 85.0 ps SS
cluster-29,cluster,0840667,final,-37.2,-193,-10.9,0,0,6048,run 28 routed ECO through the threshold swap stage (vt_swap.tcl decides on the extracted layout; vt_apply.tcl swaps 35 cells on the routed layout: 4 slew drivers and 31 setup cells to SLVT; none for hold); full sign-off of cluster_eco FAIL (slack; electrical open) 28 passed; routing DRC LVS equiv IR levels pass; setup 14 endpoints; hold -10.9 ps FF (15) and -0.6 ps TT (1); 30 slew pins at SS 27 at TT 30 at FF (22 on the port clock gates scan enables); 40 scan chains shift; layout checks pass (SLVT 14.36%); flat: every hop closes; skew 85.0 ps SS 55.7 ps FF. A first swapped layout at 1accd7b written after extraction failed routing (10851 M2 min-area) and LVS
cluster-30,cluster,625f6b4,final,-28.2,-127,4.5,0,0,6108,second ECO round (eco_round2.tcl) on run 28's routed ECO: port clock gates' SE on a buffer of their own; slew repair at 20%; useful skew on 18 registers; 406 hold buffers; +7.4 ps setup and +10.0 ps hold before routing; 45458 nets on their old guides; no global route overflow; routes clean in 23 passes (2 h 7 min); -31.5 ps routed; 23 threshold swaps; full sign-off of cluster_eco FAIL (slack) 28 passed; electrical and hold pass at every corner; setup -28.2 ps at SS on 8 endpoints (embedding second step); the round's script stopped after writing its layout on a path report (dropped in 70d6f02) and make resumed from its outputs
cluster-31,cluster,4fa9305,swap,-11.1,-22,4.3,0,0,,run 30's second-round layout through the threshold swaps in rounds with launch clock cells (41 data path cells and 5 clock cells); figures at the ECO's extraction; its sign-off was stopped once a later version of the stage read better
cluster-32,cluster,cf9862f,final,-4.2,-4,4.5,0,0,6108,run 30's second-round layout through the threshold swaps with the failing paths' registers and launch clock cells kept where the whole design gains (30 data path cells and 10 registers or clock cells); +0.8 ps setup and +4.3 ps hold at the ECO's extraction; full sign-off of cluster_eco FAIL (slack) 29 passed; electrical and hold pass at every corner; setup -4.2 ps at SS on one endpoint (scan_in[28] into tile (3,0) scan_in[4]); a first attempt at be11fd7 stopped in vt_apply.tcl on an escaped instance name
cluster-33,cluster,b178bf0,final,4.5,0,4.5,0,0,6108,run 30's second-round layout through the threshold swaps with the committed SDC sourced after extraction (port budgets from the register nearest today's mean; the written SDC's reference was 8.1 ps early at SS) and the margins in the timer's unit; 46 data path cells and 10 registers or launch clock cells to SLVT and tile (3,0)'s two own clock buffers to RVT; +4.5 ps setup and +4.5 ps hold at the stage's extraction; sign-off --only slack/electrical/clocks: all pass (setup +4.5 ps, hold +4.5 ps); full sign-off stopped after LVS failed on an RVT buffer that the merge placed one row off without the RVT LEF
cluster-34,cluster,fa4a0ff,final,4.5,0,4.5,0,0,6108,run 33's layout merged to GDS with the kit's RVT LEF and GDS (ASAP7_USE_VT for the merge); full sign-off of cluster_eco with --record: SIGNOFF PASS (30 passed; antenna/rebuilt/faults/record n/a); record row written to runs/signoff.csv
cluster-35,cluster,b970141,route,,,,0,0,,make signoff from an empty build folder in a fresh clone (after tile-11): global route guides equal to run 20's; detailed routing through the same violation counts (17609 to 0 in 27 passes); the DEF written from its 5_route.odb equal to the one from run 20's; then in the first ECO round when recorded, which stops with the session before the two ECO rounds end (about 5 h more)
cluster-36,cluster,4703dd6,grt,-26.0,-292,10.0,0,,,rtl/ with the absent slots and the port gates, trial to global route (old tile views): setup -26.0 ps on 30 endpoints all from fab_out_ready through u_output's order and count arithmetic (adder compare subtract before the order mux); hold met after 266 hold buffers; no overflow
cluster-37,cluster,c9f3012,grt,-39.5,-183,10.0,0,,,late select of fab_out_ready in u_output; calibrated layer RC; SETUP_SLACK_MARGIN 40 given on make's command line; trial to global route (old tile views): every path 0 ps or more but 8 scan_in paths into tile (3,0) in the flow's free scan_en mode (which func sign-off cuts); 14 endpoints under the 40 ps margin; 5286 hold buffers at the tree and 802 at global route; no overflow
cluster-38,cluster,9e32b58,route,23.7,0,0.3,0,0,,make cluster-final from rtl/ (absent slots, port gates, late select) with the tile views at their transition bounds, calibrated estimates and a 40 ps setup margin before routing: setup +40.4 ps and hold +10.0 ps at global route with no overflow; detailed routing clean after 7 passes (1 h 35 min); +23.7 ps setup and +0.3 ps hold at the swap stage's extraction (no swap needed); sign-off (stopped during DRC): every setup and hold item passes in both modes, LVS routing IR power equiv bench coverage mutants pass; fails electrical (104 tile inputs over the views' 100 ps bound), crossings (chain 38 ending on a synchroniser's first stage; two unlisted groups since listed), clocks (eight word_q clock pins 81 ps at TT); post-route ECO at 6dc5f71 (279 hop buffers, chain end, clock twin; 564 nets routed with every other wire kept, 1088 violations after pass 0, clean after pass 7): +23.5 ps setup and +0.2 ps hold at the swap stage; full sign-off --record: everything reported passes but clocks (four word_q clock pins 67.1 ps at TT); DRC still running when recorded; layout checks pass (SLVT 14.97%)
tile-12,tile,2db741f,final,0.9,0,0.7,0,0,7524,make tile-final tile-abstract from an empty build folder (8abf372's tile RTL and flow; tile.sdc's shift mode leaves scan_en free): 55 min to the views; layout figures equal to tile-09's; full sign-off: shift mode now times the registers behind the 28 clock gates (16755 timed endpoints for 13526); scan_en's -30 ps -min budget in shift from constraints/tile_shift.sdc (+0.7 ps)
cluster-39,cluster,afd123c,final,17.7,0,3.2,0,0,5875,make cluster-final from an empty build folder (flag handshakes, registered ring outputs, rst_n gate of the fabric ports): global route setup 0.6 ps short of the 40 ps margin and hold +10.0 ps with no overflow; detailed route clean after 7 passes (80 min); post-route ECO (280 hop buffers, 13 clock twins) clean after 7 passes (57 min); swap stage at its extraction: -18.5/-4.9 ps routed, +17.7/+3.2 ps after 5 slew, 17 setup and 11 hold swaps (4 scan registers to RVT); full sign-off --record: SIGNOFF PASS, 29 passed
