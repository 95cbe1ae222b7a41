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
GDS with no router violation by the committed flow (run cluster-20, flow at
commit fb7f5ea, from run 17's placement) and its full `signoff run` ends in
SIGNOFF FAIL with 25 checks passed. DRC, LVS, routing, clocks (clock slew
51.7 ps at TT, port registers within 24.9 ps of the mean arrival), IR drop
(1.18%), crossings, equivalence, gate simulation, bench, coverage, mutants
and power pass. `levels` failed there only because that run's build folder
lacked the tile's own run; with it, `signoff run --only levels,power` passes
and counts the tiles' power (87.8 mW). Setup at SS (-76.7 ps, 99 endpoints,
74 of them from `fab_out_ready` into the output register), hold at FF
(-0.7 ps on two scan inputs), 80 slew misses at SS, 281 unconstrained scan
inputs and the record fail or stay open; each is in `signoff/pending`. Flat
timing closes every hop between spine, bend and tiles but one, tile (2,0)
into the crossing's acknowledge register (setup -4.7 ps at SS, the path that
also misses in the cluster's own timing); the clk arrivals spread over
100.8 ps at SS (0.8 ps over the 100 ps limit) and 62.7 ps at FF.

Runs 18 and 20 come from two findings in run 17's clock tree. The tree
builder's obstruction-aware mode merged the notch's corner keep-out with tile
(2,0) and the SRAMs and moved 40 of the spine's clock buffers to that
outline's edges, 45 to 85 um from their registers; built without it (run 18,
commit fef4125), the bend's clock slew fell from 202 to 52 ps, global route
took 8 min instead of 77, detailed routing ended clean after 9 passes in
1 h 24 min, and sign-off kept only setup at SS (-45.0 ps), one output
(-10.2 ps), 414 slew and one capacitance misses, with hold, clocks and IR
drop passing and flat skew at 158.1 ps. Run 20 adds a balance of every
compute sink to the latest one in the tree's own session, SRAM clock pins on
register leaves only, and 20% slew and capacitance margins at global route:
slew misses fell to 80 and flat skew to 100.8 ps, while setup at SS
lost 32 ps on the port paths. A post-route ECO stage (`flow/cluster/eco.tcl`)
balances the tree again on extracted parasitics and removes hold buffers from
failing setup paths, but routes the whole design again (run cluster-16); a
trial that kept the untouched wires would not have routed faster (run
cluster-19). A
picture of run 20's routed cluster is in `doc/cluster_layout.png` (drawn by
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
| channels | at most 10 um | 6.05 to 9.67 um | fb7f5ea, cluster-20, `make check-layout-cluster` |
| cluster SLVT share | at most 25% | 14.8% routed (6,055 of 40,878 cells) | fb7f5ea, cluster-20, `make check-layout-cluster` |
| cluster setup at SS | 0 ps | -76.7 ps sign-off (99 endpoints: 82 in the output block, 74 of them from `fab_out_ready`; worst from the compute reset's synchroniser into the crossing); -3.6 ps after global route. Run 18 (unbalanced tree): -45.0 ps, 59 endpoints | fb7f5ea, cluster-20 (full sign-off); fef4125, cluster-18 |
| cluster output setup at SS | 0 ps | met (run 18: -10.2 ps on `fab_out_valid`) | fb7f5ea, cluster-20 |
| cluster hold at FF | 0 ps | -0.7 ps (2 scan inputs, `g_port[0].u_port.coef_col[0]` and `u_output.g_atom[13].position_q[79]`, from the record bus); run 18: +2.5 ps | fb7f5ea, cluster-20; fef4125, cluster-18 |
| cluster global route | no overflow | none (10% derating) | fb7f5ea, cluster-20 |
| every tile hop, flat, func mode | 0 ps | SS: every hop but tile (2,0) > spine (setup -4.7 ps, `req_q_valid` into the crossing's acknowledge register); FF: every hop closes. Whole design: setup -80.3 ps at SS (257 endpoints, worst `fab_out_ready` into the output register), hold -0.7 ps at FF (the two scan inputs of the cluster's own hold miss). Run 18: every hop closes at SS and FF | fb7f5ea, cluster-20, `scripts/flat_timing.sh SS func` and `FF func` |
| every tile hop, flat, shift mode | 0 ps | every hop closes at SS and FF; whole design: hold -0.7 ps at FF (the same two scan inputs) | fb7f5ea, cluster-20, `scripts/flat_timing.sh SS shift` and `FF shift` |
| scan chains of the cluster | every chain shifts | 40 of 40 pass | fb7f5ea, cluster-20, `scripts/scan_shift.py --level cluster` |
| compute-domain skew, flat | 100 ps | 100.8 ps at SS (tiles' flops 639.4 to 711.6 ps, spine registers 610.8 to 663.6 ps), 62.7 ps at FF (run 18: 158.1 ps at SS, 106.4 ps at FF) | fb7f5ea, cluster-20, `scripts/flat_timing.sh`; fef4125, cluster-18 |
| cluster port-register skew | 44 ps (5%) | 24.9 ps at SS, none over (run 17: 79 ps) | fb7f5ea, cluster-20 |
| cluster clock slew at TT | 60 ps | 51.7 ps, none of 6,650 clock pins over (run 17: 201.75 ps at the bend) | fb7f5ea, cluster-20 |
| cluster slew and capacitance | Liberty's limits | 80 slew misses at SS (worst 0.446 ns), none at TT and FF; capacitance met (run 18: 414 slew misses at SS, one capacitance) | fb7f5ea, cluster-20 |
| cluster IR drop (static) | 2.0% | 1.18% VDD, 0.98% VSS (run 17: 2.77%) | fb7f5ea, cluster-20 |
| cluster DRC, LVS | clean | clean | fb7f5ea, cluster-20 |
| cluster routing layers | M7 | M2 to M7, no router violation (27 passes) | fb7f5ea, cluster-20 |
| cluster cells | 24,000 estimated, 36,000 checked | 30,181 logic cells (size check passes) | fb7f5ea, cluster-20 |

The tile figures come from `signoff run signoff/tile.toml` on the routed
tile, the cluster figures from `signoff run signoff/cluster.toml` on run
cluster-20 (frozen RTL, flow at commit fb7f5ea; run 18's where the table
names it) or from the project's scripts and the flow's reports where the
table says so.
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
  routing to M7 without a router violation and GDS, with DRC, LVS, routing,
  the levels, clocks (slew and port-register skew) and IR drop passing in
  its full `signoff run` (run 20); every hop between spine, bend and tiles
  closes in flat timing at SS and FF in both modes in run 18, and all but
  one (tile (2,0) into the crossing, -4.7 ps at SS) in run 20.
  The row 3 bend, which held run 17's worst misses, now has 533 ps of setup
  and 39.5 ps of hold from the spine at SS (run 18).

### Open
- The cluster's sign-off misses (run 20), each in `signoff/pending` with
  its figure: setup at SS (-76.7 ps, 99 endpoints), hold at FF (-0.7 ps,
  two scan inputs), 80 slew misses at SS, 281 scan inputs behind clock
  gates that are held off in every mode, and the record row.
- Setup at SS on the port paths: 74 endpoints from `fab_out_ready` into
  the output register (worst -46.2 ps; -20.9 ps in run 18). The fabric takes
  355 ps of the 889, the signal fans out to 128 enables, and the budget
  counts from the mean clock arrival, which the balance raised from 558.1
  to 600.3 ps at SS; with 5% of variation on each side, the worst path's
  budget starts from 638 ps (the reference register, late) and its capture
  register is at 550 ps (early). The other worst paths drive 25 to
  33 fF from AND3 gates at 220 to 325 ps of slew: the extracted nets are
  heavier than the global route's estimate even with 20% margins.
- Flat skew: 100.8 ps at SS against 100 ps (tiles' flops 639.4 to 711.6 ps,
  spine registers 610.8 to 663.6 ps), 62.7 ps at FF (run 20). The balance
  works on estimated parasitics and planned 40.1 ps; run 18 without it had
  158.1 ps and 106.4 ps. The tiles' flops alone spread over 72.2 ps at SS,
  of which the tiles' own trees give up to 48 ps (their slow view's
  insertion runs from 190.2 to 238.5 ps); spine and tiles then need to meet
  within the remaining 50 ps on extracted parasitics, which the ECO's
  balance would do.
- The post-route ECO stage (`flow/cluster/eco.tcl`) balances the tree on
  extracted parasitics, removes hold buffers from failing setup paths and
  repairs slew, setup and hold, but routes the whole design again (about
  1 h 25 min of detailed routing now), so it has not been run to the end
  on a frozen-RTL layout. A trial that kept the untouched wires (run 19)
  ran its incremental global route, but detailed routing started with
  666,593 violations and would not have ended sooner.
- Clock latency: the tiles' flops and the spine's registers meet at about
  650 to 780 ps at SS, because the matched tree from the north-edge clock
  port to twelve pins spread over 450 x 360 um takes 540 ps.
- `make signoff` last ran from an empty build folder on run 17 (4 h 57 min,
  exit 1 on the cluster's sign-off and the four flat timing runs, every
  other own check passing). Runs 18 and 20 were built with
  `make cluster-final` from run 17's placement and checked with the same
  commands as `make signoff` runs (`signoff run` in full, the flat timing
  runs, the cluster's layout checks and scan shift simulation); run 20 ran
  in a second working tree of the repository with run 18's stage stamps.
  With the clock fixes the cluster's global route takes 7 to 12 min and its
  detailed routing 1 h 25 min. The tile's checks could run beside the
  cluster's build rather than after it.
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
commit b9c8d92 (28 min). Other targets:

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
