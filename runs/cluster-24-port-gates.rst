Cluster run 24: clock gates on the fabric port registers
========================================================

Run 24 is ``make cluster-eco-final`` at commit 09b1f88, from run 20's routed
layout of the frozen RTL, with a second RTL change after the freeze
(``eco/port_gates.patch``, made in the layout by
``flow/cluster/port_gates.tcl``) and the ECO's setup margin raised from 10 to
20 ps. The patch's comments were reworded at commit 76adfdd while the run
routed; its synthesis, which equivalence reads, ran after that.

Why
---

Run 23 missed setup at SS by 57.3 ps on 127 endpoints, 116 of them from
``fab_out_ready`` and ``fab_in_valid``. Both ports arrive 355 ps into the
cycle, and each reached a load mux at every D input of a 128-bit register
through a buffer tree across the spine. The repairs read -2.2 ps before
routing, but the long tree's wires came out slower once routed.

The change
----------

``eco/port_gates.patch`` clocks ``fab_out_data`` through a clock gate enabled
by ``out_free`` and ``word_q`` through one enabled by ``fab_in_valid``; the
rest of each load condition (``fprime_ready || force_ready``,
``fab_in_ready``) stays in the D logic. ``port_gates.tcl`` does the same on
the layout. It writes the logic between each port and the register's D
inputs as a netlist, has Yosys synthesise it again with the port held at 1,
and puts the result back in place of it. Each clock net of the register gets
an ICG beside its driver, fed from the driver's input, and the gates take the
enable through a buffer of their own::

    [INFO FLW-0828] port gates: word logic of 442 cells from fab_in_valid synthesised again as 133 cells
    [INFO FLW-0829] port gates: word register (128 bits) behind 21 clock gates
    [INFO FLW-0828] port gates: data logic of 374 cells from fab_out_ready synthesised again as 358 cells
    [INFO FLW-0829] port gates: data register (127 bits) behind 24 clock gates
    [INFO FLW-0834] port gates: 783 cells that drove nothing removed

Synthesis keeps one register for bits 125 and 126 of ``fab_out_data``, which
are equal in both record kinds, so the output register has 127 bits.

Trials
------

Each trial ran the ECO to the end of the repairs and wrote nothing
(``CLUSTER_ECO_DRY``). The first read -446.9 ps after extraction: Yosys
leaves its netlist unbuffered, and one select net of the output word drove
124 loads. The ECO now runs ``repair_design`` right after the change
(-100.6 ps). The useful skew step then took over 15 minutes, since it
searched the port paths once for each failing register, and stopped on an
output port among the failing endpoints; it now searches once each way and
skips ports. The next trial repaired to -70.7 ps on one endpoint: hold repair
had put a buffer between ``fab_in_valid`` and its input buffer to meet the
ICGs' enable hold, which slowed the port's path to ``u_fabric_in.ready_q``.
With the enable buffer the last trial repaired to +9.1 ps setup and
+10.0 ps hold.

========================  ===========  ===========  ==========
ECO before routing        run 23       trial        run 24
========================  ===========  ===========  ==========
setup margin              10 ps        10 ps        20 ps
setup after repairs       -2.2 ps      +9.1 ps      +8.2 ps
TNS after repairs         -3 ps        0            0
hold after repairs        +10.0 ps     +10.0 ps     +10.0 ps
========================  ===========  ===========  ==========

Run 24's ECO log::

    [INFO FLW-0970] eco extracted: setup -446.9 ps (TNS -45866), hold -30.9 ps
    [INFO FLW-0970] eco port logic buffered: setup -100.6 ps (TNS -6021), hold -30.9 ps
    [INFO FLW-0971] eco planned: 5981 clock sinks of clk, 611.0 to 664.8 ps, median 634.6 ps
    [INFO FLW-0814] eco: useful skew on 55 registers (0 capturing from a port), 14 delay cells
    [INFO FLW-0970] eco repaired: setup 8.2 ps (TNS 0), hold 10.0 ps
    [INFO FLW-0818] eco: 39179 nets keep their guides, 7842 take the new global route's

Routing
-------

Detailed routing converged slowly and was stopped in its seventh pass, after
about 2 h 10 min::

    pass (from 0)  0       1       2       3      4      5
    violations     29,003  13,835  12,266  8,737  8,202  8,028 (report)

