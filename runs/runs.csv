run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
tile-01,tile,,place,-269.2,-114809,-30.5,,,6999,stock ABC speed script; RTL before the committed version
tile-02,tile,7858d41,place,-8.0,-105.9,-30.5,,,6812,ABC_AREA=1 (map -B 0.9)
tile-03,tile,7858d41,place,-7.8,-103.6,5.3,,,6885,hop-input hold repaired; supply pins on M6 only
tile-04,tile,7858d41,place,-7.8,-103.6,5.3,,,6885,tile_col bounded by set_max_delay; views written
tile-05,tile,bcf2e51,cts,-47.1,-6002,9.9,,,7104,scan chains stitched by location; scan_en setup cut in the flow
tile-06,tile,bcf2e51,final,-30.0,-1834,1.5,0,0,7101,routed to M6; sign-off FAIL on slack crossings gatesim and record
