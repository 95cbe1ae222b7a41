Tile run 06: routed tile and first sign-off
===========================================

Run 06 carried the tree of run 05 through global route, detailed route,
filler cells and GDS with the stock stages (``make tile-grt tile-route
tile-final``), and then ran the whole sign-off on it. The views for the
cluster were written from the final database, one corner to a session,
and ``doc/tile_layout.png`` was drawn from the GDS.

Result
------

Global route needed two extra iterations and then ended with no overflow
on any layer. Its repair, with global-route parasitics, found the tile
87 ps short and brought it back to -48 ps. The detailed router reached zero
violations in its 25th iteration, and the extracted tile came out 17 ps
better than at global route::

    M2   270660   151516   55.98%   0 /  0 /  0
    M3   361204   114821   31.79%   0 /  0 /  0
    M4   278391   102740   36.90%   0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

==========================  ==========  ===========  =========  ============
figure                      CTS         global       extracted  sign-off
                                        route
==========================  ==========  ===========  =========  ============
WNS at SS                   -47.1 ps    -48.2 ps     -31.6 ps   -30.0 ps
TNS at SS                   -6,002 ps   -8,076 ps    -1,891 ps  -1,834 ps
failing endpoints           425         462          not read   177 of 5,635
worst hold at FF            +9.9 ps     +10.0 ps     +2.3 ps    +1.5 ps
cell area                   7,104 um2   7,142 um2    7,142 um2  7,101 um2
utilization                 68%         68%          68%        68.1%
SLVT share                  9.8%        15.8%        15.8%      not judged
==========================  ==========  ===========  =========  ============

Sign-off gives the tree 250 ps of mean insertion at SS, 37 ps of skew and
31.6 ps of clock slew. DRC found no judged marker, routing, LVS, IR drop
(0.2%), equivalence and the RTL comparison passed, and power on the
workload is 2.34 mW.

Misses
------

``slack`` fails on setup at SS in func mode, by 30 ps::

    fail setup/func/SS: -0.029998 ns (at least 0), u_buffer.read_pointer[1]$_SDFFE_PN0P_/QN
        to u_spline.u_spline_step1.high_q[22]$_DFF_P_/D; 177 of 5635 endpoints miss, by 1.834 ns in all

These are the product paths of run 04, now carrying the tree's skew and
derates (run 05). Shift mode meets setup by 248 ps.

The worst hold at FF is +1.5 ps on hop inputs from the east
(``res_in_data[11]`` to ``res_q[11]``), which already take the -30 ps of
neighbour skew. Inside the tile the worst hold at FF is +4.0 ps on an SI
pin and +6.1 ps on a D pin, against a repair margin of 10 ps at global
route. The 4 to 6 ps that flat timing of the cluster loses can use up
that margin.

``crossings`` fails because ``tile_col``, bounded by ``set_max_delay``,
counts as an asynchronous input and its 569 paths have no ``[[crossing]]``
entry in the tile's sign-off configuration. A ``static`` entry for
``tile_col`` (the strap is tied at the cluster) would cover them.

``gatesim`` fails every run from the all-ones start, on the synthesized
netlist as well as the final one, because the cluster testbench checks
``fab_out`` in cycle 0, before reset has acted::

    MISMATCH cycle 0: fab_out word ffffffffffffffffffffffffffffffff while no step is running

The runs from the three random starts pass. ``record`` stops because
``runs/signoff.csv`` has no row for the tile yet.

Checks of our own
-----------------

``make tile-check-final`` runs the stage checks on every instance of the
final database and traces the chains. It passes, and it failed as it should
on a copy with one SI moved to another chain::

    check chains              0  chains that branch, loop or end off their own scan_out
    check chain_flops         0  scan flops off the chains (2805 of 2805, lengths 350, 351, 350, 351, 351, 350, 351, 351)

Runtime
-------

=========================  ==============================
clock tree and repair      7 min 40 s
global route and repair    15 min 0 s (11 min 35 s repair)
detailed route             29 min 23 s, 15.6 GB peak
filler, report, GDS        2 min 31 s
timing views and LEF       1 min 48 s
sign-off                   12 min 25 s
=========================  ==============================

Not checked
-----------

The chains were traced but never shifted in simulation. The views were
read back only for their arcs, not timed against the layout. Sign-off's
DRC ran on 36 of the die's 117 windows.