Of the 8,028 violations in the report after pass 5, 8,024 lay in one area,
x 40 to 60 um and y 180 to 240 um (shorts and end-of-line keep-outs from M2
to M7, on the new logic's nets, the table SRAM's read data and the supply).
``port_gates.tcl`` had put each new cell at the mean place of the cells it
connects to, and repeated that eight times, which pulled 295 of the output
word's 358 new cells into that area, beside the table SRAMs' read data,
while the old cells that they replace were spread over y 160 to 320 um:

======================  ===================================================
cells, by 20 um area    (x, y) in um: count
======================  ===================================================
old cells replaced      (40, 180): 78, (20, 180): 50, (60, 160): 25,
                        (40, 300): 24, and 21 more areas
new cells, run 24       (40, 200): 133, (40, 180): 120, (40, 220): 42,
                        and 7 more areas
new cells, run 25       (40, 180): 60, (20, 180): 43, (20, 280): 42,
                        (60, 260): 30, and 17 more areas
new cells, run 26       (20, 180): 56, (40, 180): 49, (40, 200): 39,
                        (60, 160): 35, and 17 more areas
======================  ===================================================

Run 25 (commit 25cd0ab) put the new cells that feed one register on the
places of the old cells that fed only that register, nearest first from the
D input back. That spread them as the old cells were spread, but a bit's
cells then lay up to 120 um apart, and the repairs reached only -160.4 ps
(TNS -1,548 ps); it was stopped before routing. Since commit 06e93ca each
new cell goes to the mean place of the old cells and registers that it
connects to, in one round. Run 26 (commit 06e93ca) first stopped in the
ECO's extraction::

    [ERROR ODB-0390] order_wires failed: net _22526_, shorts to another term at wire point (57537 186687)

A new cell's pin had landed on a routed wire of a net that it joins. Since
commit ba8eb38 every net whose pins the RTL ECO changed loses its wires
before extraction (2,495 nets, FLW-0819) and takes the placement estimate
until it is routed again. Run 26 then repaired to -13.9 ps (TNS -38 ps): a
bit's new cells sat at the means of their old neighbours, apart from each
other, with up to 21 fF of wire between two of them. A trial with a second
round, each cell at the mean place of every cell that it connects to,
repaired to +20.0 ps, so run 26 was stopped in its first routing pass and
run 27 (commit 4f770de) repeats it with both rounds (the new cells, by
20 um area: (40, 200): 85, (40, 240): 43, (40, 180): 34, (20, 200): 31, and
11 more areas; the old cells reached 78 in one area).

Run 27
------

Run 27 reads +20.0 ps of setup and +10.0 ps of hold before routing, with no
global route overflow::

    [INFO FLW-0970] eco repaired: setup 20.0 ps (TNS 0), hold 10.0 ps
    [INFO FLW-0818] eco: 39144 nets keep their guides, 7950 take the new global route's

Its detailed routing converges slowly::

    pass (from 0)  0       1      2      3      4      5      6      7
    violations     22,469  7,359  5,433  1,624  1,217  1,123  1,038  904

Of the 1,123 violations after pass 5, 987 lie in x 40 to 60 um, y 200 to
220 um, the area where run 24 stalled: the new cells' densest area (85 of
358), the clock trees of row 0's force component registers and the table
SRAMs' read data meet there. The next placement should hold the new cells'
density in that area below the old cells' (at most 78 in a 20 um square) or
pad them before legalisation. At about 120 fewer violations in each
7-minute pass, routing would not have ended within the session, so run 27
was stopped in its ninth pass, after 1 h 58 min of detailed routing; none of
its routed figures exists.

A trial after run 27 padded the new cells by one site on each side before
legalisation and stopped after the global route: the densest area still held
82 of them after legalisation (the old cells there: 17), so padding alone
does not clear it, and the change was not kept. A second trial sent every
new cell that the second round had moved into a 20 um area denser than the
old cells had it back to its first-round place (265 cells): the densest
area held 35 new cells instead of 85, but the repairs reached only
-13.4 ps (TNS -55 ps), as in run 26, and that change was not kept either.
Timing wants a bit's new cells together and the routing of that area wants
fewer of them there, so the next attempt should change the new logic itself
rather than its places, for example by keeping the old cells whose function
the port does not change and replacing only those that it does.
