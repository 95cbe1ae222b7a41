Cluster run 18: the spine's clock buffers where the tree builder puts them
==========================================================================

Run 18 repeats run 17 from the clock tree on, with one change to the flow
(commit fef4125): the tree builder runs without its obstruction-aware
legalization (``-no_obstruction_aware`` in ``CTS_ARGS``). It ran from run
17's placed database with ``CLUSTER_ECO=0 make cluster-final``, then
``signoff run signoff/cluster.toml`` in full and the four flat timing runs.

Why
---

Run 17's sign-off misses gathered at row 3's bend, whose 325 registers were
clocked by leaf buffers 40 to 73 um away. The placed tree of run 17 showed
more: 40 buffers of the spine's tree stood 45 to 85 um from their sinks'
centre, on two lines, x = 17.9 um (the first sites east of the west SRAMs)
and y = 177 to 178.6 um (just above ``u_table3``). Those are the edges of
an outline that joins ``u_table2``, ``u_table3``, the notch, the corner's
keep-out blockage and tile (2,0), which touches the keep-out: the tree
builder's obstruction-aware mode merges blockages that stand too close for
a buffer between them and moves a buffer that lands inside to the merged
outline's edge. The corner's blockage is new in run 17, whose spine tree was
76 ps longer than run 14's.

Two trials on run 17's placed database, each at six threads, compared the
tree builder's result (largest distance from a buffer to its sinks' centre,
the spine's tree from its root):

=====================================  ===============================  =============
trial                                  buffers far from their sinks     spine's tree
=====================================  ===============================  =============
as run 17                              40 leaf and branch buffers at    363.9 ps
                                       45 to 85 um
corner blockage removed before CTS     still up to 97 um (other         not measured
                                       blockages merge)
``-no_obstruction_aware``              no leaf buffer over 25 um; the   290.6 ps
                                       H-tree's upper levels and the
                                       repair's wire buffers up to
                                       60 um, as the H-tree draws them
=====================================  ===============================  =============

Without the mode, the buffers land on the tree's branch points and detailed
placement moves those on an SRAM to its edge (at most 14.2 um in the
tree's stage).

Flow
----

- Clock tree: spine's tree 290.6 ps, no delay buffer needed to meet the
  tiles' flops (710.0 ps against 719.7 ps); setup after the tree's repair
  -27.0 ps (run 17: -39.9 ps), 5,484 hold buffers (6,581).
- Global route: 7 min 48 s (run 17: 1 h 17 min). Setup repaired to
  +0.2 ps; hold met after 244 hold buffers on 242 endpoints (run 17: 767 on
  657, 71 min). No overflow.
- Detailed routing: clean after 9 passes, in 1 h 24 min at twelve threads
  (21.5 GB), against 31 passes and 2 h 25 min in run 17::

      pass (from 0)  0       1      2      3    4   5  6  7  8
      violations     18,015  4,045  2,675  227  28  9  9  2  0

- The flow's final report: setup -45.0 ps, hold +2.5 ps.

Sign-off
--------

``signoff run signoff/cluster.toml`` in full: SIGNOFF FAIL, 24 passed;
failed ir, slack and clocks; open electrical, constrained and record.
``ir`` and ``clocks`` failed only on pending rows of run 17 under which
nothing fails any more; their own items pass. DRC (2,528 s), LVS, routing,
levels, crossings, equivalence, gate simulation and power pass.

===============================  ===========================  ===========================
item                             run 17                       run 18
===============================  ===========================  ===========================
setup at SS                      -479.2 ps, 178 endpoints     -45.0 ps, 59 endpoints
setup at TT, FF                  -145 ps, -3.8 ps             +93.1 ps, +152.1 ps
output setup at SS               -10.4 ps                     -10.2 ps
hold at SS, TT, FF               -53.4 ps at FF               +5.1, +1.9, +2.5 ps
clock slew at TT                 201.75 ps, 321 pins over     52.3 ps, none over
port register skew at SS         79 ps, 1 of 338 over         32.0 ps, none over
IR drop, VDD                     2.77%                        1.24%
slew misses at SS, TT, FF        385, 17, 5                   414, 10, 0
capacitance misses               1                            1
power                            88.3 mW                      87.6 mW
===============================  ===========================  ===========================

The setup misses at SS are 44 in the output block, 13 in the embedding
evaluator, one in the record bus and one in the crossing. The worst,
-45.0 ps into ``u_output.fab_out_data[30]``, loses 145 ps in an OAI22x1 that
drives 26.9 fF at 303 ps of slew, as run 17's embedding path lost 114 ps in
an AOI21x1 at 300 ps: the extracted nets are heavier than the global
route's estimate, which the next run's 20% slew and capacitance margins
address.
