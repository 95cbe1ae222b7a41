# Turku-FC

Turku-FC is the embedded-atom force cluster of a wafer-scale molecular-dynamics
processor, built in ASAP7 at 1.125 GHz (889 ps). Each atom tile owns one atom
and evaluates its pairs against 256 candidate neighbours a step, in two passes:
density, then forces. A control spine streams the candidates from two
ping-ponged neighbour-list SRAMs, serves the tiles' spline lookups from four
table SRAMs, evaluates the embedding function between the passes and returns
F' records and packed force words on 128-bit valid/ready fabric streams.
Configuration and tables arrive over a daisy-chained register ring on its own
clock. The atom tile (`eam_tile`) is hardened once and placed in every tile
position of the cluster (`eam_cluster`), which holds the spine, the six SRAMs
and a four-row, three-column tile array.

![routed cluster, run cluster-34, 526.61 x 365.04 um](doc/cluster_layout.png)

## Status

Both levels are signed off. The tile's full `signoff run` says SIGNOFF PASS
(run tile-09, commit bcdd2ad) and `runs/signoff.csv` holds its record;
rebuilt from an empty build folder by `make signoff` (run tile-10, commit
e7eb5ec) it passes again with every record figure equal. The cluster, as the
RTL ECOs below leave it, says SIGNOFF PASS in its full `signoff run
signoff/cluster_eco.toml --record` (run cluster-34, commit fa4a0ff), and
`runs/signoff.csv` holds its record. The project's own flat timing of the
whole cluster still fails on scan port paths (see Open).

The RTL is frozen at commit 8e5c5dc, and `rtl/` keeps it. Two changes
followed the freeze as ECOs. `eco/absent_slots.patch` generates the output
block's position and F' registers only for the atom slots of present columns
(with three columns, slots 3, 7, 11 and 15 held 484 registers without a
function, behind which 281 scan inputs were timed in no mode).
`eco/port_gates.patch` clocks the fabric port registers (`fab_out_data`,
`word_q`) through clock gates enabled by `out_free` and `fab_in_valid`, so
that the two late fabric inputs no longer reach a load mux at each of 128 D
inputs. `make cluster-eco-final` applies the patches to a copy of the RTL,
synthesises it, and runs the post-route ECO (`flow/cluster/eco.tcl` with
`flow/cluster/absent_slots.tcl` and `flow/cluster/port_gates.tcl`) on the
frozen design's routed layout: it takes the slots' registers out and closes
each scan chain over them, maps again with Yosys only the cells that each
fabric port decides, with the port held at 1 (the enable's buffer tree and
the per-bit logic keep their cells and places), puts an ICG on each of the
register's clock nets, balances the clock tree on extracted parasitics,
adds useful skew within the flat and port skew limits, repairs slew, setup
(20 ps margin) and hold, and routes again. A second round
(`flow/cluster/eco_round2.tcl`) starts from that routed layout, where every
net has its extracted network: it gives the port registers' clock gates a
scan enable buffer of their own, repairs slew (20% margins), setup and hold,
and routes again with every net whose pins did not change on its old guides.
The last stage swaps cells between threshold flavours on the routed layout
(`flow/cluster/vt_swap.tcl` decides on the extracted layout, with the
committed SDC sourced after extraction as sign-off does;
`flow/cluster/vt_apply.tcl` puts the swaps on the routed one): data cells of
paths under a 5 ps setup margin go from LVT to SLVT, and the failing paths'
registers and the clock cells of their launch alone go to SLVT, and on
paths still under the margin the LVT clock buffers of their capturing
instance alone go to RVT, each of those kept only where the whole design
gains. The flavours share size, pins and
obstructions, so no wire changes.
`signoff/cluster_eco.toml` signs
the result off against the patched RTL, with a `[frozen]` table (ports,
pins, pin order and outline unchanged from the frozen design's routed
layout).

