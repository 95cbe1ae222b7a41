Cluster run 20: the clock tree balanced in its own session
==========================================================

Run 20 repeats run 18 from the clock tree on (run 17's placed database),
with the flow at commit fb7f5ea:

- ``tile_tree.tcl`` balances every compute sink of ``clk`` (the spine's
  registers and the tiles' flops, a tile's pin plus its view's insertion
  delay) to the latest one by delay cells at the early tree nodes, on
  estimated parasitics, before the timing repair (``clock_balance.tcl``,
  the balance of the post-route ECO). The SDC is read again after it, so the
  port budgets follow the balanced tree's mean arrival.
- SRAM clock pins are hung only on leaves that drive flops. In runs 17 and
  18 ``u_table3`` sat on a leaf of the clock gates' own tree, whose CLK pins
  count as sequential too, about 100 ps before the median register.
- Global route repairs slew and capacitance with 20% margins
  (``SLEW_MARGIN``, ``CAP_MARGIN``).

It ran in a second working tree of the repository at commit 858372c, with
the stage stamps and databases up to placement copied from run 18's build
folder (their inputs are equal; only the stamps' paths differ), as
``CLUSTER_ECO=0 make cluster-grt`` and then ``make cluster-final``, beside
run 18's sign-off. Then ``signoff run signoff/cluster.toml`` in full, the
cluster's layout checks, its scan shift simulation and the four flat timing
runs.

Why
---

Run 18's flat timing closed every hop but spread the clk arrivals over
158.1 ps at SS (spine registers 556.2 to 672.9 ps, tiles' flops 614.4 to
695.9 ps) and 106.4 ps at FF, against 100 ps. The tree builder balances the
clock gates' branches against the free ones only coarsely, and the spine
meets the tiles only in the mean at its root.

Flow
----

- Clock tree: the balance added 166 delay cells at 162 tree nodes::

      [INFO FLW-0971] clock balance before: 6077 clock sinks of clk, 673.7 to 785.3 ps, median 715.8 ps
      [INFO FLW-0971] clock balance planned: 6077 clock sinks of clk, 738.7 to 778.8 ps, median 755.7 ps

  Setup after the tree's repair -48.0 ps (run 18: -27.0 ps), 4,931 hold
  buffers (5,484).
- Global route: no overflow; setup repaired to -3.6 ps on 5 endpoints of
  the output register (a trial of the balance alone, without the SRAM fix
  and the margins, had ended at -21.1 ps), hold met after 259 hold buffers.
- Detailed routing: clean after 27 passes, 1 h 25 min at twelve threads
  (21.1 GB)::

      pass (from 0)  0       1      2      3    4   5  6  7 to 24  25  26
      violations     17,609  4,089  2,690  337  12  5  5  2        1   0

- The flow's final report: setup -76.7 ps, hold -0.7 ps.

Sign-off
--------

``signoff run signoff/cluster.toml`` in full: SIGNOFF FAIL, 25 passed;
failed slack, electrical and levels; open constrained and record. ``levels``
failed because the second working tree's build folder had no tile run
(``build/signoff/tile-full``); with a link to run tile-10's, ``signoff run
--only levels,power`` passes levels and counts the tiles' power (87.8 mW,
where the full run counted none and read 58.9 mW), and ``--only ir`` gives
the same drop as the full run. DRC (2,215 s), LVS, routing, clocks, IR drop,
crossings, equivalence, gate simulation and power pass. The cluster's layout
checks pass (channels 6.05 to 9.67 um, SLVT 14.8%), and the scan shift
simulation passes all 40 chains.

===============================  ===========================  ===========================
item                             run 18                       run 20
===============================  ===========================  ===========================
setup at SS                      -45.0 ps, 59 endpoints       -76.7 ps, 99 endpoints
output setup at SS               -10.2 ps                     met
hold at FF                       +2.5 ps                      -0.7 ps, 2 endpoints
clock slew at TT                 52.3 ps                      51.7 ps
port register skew at SS         32.0 ps                      24.9 ps
IR drop, VDD                     1.24%                        1.18%
slew misses at SS, TT, FF        414, 10, 0                   80, 0, 0
capacitance misses               1                            none
flat skew at SS, FF              158.1 ps, 106.4 ps           100.8 ps, 62.7 ps
===============================  ===========================  ===========================

The margins took the slew misses from 414 to 80 and the capacitance miss
away. Setup at SS lost 32 ps. 82 of its 99 misses are in the output block,
74 of them from ``fab_out_ready`` into the output register (run 18: 21, worst
-20.9 ps; run 20: worst -46.2 ps); the mean clock arrival, from which the port
budgets count, rose from 558.1 to 600.3 ps at SS with the balance. The worst
path, from the compute reset's synchroniser into
``u_crossing.transfer_acknowledge``, drives 24.8 and 33.1 fF from AND3 gates
at 325 and 222 ps of slew.

Flat timing (``scripts/flat_timing.sh``, both modes at SS and FF): every hop
closes but tile (2,0) into the crossing's acknowledge register (setup -4.7 ps
at SS, the same endpoint as the worst path above); the whole design misses
setup by 80.3 ps at SS in func mode (257 endpoints, worst ``fab_out_ready``)
and hold by 0.7 ps at FF (the two scan inputs); the clk arrivals spread over
100.8 ps at SS (tiles' flops 639.4 to 711.6 ps, spine registers 610.8 to
663.6 ps, SRAM clocks 622.9 to 652.3 ps) and 62.7 ps at FF. The balance,
planned at 40.1 ps on estimated parasitics, took the spread from 158.1 to
100.8 ps at SS.

Both runs are a step from run 17; neither signs off. Run 20 trades 32 ps of
setup at SS on the port paths for the skew and the electrical misses.
