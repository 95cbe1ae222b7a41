Tile run 04: column strap bounded, views written
================================================

The column strap ``tile_col`` is tied at the cluster and never changes while
``clk`` runs. Up to run 03 the SDC cut it with a full false path, and the
early sign-off run failed that::

    FAIL  constrained  18 of 19 items passed
            fail inputs: 2 inputs are cut in every mode (give an asynchronous one a set_max_delay): tile_col[0], tile_col[1]

The SDC now gives ``tile_col`` no input delay and bounds its paths with
``set_max_delay -ignore_clock_latency 889`` and no hold check. The stage
check takes inputs named in ``CHECK_BOUNDED_INPUTS`` (``tile_col*``) off
check_setup's list of inputs without an input delay. The early run on this
database passes ``constrained`` and ``exceptions``::

    PASS  constrained  19 of 19 items passed, 52 s
            note: timed by set_max_delay alone, with no port budget: tile_col[0], tile_col[1]
    PASS  exceptions   3 of 3 items passed, 52 s
    figures: timed_endpoints=6310 exceptions=3 excepted_endpoints=1156 max_delays_ns=0.889

The strap paths reach the result register with about 270 ps to spare, so
the bound changed no placement result. The tap estimate of the floorplan
script was also brought to 1,397 taps against 1,400 placed, which did not
move the width.

Figures
-------

==================================  ======================================
synthesis cells                     47,642 (45,952 without buffers)
synthesis area                      5,714.7 um2, 2,805 flops, 25 clock gates
tile                                125.280 x 84.24 um, 310 rows
floorplan utilization               58.04% (cells, scan flops, ties, taps)
placed cell area                    6,885 um2, utilization 65.7%
WNS / TNS at SS, placed             -7.8 ps / -103.6 ps
worst hold at FF, placed            +5.3 ps (ideal clock)
SLVT share, placed                  2,203 of 60,116 cells, 3.7%
synthesis to placement              10 min 24 s, 1.19 GB peak (global placement)
checks, views and bad inputs        3 min 40 s
==================================  ======================================

The worst setup paths are products that begin a Horner step or a force
product, 21 to 33 cells deep::

     -7.8  30  coef_q[119]                u_spline.u_derivative_step1.high_q[21]
     -6.6  26  u_front.stage1_delta[13]   u_front.stage2_low[32]
     -5.8  31  u_buffer.read_pointer[1]   u_spline.u_spline_step1.high_q[22]
     -3.6  21  u_spline.factor_q[8]       u_accumulate.low_q[34]

``make tile-abstract`` wrote ``eam_tile.lef`` and the slow, typical and fast
Liberty views from this database, one corner to an OpenROAD session and
without drivers on the inputs. At FF a hop input such as ``rec_in_data[3]``
has a hold constraint of -53 ps (rise) and -46 ps (fall).

Not checked
-----------

The sign-off ``sdc`` group still fails, because the tile's sign-off
configuration gives no ``[[timing.port]]`` budget, driver or load. Shift
mode is not part of the stage checks. There, check_setup lists the D pins
of the scan flops as unconstrained, since ``scan_en`` selects SI. Global
routing, the clock tree and register-to-register hold were not run.
