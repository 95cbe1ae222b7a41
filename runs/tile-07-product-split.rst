Tile run 07: shorter products in the tile RTL
=============================================

Run 06 missed setup at SS by 30 ps after routing, on the same paths that were
worst at placement. Each is a product one cycle after a register, 21 to 33
cells deep::

     -7.8  30  coef_q[119]                u_spline.u_derivative_step1.high_q[21]
     -6.6  26  u_front.stage1_delta[13]   u_front.stage2_low[32]
     -5.8  31  u_buffer.read_pointer[1]   u_spline.u_spline_step1.high_q[22]
     -3.6  21  u_spline.factor_q[8]       u_accumulate.low_q[34]

The clock tree and the derates take about 40 ps after placement, so run 07
shortens these paths in the RTL and then asks the placement repair for 30 ps
of margin. Every cycle of the tile pipeline and every result bit stay as they
were.

Changes
-------

============================  ==================================================================
file                          change
============================  ==================================================================
``tile_operand_buffer.v``     The head entry and three times its fraction are copied into a
                              register in the cycle after the read pointer moves or an entry
                              is written. The first Horner steps no longer read the 4:1 pointer
                              mux. Takes are at least four cycles apart and at least four
                              cycles after the entry's write, and the copy is settled after two.
``eam_tile.v``                c3 or p3 is selected by the head's pass bit as the word enters
                              ``coef_q`` (``coef_lead_q``), so the first spline product starts
                              from a register instead of the 2:1 pass mux.
``tile_spline.v``             The derivative's first product is c3 times the buffered 3f
                              instead of (3·c3)·f, which removes the 18-bit add in front of it.
                              The derivative's second step and the third spline step each read
                              their own copy of the fraction. The scale product S·g0 is split
                              into three parts instead of two. T is registered once per axis.
``tile_front.v``              Each square is formed from three products of d with eight of its
                              bits instead of a 24x13 and a 24x12 half. The second stage adds
                              the three parts.
``tile_accumulate.v``         Each force product arrives as three 24x8 parts, and the
                              accumulator adds the third one in its own stage.
``flow/tile/repair.tcl``      Setup repair after placement works to 30 ps of slack.
============================  ==================================================================

The copies of T each have their own clock gate, because yosys merges flops
that share clock and data. The derivative product is exact, since
(3·c3)·f equals c3·(3f), and it is split at bit 9 of 3f so that the low part
keeps only bits 24:9. Before the bench, we compared the new derivative step
with ``horner_step`` on 400,000 operand sets, and the square, scale and force
sums with the plain products on 500,000 each, with full-scale values mixed in.
None differed.

A first try split the squares into four 6-bit pieces and left the scale
product and the repair margin alone. Its four-input sum in the second square
stage and the scale products became the worst paths, at -10.9 ps after
placement::

    -10.9  22  u_front.stage2_part[269]        u_front.stage3_square[140]
     -5.7  27  u_spline.derivative_g0_q[5]     u_spline.scale_low_q[23]
     -5.7  26  u_spline.fprime_sum_q[24]       u_spline.scale_high_q[31]

Three 8-bit pieces and the three-part scale product fixed both.

Result
------

Before repair the placed tile had 12 endpoints below the 30 ps margin and a
worst slack of +12.2 ps. Repair moved 54 cells to SLVT and added 6 buffers, and
detailed placement left +22.7 ps::

       0* | ... |   12.165 | ... |     12 | u_front.stage2_part\[31\]$_DFF_P_/D
    final | ... |   30.115 | ... |      0 | u_front.stage2_part\[127\]$_DFF_P_/D
    wns max 0.00
    tns max 0.00
     22.7  20  u_spline.derivative_fraction_q[5]   u_spline.u_derivative_step2.low_q[13]
     25.2  20  u_buffer.head_triple_q[1]           u_spline.derivative_low_q[14]
     29.2  25  u_front.stage1_delta[25]            u_front.stage2_part[127]
     30.1  21  u_spline.fraction_q[6]              u_spline.u_spline_step2.high_q[23]

The cluster testbench passed its four runs under the tile's sign-off
configuration and all twelve under the cluster's, with the spine RTL as it
was in the tree at the time. The step still takes 2,137 cycles.

=================================  ====================  ====================  ====================
figure                             run 04                first try             run 07
=================================  ====================  ====================  ====================
synthesis cells                    47,642                58,103                56,422
synthesis area                     5,714.7 um2           6,725.2 um2           6,610.3 um2
flops, clock gates                 2,805, 25             3,245, 28             3,201, 28
worst setup at SS, synthesis       -41.4 ps              +77.6 ps              +145.9 ps
tile width                         125.280 um            147.312 um            144.720 um
WNS at SS before repair, placed    -122.1 ps (run 02)    -25.4 ps              +12.2 ps
WNS / TNS at SS, placed            -7.8 / -103.6 ps      -10.9 / -73.7 ps      +22.7 / 0 ps
worst hold at FF, placed           +5.3 ps               +4.9 ps               +5.4 ps
placed cell area                   6,885 um2 (65.7%)     not read              7,151 um2 (59.0%)
SLVT share, placed                 3.7%                  not read              0.1% (54 of 61,462)
synthesis to placement             10 min 24 s           about 8 min           about 6 min
=================================  ====================  ====================  ====================

The tile grew by 16% in synthesized area and is 19.4 um wider. About
115 um2 of that are the 396 extra flops. We believe most of the rest comes
from ABC's ``map``, which is given no delay target and maps every cone for
the delay of the deepest one. With the long products gone it maps the whole
tile faster and larger, which is also why the worst synthesis slack moved
by far more than the paths we changed.

Not checked
-----------

The comparisons of the split products ran outside the tree and are not part
of any check. The wider tile has not been tried in the cluster floorplan.
The stage and floorplan checks were not run on this placement.
