# Turku-FC

Turku-FC is the embedded-atom force cluster of a wafer-scale molecular-dynamics
processor, in ASAP7 at 1.125 GHz (889 ps). Twelve atom tiles (`eam_tile`,
hardened once, four rows of three) each evaluate their atom's pairs against
256 candidates a step, in a density pass and a force pass. A spine streams the
candidates from two neighbour-list SRAMs, serves spline lookups from four
table SRAMs, evaluates the embedding function between the passes and returns
F' records and force words on 128-bit valid/ready fabric streams.
Configuration arrives over a register ring on its own clock.

![floorplan of run cluster-39, 526.61 x 365.04 um: twelve tiles, the spine with its six SRAMs, and the notch](doc/cluster_layout.png)

## Status

Both levels are signed off, built from an empty build folder: the tile as
run tile-12 (SIGNOFF PASS, 27 checks, 2db741f) and the cluster as run
cluster-39 (SIGNOFF PASS, 29 checks, layout of afd123c), each with its record
row in `runs/signoff.csv`. Three of the project's own checks still fail (Open).

| target | limit | measured | commit, run |
|---|---|---|---|
| step cycles | at most 2,150 | 2,137 | 103f8c2, bench |
| lookup round trip | at most 12 cycles | 9 | 27f6a9f, `tb/check_lookup.py` |
| tile setup at SS, hold at FF | 0 ps | +0.9 ps; +0.7 ps (`scan_en` in shift) | 2db741f, tile-12 |
| tile outline, utilization | at most 12,400 um2; 58% | 12,191 um2; 58.0% placed | 2db741f, tile-12 |
| tile IR, DRC, LVS, equivalence, gate sim | 1.0%; clean | pass | 2db741f, tile-12 |
| mutants, coverage | 85% and 70%; 90% | pass; 2 survivors watched by `make check-survivors` | 2db741f, 103f8c2 |
| cluster setup at SS | 0 ps | +17.7 ps | afd123c, cluster-39 |
| cluster hold at FF | 0 ps | +3.2 ps, both modes | afd123c, cluster-39 |
| cluster slew, capacitance, clock slew, port skew | limits; 60 ps; 44 ps | pass | afd123c, cluster-39 |
| cluster IR drop, power | 2.0%; reported | pass; 87.3 mW | afd123c, cluster-39 |
| cluster DRC, LVS, routing, overflow | clean | clean | afd123c, cluster-39 |
| cluster outline, channels, SLVT | 195,000 um2; 10 um; 25% | 192,233 um2; 9.67 um; 13.62% | afd123c, cluster-39 |
| scan chains | every chain shifts | 40 of 40 | afd123c, cluster-39 |
| registers clocked, endpoints constrained | every mode, both levels | pass | 2388cf1, `make check-mode-timing` |
| flat timing, every hop | 0 ps | pass, SS and FF, both modes | afd123c, cluster-39 |
| flat compute-domain skew | 100 ps | 105.7 ps at SS, 68.7 ps at FF | afd123c, cluster-39 |
| hierarchical against flat | within 5 ps | up to 14.9 ps setup, 65.4 ps hold at SS | afd123c, cluster-39 |

Run records are in `runs/` (this state: `runs/cluster-39-rebuild.rst`).

### Closed
- RTL, testbench, reference model, mutants and coverage of both levels.
- The compute flags reach STATUS by handshake (bench run `flags`). The ring
  outputs change only at clock edges, and the fabric ports' reset gate is a
  timed path (bench run `reset_edges`, `make check-mode-timing`).
- Constraints by mode, every exception with its proof. Post-route ECO that
  keeps unchanged wires, and post-route hold fixes by RVT swaps.
- Hand-off views, pin map and integration notes in `doc/`.

### Open (`signoff/pending`)
- Flat clock spread at SS, 105.7 ps against 100 ps.
- Hierarchical slack optimistic against flat, from the tile views'
  nominal checks (`runs/tile-view-derates.rst`).
- `make check-handoff`: the cluster's slow model is within 5 ps of flat
  timing at 482 of 533 port checks at SS (worst +24.8 ps, a long input net
  that the model lumps; `doc/handoff.rst`).
- Cell counts above the specification's estimates: spine 29,212 against
  24,000, tile 54,714 against 22,000.

## Building and testing

`make ci` is the test command that `.ci/run` calls (passed in a fresh clone
with an empty HOME at 9f55fa4, 54 min). `make signoff` builds both levels to GDS and runs
sign-off and every own check (hours).

| target | what it does |
|---|---|
| `make tile-final`, `make cluster-final` | one level from `rtl/` to GDS, post-route ECO and swaps included |
| `make handoff`, `make pin-map` | hand-off views (`doc/handoff.rst`), `doc/pin_map.rst` |
| `make check-*`, `make check-*-bad` | own checks (scan ports, mode timing, hierarchical against flat, layout, hand-off, pin map, survivors, documents) and their bad inputs |
| `make bench`, `make mutants`, `make early` | parts of sign-off |
| `make cluster-34` | run cluster-34, the previously signed-off cluster; `signoff/cluster_eco.toml` signs it off at af0f84f |

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts in `/opt/orfs/flow` with the ASAP7 platform, Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, git, GNU patch
and Python 3 with pytest and docutils (`.ci/run` installs pytest, docutils
and patch if they are missing).
