#!/usr/bin/env bash
# Both levels to GDS, signoff run on each, and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
logs=$out/own
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
failed=0

note() {
    echo "$*" | tee -a "$summary"
}

# A build step must succeed before anything after it can be judged.
build() {
    local name=$1
    shift
    echo "== build $name"
    if ! "$@" > "$logs/build-$name.log" 2>&1; then
        note "FAIL build $name (see $logs/build-$name.log)"
        exit 1
    fi
}

# A check that fails is listed and the rest still run.
check() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        note "pass $name"
    else
        note "FAIL $name (see $logs/$name.log)"
        failed=1
    fi
}

# signoff run: only SIGNOFF PASS counts
level() {
    local name=$1
    signoff run "signoff/$name.toml" --out "$out/$name-full" > "$logs/signoff-$name.log" 2>&1
    local verdict
    verdict=$(grep -E '^SIGNOFF ' "$logs/signoff-$name.log" | tail -n 1)
    note "${verdict:-SIGNOFF ERROR $name: no verdict (see $logs/signoff-$name.log)}"
    if [[ "$verdict" != "SIGNOFF PASS"* ]]; then
        failed=1
    fi
}

build tile make tile-final tile-abstract
level tile
build cluster make cluster-final
level cluster

check xprop scripts/check_xprop.sh
check xprop-self-test scripts/check_xprop.sh --self-test
check lookup python3 tb/check_lookup.py
check scan-shift-tile python3 scripts/scan_shift.py --level tile
check scan-shift-cluster python3 scripts/scan_shift.py --level cluster
for corner in SS FF; do
    for mode in func shift; do
        check "flat-timing-$corner-$mode" env FLAT_TILE_RUN=$out/tile-full FLAT_CLUSTER_RUN=$out/cluster-full \
            scripts/flat_timing.sh "$corner" "$mode"
    done
done
check layout-tile make check-layout-tile
check layout-cluster make check-layout-cluster
check layout-bad make check-layout-bad

echo
cat "$summary"
exit "$failed"
