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
PASS (run tile-09, commit bcdd2ad) and `runs/signoff.csv` holds its record.
The RTL is frozen at commit 8e5c5dc. The cluster has its back end (spine scan
chains, a scripted clock structure, routing to M7 and GDS), but neither of its
two routing runs had finished when this landed. Run cluster-13, from the RTL
before the freeze, was in its last detailed-routing passes at 2 router
violations; run cluster-14, from the frozen RTL, was through global route
without overflow and in detailed routing. The cluster's full `signoff run`,
flat timing, flat skew and the scan shift simulation of its netlist have not
been run yet.

| target | limit | measured | commit, run |
|---|---|---|---|
| step cycles (`bench_step_cycles`) | at most 2,150 | 2,137 | 8e5c5dc, `signoff run --only bench`; tile-09 |
| lookup round trip, farthest tile | at most 12 cycles | 9 (tile (3,2); 7 in row 0) | 8e5c5dc, `tb/check_lookup.py` |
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
| channels | at most 10 um | 6.05 to 9.67 um | 0225a24, cluster floorplan check |
| cluster SLVT share | at most 25% | 13.6% placed | 0225a24, `make check-layout-cluster` on the placed cluster |
| cluster setup at SS | 0 ps | -19.7 ps after global route (34 endpoints, `fab_out_ready` and the embedding evaluator); not yet extracted | 0225a24, cluster-14 |
| cluster hold at FF | 0 ps | +10.0 ps after global route (flow's estimate) | 0225a24, cluster-14 |
| cluster global route | no overflow | none at 12% derating | 0225a24, cluster-14 |
| cluster clock | flat skew 100 ps | tiles' flops about 719 ps and spine registers 731 ps on average at SS (flow's estimate); flat skew not yet measured | 0225a24, cluster-14 |
| cluster IR drop, DRC, LVS, layers | 2.0%, clean, M7 | not run (detailed routing still running) | 0225a24, cluster-14 |
| cluster cells | 24,000 estimated | about 31,900 cells before placement with the tiles and SRAMs | 8e5c5dc, synthesis of cluster-14 |

The tile figures come from `signoff run signoff/tile.toml` on the routed
tile, the cluster figures from the flow's own reports unless the table says
otherwise; each run is recorded in `runs/`. `COLUMNS` is 3. The tile grew from
43,015 to 54,714 logic cells to meet the clock, and is 144.72 um wide, so the
cluster (twelve tiles and about 32,000 cells of spine) is well above the
planned size, which the specification states.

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
- The cluster's floorplan, placement, spine scan chains, clock structure and
  global route without overflow.

### Open
- The cluster's detailed routing, extraction and its full `signoff run` in
  both modes at SS and FF. Neither cluster run had finished routing when this
  landed; `make signoff` has not been run end to end.
- Flat timing of every tile hop and the flat compute-domain skew on the
  routed cluster, and the scan shift simulation of the cluster's netlist. The
  scripts are in and pass their self-tests, but have only run on the placed
  cluster, where they fail as expected (no clock tree yet in that database).
- Cluster setup: -19.7 ps after global route on the frozen RTL. The worst
  path is `fab_out_ready` into the output register, whose 128 loads take what
  the fabric's 355 ps budget leaves, and which loses about 70 ps to the 5%
  variation on about 720 ps of clock latency between the reference register
  and the capturing one.
- Cluster clock latency: the tiles' flops and the spine's registers meet at
  about 720 ps at SS, because the matched tiles' tree from the north-edge clock
  port to twelve pins spread over 450 x 360 um takes 540 ps. The tree is drawn
  by script and fed to the spine from its trunk; a port nearer the array's
  middle would shorten it.
- Cluster size: about 31,900 cells of spine against 24,000 estimated, and
  twelve tiles of 54,714 logic cells each against 22,000.
- The cluster's SLVT share, channels and notch are measured on the placed
  database only.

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
commit 8e5c5dc. Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on each, and every own check (hours) |
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make tile-final`, `make cluster-final` | one level through routing and GDS |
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
