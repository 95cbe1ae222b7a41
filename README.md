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

![routed atom tile, 144.72 x 84.24 um](doc/tile_layout.png)

## Status

Not signed off. The tile is signed off: its full `signoff run` says SIGNOFF
PASS (run tile-09, commit bcdd2ad) and `runs/signoff.csv` holds its record;
rebuilt from an empty build folder by `make signoff` (run tile-10, commit
e7eb5ec) it passes again with every record figure equal.
The RTL is frozen at commit 8e5c5dc. The frozen RTL's cluster is routed to
GDS with no router violation (run cluster-17, commit 27f6a9f, built from an
empty build folder by `make signoff`) and its full `signoff run` ends in
SIGNOFF FAIL: DRC, LVS, routing, the levels, crossings, equivalence, gate
simulation, bench, coverage, mutants and power pass, while setup (-479 ps
at SS into row 3's bend), hold (-53 ps at FF, at the bend), clock slew at
the bend (202 ps at TT), one port register's skew, slew, one pin's
capacitance, IR drop (2.77%), 281 unconstrained scan inputs and the record
fail or stay open; each is in `signoff/pending`. Almost all of it comes
from the spine's clock tree at the bend: its leaf buffers stand 40 to 73 um
from the bend's registers, and hold repair on estimated parasitics put 1.24
ns of buffers on a path whose clocks differ by 5 ps once extracted. The
notch's corner, now left out of the core, routes clean in 31 passes (runs
13 and 14 kept one and two violations there). Flat timing closes every tile
hop but row 3's into the bend, and the clk arrivals spread over 175.0 ps at
SS against 100 ps. A post-route ECO stage (`flow/cluster/eco.tcl`, not run
on run 17) balances the clock tree on extracted parasitics and removes hold
buffers on failing setup paths; on run 13's layout it brought the clock
sinks from 539.8-734.1 ps to 683.0-721.5 ps and setup to -98.2 ps with hold
met, before its rerouting, which was not run to the end (run cluster-16). A
picture of run 17's routed cluster is in `doc/cluster_layout.png` (drawn by
`scripts/layout_picture.py --top-layer M7` from its GDS).

