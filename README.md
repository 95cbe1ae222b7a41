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
and a four-row, three-column tile array (`COLUMNS` is 3).

![floorplan of run cluster-39, 526.61 x 365.04 um: twelve tiles, the spine with its six SRAMs, and the notch](doc/cluster_layout.png)

## Status

Both levels were built from an empty build folder in this state: the tile
as run tile-12 and the cluster as run cluster-39 (`runs/cluster-39-rebuild.rst`),
with the compute flags' handshakes, the ring outputs from their registers,
the `rst_n` gate of the fabric ports timed as a fabric path and the tile's
shift mode timing every register. The tile's full sign-off of this state is
SIGNOFF PASS with 27 checks passed and its record row (2db741f). Run cluster-39's full sign-off,
`signoff run signoff/cluster.toml --record`, is SIGNOFF PASS with 29 checks
passed and its record row, at 9531a2f's pending list; the tile's run is read by
its levels check. Flat timing closes every path in both modes at SS and FF
but misses the 100 ps flat clock spread at SS (105.7 ps), and the
hierarchical comparison and the hand-off model's check stand open below.

| target | limit | measured | commit, run |
|---|---|---|---|
| step cycles (`bench_step_cycles`) | at most 2,150 | 2,137 | 103f8c2, `signoff run --only bench`; tile-12 |
| lookup round trip, farthest tile | at most 12 cycles | 9 (tile (3,2); 7 in row 0) | 27f6a9f, `tb/check_lookup.py` |
| tile setup at SS, 889 ps, 27 ps uncertainty, 5% OCV | 0 ps | +0.9 ps | 2db741f, tile-12 |
| tile hold at FF, 8 ps uncertainty | 0 ps | +0.7 ps, on scan_en in shift at its -30 ps budget (+8.6 ps on every other path) | 2db741f, tile-12 |
| tile utilization, outline | 58%; at most 12,400 um2 | 58.0% placed, 62.5% routed; 12,191 um2 | 2db741f, tile-12 |
| tile IR drop, DRC, LVS, routing, equivalence, gate simulation | 1.0%; clean | clean, every item passes | 2db741f, tile-12 |
| tile cells | 22,000 estimated | 54,714 logic cells | 2db741f, tile-12 |
| mutants, coverage | 85% and 70%; 90% | tile 100% and 95%; cluster: every mutant in the changed modules caught, 2 survivors as before (`u_output.push_row[5]`, an operand buffer's read pointer bit, whose conditions `make check-survivors` watches); 100% of lines and branches | 2db741f, tile-12; 103f8c2, `signoff run --only mutants` |
| cluster setup at SS | 0 ps | +17.7 ps in func (`u_output.fab_out_data[63]`), +2,372 ps in shift; every setup item of sign-off passes | afd123c, cluster-39 |
| cluster hold at FF | 0 ps | +3.2 ps in both modes (`g_port[2].u_port.coef_data[10]` SI), after the swap stage took seven hold buffers, an inverter and four scan registers to RVT | afd123c, cluster-39 |
| cluster slew, capacitance, clock slew at TT | Liberty's limits, the tile views' bounds; 60 ps | every electrical and clock item of sign-off passes (280 hop buffers at tile inputs over 80 ps and 13 clock twins from the post-route ECO) | afd123c, cluster-39 |
| cluster port-register skew | 44 ps | passes (sign-off's clocks check, 16 of 16 items) | afd123c, cluster-39 |
| cluster IR drop (static), power | 2.0%; reported | passes; 87.3 mW for the workload at TT | afd123c, cluster-39 |
| cluster DRC, LVS, routing | clean | clean | afd123c, cluster-39 |
| cluster global route | no overflow | none, 10% derating | afd123c, cluster-39 |
| cluster outline, channels | at most 195,000 um2; at most 10 um | 192,233 um2; 6.05 to 9.67 um | afd123c, cluster-39 |
| cluster SLVT share | at most 25% | 13.62% | afd123c, cluster-39, `make check-layout-cluster` |
| scan chains of the cluster | every chain shifts | 40 of 40 | afd123c, cluster-39, `scripts/scan_shift.py` |
| clocked registers, constrained endpoints, `rst_n` to the fabric ports timed | every mode of both levels | every item passes | 2388cf1, `make check-mode-timing` (placed tile, synthesized cluster) |
| every tile hop, flat; compute-domain skew, flat | 0 ps; 100 ps | every hop and the whole design close in func and shift at SS (setup +0.9 ps inside tile (2,0), hold +9.1 ps) and at FF (hold +3.2 ps); skew 105.7 ps at SS (a miss), 68.7 ps at FF | afd123c, cluster-39, `scripts/flat_timing.sh` |
| hierarchical against flat slack | within 5 ps | optimistic by up to 14.9 ps setup and 65.4 ps hold at SS (5,465 of 10,630 paths beyond 5 ps), 10.2 and 36.4 ps at FF; the worst hold hops keep over 300 ps of slack | afd123c, cluster-39, `make check-hier-flat` |

Runs and their records are in `runs/`, sign-off's record rows in
`runs/signoff.csv`.

### Closed
- Both levels' RTL, testbench, model, mutants and coverage; the tile and
  run cluster-39 signed off (SIGNOFF PASS with record rows).
- The compute flags reach STATUS by handshake at every gap and `ring_clk`
  phase (bench run `flags`); the ring outputs change only at `ring_clk`
  edges and the fabric ports' reset gate is a timed path (bench run
  `reset_edges`, `make check-mode-timing`).
- Scan port constraints by mode with a structural proof, every exception
  listed with its proof, one port budget reference, tile views at input
  transition bounds, calibrated estimates, a post-route ECO that keeps
  unchanged wires, hold by threshold swaps to RVT after routing.
- Hand-off views with checks (`doc/handoff.rst`), pin map, integration
  notes.

### Open (`signoff/pending`)
- Flat compute-domain skew at SS: 105.7 ps against 100 ps on run 39 (tile
  flops 635.1 to 721.1 ps, spine flops 615.4 to 669.0 ps).
- Hierarchical against flat slack on run 39: up to 14.9 ps setup and
  65.4 ps hold optimistic at SS, the tile views' nominal checks and single
  latest clock-to-output arcs (`runs/tile-view-derates.rst`).
- The hand-off Liberty model: 508 of 535 port checks within 5 ps of a
  netlist session, the largest +24.9 ps (`fab_in_data[120]` hold), and the
  committed flat port paths it is compared with come from run 34.
- Cluster size above the estimate: 29,212 spine cells against 24,000, tiles
  54,714 against 22,000 (the estimate is the specification's).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model tests, the bench with coverage, the survivor probes, the
mutants, the flow through placement with its checks and `signoff run --early`
on both levels, and `make check-mode-timing` with its bad inputs (passed in a fresh clone with an empty HOME at ed9c11c, 58 min; later commits change documents, the run records and the pending list).

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on each, and every own check (hours) |
| `make tile-final`, `make cluster-final` | one level from `rtl/` through routing and GDS; the cluster's post-route ECO (`post_route_eco.tcl`) and threshold swaps (`vt_swap.tcl`, `vt_apply.tcl`) are stages of it |
| `make cluster-34` | run cluster-34, the last cluster signed off before this flow, from its own commit's tree in `build/cluster-34/src`; `signoff/cluster_eco.toml` signs it off at commit af0f84f (later commits name the new flag handshake in the shared crossing list) |
| `make handoff`, `make check-handoff`, `make check-handoff-bad` | the hand-off views of both levels in `build/handoff` (`doc/handoff.rst`), their checks and the checks' bad copies |
| `make pin-map`, `make check-pin-map`, `make check-pin-map-bad` | `doc/pin_map.rst` from the routed layout, its check and bad copies |
| `make check-scan-ports`, `make check-scan-ports-bad` | the structural proof behind the func-mode false path on the scan inputs |
| `make check-mode-timing`, `make check-mode-timing-bad` | every register clocked and every endpoint constrained in both modes of both levels, and `rst_n`'s paths to the fabric ports timed |
| `make check-hier-flat`, `make check-hier-flat-bad` | hierarchical sign-off slack against flat timing at every tile boundary |
| `make check-survivors`, `make check-bench-bad` | the survivors' condition probes; the bench on RTL copies with one defect each |
| `make check-layout-tile`, `make check-layout-cluster`, `make check-layout-bad` | the layout checks and their bad inputs |
| `make bench`, `make mutants`, `make early`, `make model-test`, `make cases` | parts of sign-off while working; the reference model's tests and cases |

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts in `/opt/orfs/flow` with the ASAP7 platform, Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, git, GNU patch
and Python 3 with pytest (`.ci/run` installs pytest and patch if they are
missing).
