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

Not signed off. The RTL, the reference model, the testbench and both levels'
constraints and floorplans are in. The tile is routed to GDS and its full
`signoff run` passes every check but hold at FF (−1.0 ps on two hop inputs)
and the record, both listed in `signoff/pending`. The cluster is placed with
three columns, within 5% of the period, but not yet routed, and its full sign-off has not been run.

| target | limit | measured | commit, run |
|---|---|---|---|
| step cycles (`bench_step_cycles`) | at most 2,150 | 2,137 | 042039d, `signoff run --only bench`, and tile-08 |
| tile setup at SS, 889 ps, 27 ps uncertainty, 5% OCV | 0 ps | +9.9 ps routed, +22.7 ps placed | 042039d, runs tile-08 (full sign-off) and tile-07 |
| tile hold at FF, 8 ps uncertainty | 0 ps | −1.0 ps (2 of 6,430 endpoints), open | 042039d, tile-08 |
| cluster setup at SS, placed | within 5% (−45 ps) | −44.1 ps by wirelength; −34.1 ps with timing-driven placement | a1afbc4, run cluster-10; cluster-08 |
| tile utilization | 58% | 58% at the floorplan, 60.9% routed | 042039d, tile-08 |
| channels | at most 10 um | 6.05 to 9.67 um | a1afbc4, cluster floorplan check in a clean clone |
| SLVT share | at most 25% | tile 1.1% routed | 042039d, tile-08 |
| tile routing layers | M6 | M2 to M6, 0 router violations | 042039d, tile-08 |
| tile static IR drop | 1.0% | 0.23% | 042039d, tile-08 |
| tile DRC, LVS | clean | clean | 042039d, tile-08 |
| tile clock | | 241 ps insertion, 36 ps skew, 51 ps slew at TT (limit 60) | 042039d, tile-08 |
| lookup round trip, farthest tile | at most 12 cycles | 9 (three columns; 11 with four) | specification, timed by the bench |
| compute-domain skew, flat | 100 ps | not measured | |
| cluster IR drop, layers, DRC, LVS | 2.0%, M7 | not run (cluster not routed) | |
| tile cells | 22,000 estimated | 54,714 logic cells (size check passes: at most 66,000 against the specification's 44,000) | 042039d, tile-08 |
| tile mutants, coverage | 85% and 70%; 90% | 100% and 90%; lines and branches 100% | 042039d, tile-08 |
| cluster mutants, coverage | 85% and 70%; 90% | 28 of 30 and 19 of 20; lines and branches 100% (coverage on 8d9b3bc's RTL) | 042039d, `--only mutants`; coverage by the verification run before it |

The tile figures of tile-08 come from `signoff run signoff/tile.toml` on the
routed tile; placed figures from the flow's own reports, recorded in
`runs/`. `COLUMNS` is 3: the tile's first synthesis gave 43,015 cells
without buffers, so twelve tiles (about 530,000 cells with the spine) lie
nearer the planned 364,000 than sixteen (about 700,000). The tile has since
grown to 54,714 cells to meet the clock, so the cluster is well above the
planned size, and the specification says so. The tile's width grew with it
from 125.28 to 144.72 um.

### Closed
- Specification, interface and design review table (`doc/`), with the
  step sequence, slot scheme, drain rules, resets and ring protocol.
- Bit-exact reference model with its own tests, and the generated cases.
- The whole RTL at size, and a self-checking testbench of twelve runs that
  passes on both levels, with mutants and coverage above their bars, and
  gate-level runs of the tile from random and all-ones starts.
- A four-state Icarus check that no control output is unknown after reset
  (`scripts/check_xprop.sh`, with a self-test on bad inputs).
- The tile placed within 5% of the period, then routed to GDS with eight
  scan chains stitched by location and a clock tree, meeting setup.
- The cluster floorplan, constraints, placement, floorplan checks and early
  sign-off with taps.

### Open
- Tile hold at FF, −1.0 ps on two hop inputs; the backend's hold margin is
  now 20 ps and has not been run.
- The cluster meets the 5% target at placement by only 0.9 ps (−44.1 ps,
  worst path from `fab_out_ready` into the output register). Timing-driven
  placement gave −34.1 ps but stopped with RSZ-2008 on the earlier tile's
  views, so the committed flow places by wirelength. Hold before the clock
  tree is −15.7 ps at FF.
- The cluster's clock tree, routing, GDS and full sign-off; flat timing of
  every tile hop at both corners; flat skew; the scan shift simulation.
- `runs/signoff.csv` (the record check) has no row yet.
- Mutants that survive because no legal input can show them, listed below.

### Verification notes
- Surviving mutants that the protocol makes unreachable: the operand
  buffer's wrap bit and empty flag (a coefficient word never meets an empty
  buffer, because exactly one word returns per request), a default arm in the
  drain choice that is always overwritten, the output's second-row push for
  rows 2 and 3, which never complete a word in the same cycle as a lower row
  in a pass-two drain, and the evaluator's valid bit without reset (its
  pipeline empties in 9 cycles of the 45-cycle minimum reset). Two survivors
  of the latest draw have not been analysed: a saturation term of the tile's
  third spline step, and an inverted saturation sign in a derivative step that
  a new case from the model would need to show.
- Not covered by the bench: LOST after a ring reset (the reset clears
  STATUS), table writes of new values during a step, single-row table masks,
  both resets swept together across a transfer, and the scan ports.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the reference model's tests, the testbench on both levels and the
mutants through `signoff run --only`, the tile's flow through global placement
with its stage and floorplan checks and their bad inputs, `signoff run --early`
on both levels, and the cluster's placement with its floorplan check. Other
targets:

| target | what it does |
|---|---|
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make tile-place`, `make cluster-place` | the flow of one level through placement |
| `make tile-final` | the tile through clock tree, routing and GDS |
| `make early` | `signoff run --early` on both levels |

Every stage reruns when the content of its inputs changes. `build/` holds all
results; it can be a link to a cache folder.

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
