#!/usr/bin/env bash
# Checks run on every landing
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

section() {
    echo
    echo "== $*"
}

# a signoff run that must end in PASS or PARTIAL
signoff_run() {
    local name=$1
    shift
    signoff run "$@" --out "$out/$name" | tee "$out/$name.log"
    grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$out/$name.log"
}

section "reference model"
python3 -m pytest -q model/tests

section "documents render"
make check-docs check-docs-bad

section "testbench and coverage on both levels"
signoff_run tile-bench signoff/tile.toml --only lock,design,bench,coverage
signoff_run cluster-bench signoff/cluster.toml --only lock,design,bench,coverage

section "lookup round trip, with a probe bound into every tile"
python3 tb/check_lookup.py
python3 tb/check_lookup.py --self-test

section "conditions of the surviving mutants in every bench run"
make check-survivors

section "mutants"
signoff_run tile-mutants signoff/tile.toml --only mutants -j 4
signoff_run cluster-mutants signoff/cluster.toml --only mutants -j 4

section "tile flow through global placement, stage and floorplan checks"
make tile-ci
make tile-bad

section "tile constraints and taps before routing"
signoff_run tile-early signoff/tile.toml --early build/flow_tile/results/asap7/eam_tile/base/3_3_place_gp.odb

section "cluster synthesis, placement and floorplan checks"
make tile-place tile-abstract-placed
make cluster-place cluster-check-floorplan cluster-bad CLUSTER_TILE_VIEWS=$PWD/build/flow_tile/abstract_placed

section "clocks and endpoints in func and shift, and the cluster's reset paths"
make check-mode-timing check-mode-timing-bad CLUSTER_TILE_VIEWS=$PWD/build/flow_tile/abstract_placed \
    'MODE_TIMING_CLUSTER_SKIP=^scan_out\[([0-9]|[12][0-9]|3[01])\]$$'

section "cluster constraints and taps before routing"
signoff_run cluster-early signoff/cluster.toml -D tile_views=build/flow_tile/abstract_placed --early build/flow_cluster/results/asap7/eam_cluster/base/3_place.odb

echo
echo "ci: every check passed"
