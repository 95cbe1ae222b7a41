Cluster run 22: the RTL ECO through make, with capped skew and the port buffer
==============================================================================

Run 22 is ``make cluster-eco-final`` at commit c8609ed: the frozen design's
routed layout (run 20's ``build/flow_cluster``, whose stamps were current)
copied into ``build/flow_cluster_eco``, the post-route ECO with
``CLUSTER_RTL_ECO=1``, and the final stages. Then ``signoff run
signoff/cluster_eco.toml --record`` in full, and the scan shift simulation
of the cluster.

What changed from run 21
------------------------

- Useful skew keeps a register within 85 ps of the earliest compute
  register (the flat skew limit is 100 ps), and a register on a port path
  within 34 ps above the mean register arrival (sign-off holds those within
  44.45 ps at every corner).
- ``fab_out_ready``, whose paths missed setup, gets its input buffer at its
  pin; the buffer had sat about 100 um away, so the outside BUFx4 drove
  22.4 fF at 100 ps of slew.

The ECO
-------

::

    [INFO FLW-0809] absent slots: 484 registers removed, 484 scan loads moved, 484 tie cells added, 612 cells that drove nothing removed
    [INFO FLW-0970] eco extracted: setup -70.8 ps (TNS -2234), hold -18.5 ps
    [INFO FLW-0971] eco before: 5981 clock sinks of clk, 571.0 to 636.0 ps, median 598.6 ps
    [INFO FLW-0971] eco planned: 5981 clock sinks of clk, 611.3 to 659.2 ps, median 635.4 ps
    [INFO FLW-0970] eco planned: setup -64.9 ps (TNS -862), hold -19.3 ps
    [INFO FLW-0817] eco: fab_out_ready (setup -47.9 ps) gets its input buffer at its pin, in place of input7745
    [INFO FLW-0816] eco: earliest compute register at 608.7 ps, mean register arrival 634.3 ps; useful skew up to 693.7 ps, 668.3 ps on port paths
    [INFO FLW-0814] eco: useful skew on 24 registers (4 capturing from a port), 13 delay cells
    [INFO FLW-0974] eco: 80 slew violations before repair
    [INFO FLW-0975] eco: 0 slew violations after repair
    [INFO FLW-0970] eco repaired: setup -2.2 ps (TNS -3), hold 10.0 ps

Global route: no overflow. Detailed routing: clean after 8 passes in
1 h 8 min at twelve threads (22.4 GB)::

    pass (from 0)  0       1      2      3    4   5   6   7
    violations     17,222  4,058  2,602  142  44  17  17  0

Then, on the routed layout::

    [INFO FLW-0970] eco routed: setup -60.8 ps (TNS -714), hold -5.5 ps
    [INFO FLW-0971] eco routed: 5981 clock sinks of clk, 608.9 to 659.5 ps, median 632.1 ps

Sign-off
--------

``signoff run signoff/cluster_eco.toml --record`` in full: SIGNOFF FAIL, 28
passed; failed slack and electrical; not applicable antenna, rebuilt, faults
and record (its 14 figures were written to ``runs/signoff.csv``, and the row
was then taken out again, since other checks fail).

- Passing: lock, design, bench, coverage (740 of 740 lines, 313 of 313
  branches), mutants (29 of 30, 19 of 20; the two survivors described in the
  README), gatesim, size (28,979 logic cells), structure, equiv (against the
  synthesis of the patched copy), rtl, crossings, frozen (ports, pins, pin
  order and outline against the frozen design's ``5_route.odb``), placement,
  macros, grid, routing, parasitics, corners, clocks (port registers within
  27.4 ps of the mean at SS, clock slew 49.5 ps at TT), sdc, constrained (the
  281 unconstrained scan inputs are gone), exceptions, power (87.3 mW), ir
  (1.18% VDD), drc (no marker outside the 17 rules that stock blocks break),
  lvs, levels, goals.
- Setup at SS: -60.8 ps, 44 of 17,739 endpoints: 27 of the output register
  and 3 more output-block registers from ``fab_out_ready`` (worst
  -36.3 ps), 12 of the embedding evaluator's second step from ``h2_q``
  (worst -60.8 ps, through nets of 15 to 27 fF), 2 from ``scan_in`` ports.
- Hold at FF: -5.5 ps on 2 scan inputs of the output block, behind
  ``u_ring_reset_to_compute.first_q``.
- Slew at SS: 41 pins over 0.32 ns (worst 0.438 ns on
  ``u_record_bus.g_row[0].data_q[32]/D``).

The scan shift simulation (``scripts/scan_shift.py --level cluster``) passes
all 40 chains on the ECO's netlist; chains 32 to 34, which held the removed
registers, shift 880, 821 and 1,040 flops. Run 23's ``make
cluster-eco-final`` replaced this run's work folder before the layout checks
ran on it. Flat timing (``scripts/flat_timing.sh SS func``, on the sign-off
folder's netlist and parasitics; FF and shift mode were not run): every hop
closes (worst tile (2,0) into the crossing, setup +18.7 ps, where run 20
missed by 4.7 ps); the clk arrivals spread over 88.1 ps (tiles' flops 660.3
to 733.8 ps, spine registers 645.8 to 699.6 ps; run 20: 100.8 ps); the whole
design misses setup by 61.8 ps (145 endpoints, worst ``scan_in[28]`` into
tile (3,0)'s chain) and meets hold (+10.3 ps).

What it decided
---------------

The ECO repairs on run 20's extracted wires, then removes every wire and
routes every net along a new global route. Before routing it read -2.2 ps
of setup with hold met and no slew miss; routed, -60.8 ps, -5.5 ps and 41
slew misses. The nets that now miss were not the ones repaired: a new global
route gives many unchanged nets other wires than those the repairs saw.
Commit 86d7199 routes every net whose pins did not change along its old
guides (run 23).
