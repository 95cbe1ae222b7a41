Cluster run 23: the RTL ECO with the untouched nets' guides kept
================================================================

Run 23 is ``make cluster-eco-final`` at commit 86d7199, from run 20's routed
layout of the frozen RTL, as run 22 but with every net whose pins did not
change routed again along its old guides. Then ``signoff run
signoff/cluster_eco.toml --only parasitics,slack,electrical,clocks,constrained``
and the full run with ``--record``, the cluster's layout checks, the scan
shift simulation and the layout picture.

Why
---

Run 22's ECO read -2.2 ps of setup with hold met before routing and -60.8 ps
after; the misses lay on nets that the repairs had not touched, routed along
a new global route.

The ECO
-------

Up to the repairs the log equals run 22's (same input, same code)::

    [INFO FLW-0970] eco repaired: setup -2.2 ps (TNS -3), hold 10.0 ps
    [INFO FLW-0818] eco: 41337 nets keep their guides, 5705 take the new global route's

Detailed routing stalled at 2 violations from the ninth pass to the
fortieth, the limit, in 1 h 38 min (23.1 GB)::

    pass (from 0)  0       1      2      3    4   5   6   7  8  9 to 39
    violations     18,262  4,284  2,866  258  53  25  25  3  3  2

Both are M2 spacing between net ``_09666_`` and an obstruction at (64.64,
77.87) um, on the notch's edge at x 64.64 um. Then::

    [INFO FLW-0970] eco routed: setup -50.6 ps (TNS -1056), hold -0.4 ps
    [INFO FLW-0971] eco routed: 5981 clock sinks of clk, 610.1 to 661.5 ps, median 633.7 ps

Sign-off
--------

``--only parasitics,slack,electrical,clocks,constrained`` (SIGNOFF PARTIAL):

- Setup at SS: -57.3 ps, 127 of 17,739 endpoints: 106 from
  ``fab_out_ready`` (76 of the output register, 19 of its word order and 11
  other output-block and fabric-input registers,
  worst -57.3 ps into ``u_output.fab_out_data[27]``), 10 of the fabric
  input's word register from ``fab_in_valid``, 9 of the embedding
  evaluator's second step (worst -28.1 ps), 2 from ``scan_in`` ports.
- Hold at FF: -0.4 ps on one scan input of the output block (run 22:
  -5.5 ps on two).
- Slew at SS: 8 pins over 0.32 ns (worst 0.364 ns; run 22: 41).
- Clocks and constrained pass.

The full run with ``--record``: SIGNOFF FAIL, 27 passed (DRC, LVS, IR drop
1.20%, clocks, constrained, frozen, equivalence among them); failed routing
(one M2 spacing violation, net ``_09666_`` at the notch's edge) and record
(the pending row for the record has nothing failing under it once
``--record`` writes the figures; the row written to ``runs/signoff.csv`` was
taken out again); open slack and electrical as above. The scan shift
simulation passes all 40 chains. The cluster's layout checks pass (channels
6.05 to 9.67 um, SLVT 13.9%, notch clear, every signal wire on M1 to M7).
Flat timing was not run on run 23.

What it decided
---------------

Keeping the guides took the ECO's hold from -5.5 to -0.4 ps and the slew
misses from 41 to 8, but not setup: -57.3 ps at sign-off where the repairs
had read -2.2 ps, and the misses moved to the ports. The input paths from
``fab_out_ready`` and ``fab_in_valid`` now hold most of them: the fabric takes
355 ps, the input delay counts from the mean register arrival at the late
derate and the capturing register sits at the early one, so about 400 ps
remain for the port, the long wire from the die's edge, the enable's
fan-out and the data mux. The repairs cannot see that wire before it is
routed. The lasting fix is in the RTL (a clock gate on the output register,
enabled by the load, takes the 128-way fan-out off the path), which would be
a second ECO patch; it was not made. Detailed routing now stalls on two
spacing violations at the notch's edge, which run 22 routed clean.
