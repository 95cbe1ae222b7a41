Tile run 05: scan chains and clock tree
=======================================

Run 05 took the placed tile of run 04 through scan stitching and the clock
tree, with the timing repair after the tree run from our own hook
(``SKIP_CTS_REPAIR_TIMING``) so that the SDC is read again once the tree
exists. The settings from the tree on are in ``flow/tile/backend.mk``.

Chains
------

``flow/tile/stitch.tcl`` runs before the tree. It sorts the 2,805 scan
flops into eight bands of equal count from north to south, and chain k
snakes through band k in strips of 4 um from scan_in[k] on the west edge
to scan_out[k] on the east edge. Each SI moves from its tie to the QN of
the flop before it, and each chain gets a port buffer at both ends in place
of the scan_out tie. All 2,813 tie cells went away::

    [INFO FLW-0964] scan chain 0: 350 flops, about 667 um, rec_q\[2\]$_DFF_P_ to cutoff\[27\]$_SDFF_PN0_
    [INFO FLW-0965] scan stitch: 2805 flops on 8 chains, 2813 ties removed, about 5792 um of chain wire

SDFH has only QN, so every link inverts. Counting flops from 1 at scan_in,
flop i holds the bit shifted in when i is odd and its inverse when i is
even, and scan_out gives the inverse of the last flop. Chains 0, 2 and 5
have 350 flops and the others 351. ``reports/.../4_scan_chains.txt`` in the
build folder lists each chain in shift order.

scan_en had never been buffered, because it is constant in both modes of
the SDC, and it drove 2,830 pins straight from the port. It now has a port
buffer and a tree of 61 buffers.

Cause
-----

Shift-mode hold on the SI pins is only seen with scan_en free, so the flow
unsets its case analysis from the tree on. The first attempt then timed
scan_en against the func period. Its input budget of 480 ps could not reach
the clock gates, whose clock pins sit about 150 ps ahead of the registers::

       0* | ... | -713.340 |    -9384.8 |  -395308.7 |   2443 | u_gate_coefficient.u_cell/SE

Setup repair spent its time on these paths, and we stopped the run.

Fix
---

The repair hook cuts setup from scan_en (``set_false_path -setup -from
[get_ports scan_en]``). scan_en is 0 in func mode and switches only in
shift mode, at 10 ns, where sign-off still times its setup. Hold from
scan_en and on every SI pin stays in the flow.

============================  ====================  ====================
figure (SS setup, FF hold)    first attempt         with the cut
============================  ====================  ====================
setup endpoints failing       2,443                 457
WNS / TNS before repair       -713.3 / -395,309     -76.7 / -16,851
WNS / TNS after repair        stopped               -47.1 / -6,002
worst hold after repair       not reached           +9.9 ps (margin 10)
============================  ====================  ====================

Tree
----

The tree is BUFx12 only, with clock wires estimated as M5
(``flow/tile/parasitics.tcl``). The tree builder gives each of the 25
clock gates its own tree and balances the gates' inputs. At SS the
registers' mean arrival per gate lies between 288 and 314 ps, and about
300 ps of insertion with 5% derates on both sides leaves 50 to 70 ps of
skew in the worst launch and capture pairs::

    clock latency at slow:   245.40  317.47 latency   72.07 skew
    clock latency at fast:   139.77  182.64 latency   42.87 skew

That skew is most of the step from -7.8 ps at placement to -76.7 ps before
repair. Larger root buffers, sink clusters of 30 and the tree without
insertion delay all came out worse before repair (-92.6, -102.6 and
-174.5 ps), and a delay buffer after each early gate narrowed the gates'
means to 20 ps without moving the worst path, so the stock tree stays.

=================================  =================================
cells                              57,303 placed, 60,596 after repair
hold buffers                       2,467, most of them on SI pins
setup repair                       86 buffers, 3,672 cells to SLVT
SLVT share                         3.8% placed, 9.8% after repair
cell area                          6,914 um2 before repair, 7,104 um2 (68%)
runtime                            7 min 40 s
=================================  =================================

Not checked
-----------

The setup miss of -47.1 ps stands. Shift-mode setup of scan_en is left to
sign-off. The chains were traced (``scripts/check_scan_tile.tcl``) but not
simulated.
