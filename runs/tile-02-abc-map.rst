Tile run 02: delay-driven ABC mapping
=====================================

Run 02 repeated run 01 with ``ABC_AREA = 1`` in ``flow/tile/config.mk``,
on the committed tile RTL. Everything else was unchanged: LVT only in
synthesis, the floorplan at 58%, timing- and routability-driven global
placement, then ``repair_design`` and setup repair at the slow and fast
corners.

Result
------

The placed tile meets the target of -45 ps with room to spare. After global
placement and ``repair_design`` it was 122 ps short, and the setup repair in
``flow/tile/repair.tcl`` closed that to 0.03 ps before detailed placement::

       0* | ... | -122.079 |    -7799.3 |    -8203.2 |    231 | u_spline.u_spline_step1.high_q\[20\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 2340 instances: 215 up, 0 up match, 0 down, 2125 VT
    wns max -0.03

Legalization then cost 8 ps::

    wns max -7.97
    tns max -105.88
         -8.0     31  coef_q[118]   u_spline.u_derivative_step1.high_q[14]
         -6.9     26  u_front.stage1_delta[13]   u_front.stage2_low[32]
         -4.5     31  u_buffer.read_pointer[1]   u_spline.u_spline_step1.high_q[22]

============================  ==================  =================
figure                        run 01              run 02
============================  ==================  =================
synthesis cells               45,316              47,642
without buffers               43,015              45,952
synthesis area                5,578.6 um2         5,714.7 um2
tile width                    122.688 um          125.280 um
floorplan utilization         57.9% (computed)    58.04%
placed cell area              6,999 um2 (68%)     6,812 um2 (65%)
WNS at SS, placed             -269.2 ps           -8.0 ps
TNS at SS, placed             -114,809 ps         -105.9 ps
worst hold at FF              -30.5 ps            -30.5 ps
SLVT share, placed            not measured        3.7%
runtime to placement          about 15 min        9 min 43 s
============================  ==================  =================

Open points
-----------

The hold misses at FF are all on hop inputs, which carry -30 ps of minimum
input delay, for example ``coef_in_data[3]`` to ``coef_q[3]`` through one
port buffer. Register-to-register hold was +19.4 ps with ideal clocks.

The placed database had two faults that the checks found afterwards. The
M1 and M2 rails kept pin shapes at the west and east edges beside the M6
supply pins, and 20,708 supply pins of cells added during placement were on
no net. Run 03 fixes both.