Run cluster-34 (commit fa4a0ff, `make cluster-eco-final`; its first ECO
round is run 28's, commit d5f767d, on run 20's routed layout of the frozen
RTL, its second round run 30's, commit 625f6b4, its threshold swaps run
33's, commit b178bf0) passes its full `signoff run
signoff/cluster_eco.toml --record` with 30 checks passed and four not
applicable (antenna: the kit has no rules; rebuilt, faults: none listed;
record: written). Setup is +4.5 ps at SS (the embedding evaluator's second
step), hold +4.5 ps at FF, in both modes; electrical, clocks, IR drop, DRC,
LVS, routing, equivalence and gate simulation pass. Run 32 had missed setup
by 4.2 ps on `scan_in[28]` into tile (3,0): the swap stage read the SDC
that clock tree synthesis wrote, whose port budgets count from the register
that was nearest the mean clock arrival then, 8.1 ps earlier than sign-off's
reference on today's layout, and its setup and hold margins had stood at 0
through a unit error. Run 33 fixed both and delayed tile (3,0)'s clock by
its two own buffers in RVT; its LVS failed on one of them, which the merge
placed one row off without the RVT LEF, and run 34 merges with it.
`runs/cluster-33-port-reference.rst` has the details. All 40 scan chains
shift and the layout checks pass (SLVT 14.34%). Flat timing (run 33's
layout, which run 34 keeps) closes every tile hop at SS and FF, with a flat
skew of 85.9 ps at SS and 54.7 ps at FF; the whole design misses setup at
SS in func mode by 38.4 ps on 12 scan port paths into tile (3,0)'s chains.

The first ECO round repairs on estimates for every net that it changes and
then routes every net again: run 28 read +18.4 ps of setup and +10.0 ps of
hold before routing and -43.0 ps and -11.9 ps after, with clock arrivals
moved by -17 to +23 ps. The second round repairs where only the nets that it
changes lack their extracted network: run 30 read +7.4 ps and +10.0 ps
before routing and -31.5 ps and +4.3 ps after (clock arrivals within -3.1
to +5.0 ps); its setup misses were the embedding evaluator's second step,
whose repaired nets routed longer than estimated and whose launching clock
arrived 71 ps after the capturing one. Threshold swaps of those paths' data
cells took setup to -28.2 ps (run 30's sign-off, 8 endpoints); the swaps of
their registers and launch clock cells closed them (run 32), and the
capture clock swap closed the scan port's path (run 33). Detailed routing with the untouched
nets' wires kept fails (656,750 violations in its first pass, run 28's
record), so each round routes every net again, each unchanged net on its
old guides (2 h 7 min of detailed routing in runs 28 and 30).

Runs 24 to 27 mapped the whole logic between each port and its register
again (358 new cells for the output word) and none both met timing and
routed; run 22 (commit c8609ed, before `eco/port_gates.patch`) missed setup
by 60.8 ps, 30 of its 44 misses from `fab_out_ready`. The frozen design's
own layout (run cluster-20, flow at commit fb7f5ea) misses setup at SS by
76.7 ps, hold at FF by 0.7 ps and has 80 slew misses and the 281
unconstrained scan inputs; `signoff/pending` keeps its rows under `cluster:`
and the ECO's under `cluster_eco:`. The picture at the top is run 34's
routed cluster (`scripts/layout_picture.py --top-layer M7` on its GDS); the
routed tile's is `doc/tile_layout.png`.

| target | limit | measured | commit, run |
|---|---|---|---|
| step cycles (`bench_step_cycles`) | at most 2,150 | 2,137 | 8e5c5dc, `signoff run --only bench`; tile-09 |
| lookup round trip, farthest tile | at most 12 cycles | 9 (tile (3,2); 7 in row 0), also with the ECO's patch applied | 8e5c5dc and 27f6a9f (from `make signoff`), d5529f0 (the patched RTL), `tb/check_lookup.py` |
| tile setup at SS, 889 ps, 27 ps uncertainty, 5% OCV | 0 ps | +0.9 ps | bcdd2ad, tile-09 (full sign-off) |
| tile hold at FF, 8 ps uncertainty | 0 ps | +8.6 ps | bcdd2ad, tile-09 |
| tile utilization | 58% | floorplan at 58.0%, 62.5% routed | bcdd2ad, tile-09 and `make check-layout-tile` |
| tile clock | slew at TT at most 60 ps | 241 ps insertion, 37 ps skew, 50 ps slew | bcdd2ad, tile-09 |
| tile IR drop (static) | 1.0% of the 3% | 0.23% | bcdd2ad, tile-09 |
| tile DRC, LVS, routing, equivalence, gate simulation, crossings | clean | clean | bcdd2ad, tile-09 |
| tile SLVT share | at most 25% | 1.2% | bcdd2ad, `make check-layout-tile` |
| tile routing layers | M6 | M2 to M6 | bcdd2ad, tile-09 |
| tile cells | 22,000 estimated, 66,000 checked | 54,714 logic cells | bcdd2ad, tile-09 |
| tile mutants, coverage | 85% and 70%; 90% | 100% and 95%; 100% of lines and branches | bcdd2ad, tile-09 |
| cluster mutants, coverage | 85% and 70%; 90% | 29 of 30 and 19 of 20; 100% of lines and branches | fa4a0ff, cluster-34 (full sign-off of the ECO, patched RTL) |
| channels | at most 10 um | 6.05 to 9.67 um | fa4a0ff, cluster-34, `make check-layout-cluster` |
| cluster SLVT share | at most 25% | 14.34% routed (6,235 of 43,478 cells, 56 of them swapped after routing; two clock buffers swapped to RVT) | fa4a0ff, cluster-34, `make check-layout-cluster` |
| cluster setup at SS | 0 ps | +4.5 ps (`u_embedding.h2_q[22]` into `u_step_second.high_q[25]`; +112.6 ps at TT and +158.3 ps at FF, both output paths; shift mode +4.9 ns). Run 32 (before the capture clock swap and the swap stage's reference fix): -4.2 ps (1 endpoint: `scan_in[28]` into tile (3,0)'s `scan_in[4]`); run 30 (second ECO round, before the swaps of registers and launch clocks): -28.2 ps; run 29 (first round only): -37.2 ps; run 22 (before the port gates): -60.8 ps; frozen design, run 20: -76.7 ps | fa4a0ff, cluster-34 (full sign-off); cf9862f, cluster-32; 625f6b4, cluster-30; 0840667, cluster-29; c8609ed, cluster-22; fb7f5ea, cluster-20 |
| cluster output setup at SS | 0 ps | +29.8 ps | fa4a0ff, cluster-34 |
| cluster hold at FF | 0 ps | +4.5 ps (+9.8 ps at TT, +19.2 ps at SS; both modes). Run 29: -10.9 ps at FF, -0.6 ps at TT; run 22: -5.5 ps; frozen design, run 20: -0.7 ps | fa4a0ff, cluster-34; 0840667, cluster-29; c8609ed, cluster-22; fb7f5ea, cluster-20 |
| cluster unconstrained endpoints | none | none (frozen design, run 20: 281 scan inputs behind the absent slots' registers) | fa4a0ff, cluster-34; fb7f5ea, cluster-20 |
| cluster global route | no overflow | none (10% derating), and none in either ECO round's global route | fb7f5ea, cluster-20; d5f767d, cluster-28; 625f6b4, cluster-30 |
| every tile hop, flat, func mode | 0 ps | every hop closes: SS worst setup +33.4 ps, worst hold +33.1 ps; FF worst hold +8.7 ps. Whole design: FF met; SS setup -38.4 ps (12 endpoints, worst `scan_in[28]` into tile (3,0)'s chain; run 32: -53.8 ps on 10) | b178bf0, cluster-33 (the layout that run 34 keeps), `scripts/flat_timing.sh SS func` and `FF func` |
| every tile hop, flat, shift mode | 0 ps | every hop closes (SS worst hold +33.1 ps, FF worst hold +8.7 ps); whole design met at SS and FF (flat timing PASS) | b178bf0, cluster-33 (the layout that run 34 keeps), `scripts/flat_timing.sh SS shift` and `FF shift` |
| scan chains of the cluster | every chain shifts | 40 of 40 pass | fa4a0ff, cluster-34, `scripts/scan_shift.py --level cluster` |
| compute-domain skew, flat | 100 ps | 85.9 ps at SS (late arrivals 647.8 to 733.8 ps; 70.6 ps early), 54.7 ps at FF | b178bf0, cluster-33 (the layout that run 34 keeps), `scripts/flat_timing.sh SS func` and `FF func` |
| cluster port-register skew | 44 ps (5%) | 31.7 ps at SS (`u_output.fprime_count[4]`), none of 339 over | fa4a0ff, cluster-34 |
| cluster clock slew at TT | 60 ps | 51.5 ps, none of 6,554 clock pins over | fa4a0ff, cluster-34 |
| cluster slew and capacitance | Liberty's limits | met at every corner (worst slew 0.312 ns of 0.32 ns at SS; worst load 19.85 fF of 23.04 fF). Run 29: 30 slew misses at SS; run 22: 41; frozen design, run 20: 80 | fa4a0ff, cluster-34; 0840667, cluster-29; c8609ed, cluster-22; fb7f5ea, cluster-20 |
| cluster power, workload at TT | reported | 88.3 mW (78.0 mW of it in the tiles' and SRAMs' views) | fa4a0ff, cluster-34 |
| cluster IR drop (static) | 2.0% | 1.13% VDD, 0.97% VSS | fa4a0ff, cluster-34 |
| cluster DRC, LVS | clean | clean (run 33: LVS failed on an RVT buffer merged without its LEF) | fa4a0ff, cluster-34; b178bf0, cluster-33 |
| cluster routing layers | M7 | M2 to M7, no router violation (the second round's routing clean after 23 passes) | fa4a0ff, cluster-34; 625f6b4, cluster-30 |
| cluster cells | 24,000 estimated, 36,000 checked | 29,212 logic cells (size check passes; 484 registers of absent slots removed) | fa4a0ff, cluster-34 |

The tile figures come from `signoff run signoff/tile.toml` on the routed
tile, the cluster figures from `signoff run signoff/cluster_eco.toml` on run
cluster-34 (commit fa4a0ff: the second ECO round of run 30, commit 625f6b4,
on run 28's first round, commit d5f767d, on run 20's layout, then the
threshold swaps of run 33, commit b178bf0) or on the earlier runs that the table names, from `signoff
run signoff/cluster.toml` on run cluster-20 (frozen RTL, flow at commit
fb7f5ea), or from the project's scripts and the flow's reports where the
table says so. The scan shift simulation and the layout checks ran on run
34's layout; flat timing on run 33's sign-off folder (the same layout and
parasitics as run 34's).
Each run is recorded in `runs/`. `COLUMNS` is 3. The tile grew from 43,015 to
54,714 logic cells to meet the clock, and is 144.72 um wide, so the cluster
(twelve tiles and about 29,000 logic cells of spine) is well above the planned
size, which the specification states.

### Closed
- Specification, interface and design review table (`doc/`); RTL frozen at
  8e5c5dc; two RTL changes after it, as ECOs with their own sign-off
  configuration (`eco/`, `signoff/cluster_eco.toml`).
- Bit-exact reference model with its own tests, and the generated cases.
- The whole RTL, a self-checking testbench of twelve runs on both levels,
  mutants and coverage above their bars on the frozen and the patched RTL,
  and coverage in CI.
- The tile: placed, clock tree, routed to GDS with eight scan chains, and its
  full `signoff run` at SIGNOFF PASS with its record row.
- The project's own checks, each seen to fail on bad inputs: the four-state
  reset check, the lookup round trip, the scan shift simulation (all eight
  tile chains and all 40 cluster chains pass), flat timing with flat skew,
  and the layout checks. `make signoff` runs them after both levels'
  `signoff run`. The ECO's scan chain trace stops on an open scan input
  (FLW-0811, run 21's record).
- The cluster after both RTL ECOs (run 34): GDS and SIGNOFF PASS in its
  full `signoff run signoff/cluster_eco.toml --record`, with its record row
  in `runs/signoff.csv`; every tile hop closes in flat timing, and all 40
  scan chains shift.

### Open
- Flat timing of the whole cluster at SS in func mode (an own check, row
  `flat_timing` in `signoff/pending`): -38.4 ps on 12 scan port paths into
  tile (3,0)'s chains (run 33's layout), where the cluster's sign-off reads
  the worst of them at +4.5 ps or more. Of the gap, 18 to 20 ps is the port
  budgets' reference (flat timing's mean clock arrival counts the tiles'
  flops, 22.7 ps later than the spine's) and about 31 ps the tile's timing
  view, whose setup on a scan input is a scalar taken at an ideal input
  transition, where the pin sees 89 ps of slew at the end of a long wire.
  A buffer at tile (3,0)'s pin needs another routing of the cluster; views
  with input slew tables need the tile's views written again, which reruns
  the cluster from synthesis.
- The ECO stages before the swaps (`eco.tcl`, `eco_round2.tcl`) still read
  the SDC that clock tree synthesis wrote, so their port budgets count from
  a register 8 ps from today's mean at SS; changing them reruns both ECO
  rounds (over 4 h of detailed routing), so they stay as run 34 used them.
- Each ECO round routes the whole design again (2 h 7 min of detailed
  routing in runs 28 and 30), and the routed figures move from the repairs'
  (run 28: setup -61.4 ps, hold -21.9 ps; run 30, with every unchanged net
  on its old guides and extracted parasitics on all but the changed nets:
  setup -38.9 ps, hold -5.7 ps). Detailed routing with the untouched nets'
  wires kept started at 666,593 violations (run 19) and at 656,750 with only
  307 nets to route after post-route repairs (run 28's record), so fixes on
  a routed layout are threshold swaps only.
- `make signoff` last ran from an empty build folder on run 17. Runs 18 and
  20 were built with `make cluster-final` from run 17's placement, runs 22
  and 28 with `make cluster-eco-final` from run 20's routed layout, run 29
  from run 28's routed ECO, runs 30 to 34 from run 28's routed first ECO
  round (runs 32 to 34 from run 30's second round), each checked with the
  commands that `make signoff` runs. Run 30's second round stopped on a
  path report after it had written its layout; make resumed from its
  outputs once the report was dropped (commit 70d6f02). `make signoff`
  from an empty build folder in a fresh clone (commit b970141) rebuilt the
  tile equal to the main build's (DEF and netlist but for source paths, SPEF
  but for its date, GDS but for timestamps, the same timing views; its
  sign-off passes with every record figure equal, run tile-11) and the
  cluster's routed layout equal to run 20's (the DEF written from each
  `5_route.odb` is the same file; detailed routing went through the same
  violation counts, run cluster-35). It was in the first ECO round when this
  was written and stops with the session before the two ECO rounds end, so
  whether it rebuilds run 34's layout is not shown.
- Cluster size: 29,212 logic cells of spine against 24,000 estimated, and
  twelve tiles of 54,714 logic cells each against 22,000.

### Verification notes
- Surviving mutants that the protocol makes unreachable: the operand
  buffer's wrap bit and empty flag (a coefficient word never meets an empty
  buffer, because exactly one word returns per request), a default arm in the
  drain choice that is always overwritten, the output's second-row push for
  rows 2 and 3, which never complete a word in the same cycle as a lower row
  in a pass-two drain, and the evaluator's valid bit without reset (its
  pipeline empties in 9 cycles of the 45-cycle minimum reset). The two
  survivors of the previous draw (a saturation term of the second Horner step
  and an inverted saturation sign in a derivative step) are caught by the
  case `saturation`.
- The lookup round trip is measured by `tb/check_lookup.py`, which binds a
  probe into every tile. Sign-off's bench may not reach inside the design, so
  this figure is not among sign-off's figures.
- In shift mode OpenSTA passes no rising edge through a clock gate whose test
  enable is held at 1, so the flat timing script frees `scan_en` in that mode
  and times shift and capture paths together at 10 ns.
- Not covered by the bench: LOST after a ring reset (the reset clears
  STATUS), table writes of new values during a step, single-row table masks,
  both resets swept together across a transfer, and the scan ports (the scan
  shift simulation covers the chains on the netlists).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's tests, the testbench and coverage on both
levels and on the RTL ECO's patched copy, the lookup round trip check and its self-test, the mutants, the tile's
flow through global placement with its stage and floorplan checks and their
bad inputs, `signoff run --early` on both levels, and the cluster's placement
with its floorplan check. It passed in a fresh clone with an empty HOME at
commit d0aae1c (34 min). Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on each, and every own check (hours) |
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make tile-final`, `make cluster-final` | one level through routing and GDS, the frozen RTL (the cluster with its post-route ECO, `make cluster-eco`; `CLUSTER_ECO=0` takes the stock fill step instead) |
| `make cluster-eco-final` | the RTL ECO: `eco/*.patch` applied to a copy of the RTL (`make cluster-eco-rtl`) and synthesised (`make cluster-eco-synth`), and the post-route ECO with the patches' layout change on the frozen design's routed layout (kept as `5_4_eco.odb`), its second round on that routed layout (`5_5_eco2.odb`), the threshold swaps on the second round's routed layout, and the final stages through GDS (`build/flow_cluster_eco`); `signoff/cluster_eco.toml` signs it off |
| `make cluster-handoff` | the hand-off views of the signed-off cluster in `build/handoff/eam_cluster`: GDS, netlist and SPEF (with the tile's netlist and SPEF), Liberty timing models at the slow and the fast corner, the abstract LEF, and the SDC of each mode with the port budgets' reference register written out (`flow/cluster/handoff.tcl`, one view to an OpenROAD session); the tile's views are `build/flow_tile/abstract` (`make tile-abstract`) |
| `make check-layout-tile`, `make check-layout-cluster`, `make check-layout-bad` | the layout checks and their bad inputs |
| `make early` | `signoff run --early` on both levels |

Own scripts: `scripts/check_xprop.sh`, `tb/check_lookup.py`,
`scripts/scan_shift.py`, `scripts/flat_timing.sh` and `scripts/check_layout.tcl`,
each with a self-test on its bad inputs. Every stage reruns when the content
of its inputs changes. `build/` holds all results; it can be a link to a
cache folder.

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts in `/opt/orfs/flow` with the ASAP7 platform, Yosys,
OpenROAD, Verilator, Icarus Verilog, GNU patch, and Python 3 with pytest
(`.ci/run` installs pytest and patch if they are missing).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog RTL, one module per file, as frozen |
| `eco/` | RTL changes after the freeze, as patches, and what each one does |
| `sim/` | the project's simulation model of the SRAM macro |
| `tb/` | the cluster's self-checking testbench |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | generated test cases and the flow checks' bad inputs |
| `constraints/` | the SDC of each level, both modes |
| `flow/` | ORFS configuration and own Tcl hooks, by level |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations (`tile`, `cluster` for the frozen RTL, `cluster_eco` for the RTL ECO, with their shared part in `cluster_common.toml`), locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