| target | limit | measured | commit, run |
|---|---|---|---|
| step cycles (`bench_step_cycles`) | at most 2,150 | 2,137 | 8e5c5dc, `signoff run --only bench`; tile-09 |
| lookup round trip, farthest tile | at most 12 cycles | 9 (tile (3,2); 7 in row 0) | 8e5c5dc and 27f6a9f (from `make signoff`), `tb/check_lookup.py` |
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
| cluster mutants, coverage | 85% and 70%; 90% | 29 of 30 and 19 of 20; 100% | 3c7c861, `--only mutants,coverage` |
| channels | at most 10 um | 6.05 to 9.67 um | 27f6a9f, cluster-17, `make check-layout-cluster` |
| cluster SLVT share | at most 25% | 14.3% routed (6,102 of 42,799 cells) | 27f6a9f, cluster-17, `make check-layout-cluster` |
| cluster setup at SS | 0 ps | -479.2 ps sign-off (178 endpoints, spine into row 3's bend); -19.2 ps after global route | 27f6a9f, cluster-17 (full sign-off) |
| cluster hold at FF | 0 ps | -53.4 ps (89 endpoints, worst at the bend) | 27f6a9f, cluster-17 |
| cluster global route | no overflow | none (10% derating) | 27f6a9f, cluster-17 |
| every tile hop, flat, func mode | 0 ps | every hop but row 3's into the bend: spine > bend setup -479.2 ps at SS, hold -51.0 ps at FF; tile (3,0) > bend hold -18.4 ps at FF; next worst setup +45.0 ps (tile (2,0) > spine) | 27f6a9f, cluster-17, `FLAT_BUILD=build/flat_timing_c17 scripts/flat_timing.sh SS func` and `FF func` |
| every tile hop, flat, shift mode | 0 ps | SS: every hop closes; FF: every hop but row 3's into the bend (spine > bend hold -51.0 ps, tile (3,0) > bend hold -18.4 ps) | 27f6a9f, cluster-17, `scripts/flat_timing.sh SS shift` and `FF shift` from `make signoff` |
| scan chains of the cluster | every chain shifts | 40 of 40 pass | 27f6a9f, cluster-17, `scripts/scan_shift.py --level cluster` from `make signoff` |
| compute-domain skew, flat | 100 ps | 175.0 ps at SS (tiles' flops 626.1 to 705.0 ps, spine registers 596.7 to 763.2 ps), 156.9 ps at FF | 27f6a9f, cluster-17, `scripts/flat_timing.sh` |
| cluster port-register skew | 44 ps (5%) | 79 ps at SS, 1 of 338 over (`u_bend.coef_out_data[14]`) | 27f6a9f, cluster-17 |
| cluster clock slew at TT | 60 ps | 201.75 ps at the bend's registers, 321 of 6,650 clock pins over | 27f6a9f, cluster-17 |
| cluster IR drop (static) | 2.0% | 2.77% (at a column of clock buffers above the notch) | 27f6a9f, cluster-17 |
| cluster DRC, LVS | clean | clean | 27f6a9f, cluster-17 |
| cluster routing layers | M7 | M2 to M7, no router violation (31 passes) | 27f6a9f, cluster-17 |
| cluster cells | 24,000 estimated, 36,000 checked | 30,181 logic cells (size check passes) | 27f6a9f, cluster-17 |

The tile figures come from `signoff run signoff/tile.toml` on the routed
tile, the cluster figures from `signoff run signoff/cluster.toml` on run
cluster-17 (frozen RTL, flow at commit 27f6a9f) or
from the project's scripts and the flow's reports where the table says so.
Each run is recorded in `runs/`. `COLUMNS` is 3. The tile grew from 43,015 to
54,714 logic cells to meet the clock, and is 144.72 um wide, so the cluster
(twelve tiles and about 30,000 logic cells of spine) is well above the planned
size, which the specification states.

### Closed
- Specification, interface and design review table (`doc/`); RTL frozen at
  8e5c5dc.
- Bit-exact reference model with its own tests, and the generated cases.
- The whole RTL, a self-checking testbench of twelve runs on both levels,
  mutants and coverage above their bars, and coverage in CI.
- The tile: placed, clock tree, routed to GDS with eight scan chains, and its
  full `signoff run` at SIGNOFF PASS with its record row.
- The project's own checks, each seen to fail on bad inputs: the four-state
  reset check, the lookup round trip, the scan shift simulation (all eight
  tile chains pass on the routed tile), flat timing with flat skew, and the
  layout checks (the routed tile passes every item). `make signoff` runs them
  after both levels' `signoff run`.
- The cluster's floorplan, placement, spine scan chains, clock structure,
  routing to M7 without a router violation and GDS, with DRC, LVS, routing
  and the levels check passing in its full `signoff run` (run 17); on run 13
  every tile hop closed in flat timing at SS and FF in both modes, and all
  40 scan chains (1,200 to 1,203 flops through the tiles' rows, 291 to
  1,076 in the spine) passed the scan shift simulation of its netlist.

### Open
- The cluster's sign-off misses (run 17), each in `signoff/pending` with
  its figure: setup at SS into row 3's bend (-479 ps, 178 endpoints), at TT
  (-145 ps) and FF (-3.8 ps) on the embedding evaluator and on
  `fab_out_valid` (-10.4 ps); hold at FF (-53 ps, worst at the bend); clock
  slew at the bend (202 ps at TT); one port register 79 ps from the mean
  arrival; 385 slew violations at SS; one pin over its capacitance; IR drop
  2.77%; 281 scan inputs behind clock gates that are held off in every
  mode; and the record row.
- The spine's clock tree at the bend: the bend's 325 registers are clocked
  by leaf buffers 40 to 73 um away, from a column of BUFx12 at x 17.9 um
  (the first sites east of the west SRAMs) that is also the IR-drop hot
  spot; why the tree builder put them there was not checked. Hold repair at
  global route, on estimated parasitics, then put 14 hold buffers (1.24 ns)
  on a spine-to-bend path whose clocks differ by 5 ps once extracted. The
  next run needs leaf buffers at the bend (a tree of its own by script, as
  the tiles have) and the ECO stage's hold-buffer bypass.
- Flat skew: 175.0 ps against 100 ps at SS, 156.9 ps at FF (run 17; run 13
  had 207.9 ps, with 141 fabric input registers behind a 210 um tree net).
  The ECO stage pads the tree on extracted parasitics (run cluster-16,
  planned spread 38.5 ps on run 13's layout), and has still to be run to
  the end.
- The ECO stage reroutes the whole design (the router rereads every guide),
  so it costs as much as the first detailed routing, about 2 h 45 min.
- Setup on `fab_out_ready` into the output register: -98.2 ps after the ECO's
  repairs on run 13's layout, before its rerouting; the fabric takes 355 ps
  of the 889 and the signal fans out to 128 enables.
- Clock latency: the tiles' flops and the spine's registers meet at about
  650 to 720 ps at SS, because the matched tree from the north-edge clock
  port to twelve pins spread over 450 x 360 um takes 540 ps, and the 5%
  variation on it costs the port paths about 70 ps.
- `make signoff` ran from an empty build folder (run 17, `CLUSTER_ECO=0`):
  the tile's build and its sign-off (PASS, 17 min) beside the cluster's
  stages, which stopped twice on flow faults that this run found (the clock
  balance, then one overflow after hold repair at 12% derating), each fixed
  and the run started again. The cluster's global route takes 1 h 17 min,
  71 min of it in hold repair, its detailed routing 2 h 25 min, and its
  full sign-off 40 min. Its last start ran to the end in 4 h 57 min and
  exited 1 on the cluster's sign-off and the four flat timing runs, with
  every other own check passing (x-prop and its self-test, lookup, both
  levels' scan shift, all layout checks and their bad inputs). The tile's
  checks could run beside the cluster's build rather than after it.
- The output block generates its own-position and F' registers for 16 atom
  slots, while three columns give 12 tiles: the 388 position registers of
  slots 3, 7, 11 and 15 sit behind clock gates whose enable synthesis ties
  off, serve no function, and leave 286 scan inputs timed in no mode.
  Generating slots only for present tiles is an RTL change after the freeze.
- Cluster size: 30,181 logic cells of spine against 24,000 estimated, and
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
levels, the lookup round trip check and its self-test, the mutants, the tile's
flow through global placement with its stage and floorplan checks and their
bad inputs, `signoff run --early` on both levels, and the cluster's placement
with its floorplan check. It passed in a fresh clone with an empty HOME at
commit 27f6a9f (33 min, beside the cluster's global route). Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on each, and every own check (hours) |
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make tile-final`, `make cluster-final` | one level through routing and GDS (the cluster with its post-route ECO, `make cluster-eco`; `CLUSTER_ECO=0` takes the stock fill step instead) |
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
OpenROAD, Verilator, Icarus Verilog, and Python 3 with pytest (which `.ci/run`
installs if it is missing).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog RTL, one module per file |
| `sim/` | the project's simulation model of the SRAM macro |
| `tb/` | the cluster's self-checking testbench |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | generated test cases and the flow checks' bad inputs |
| `constraints/` | the SDC of each level, both modes |
| `flow/` | ORFS configuration and own Tcl hooks, by level |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
