#!/bin/bash
# Four-state reset check of the cluster RTL in Icarus
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/verif/xprop
cells=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=tests/xprop/eam_cluster_xprop_tb.v

self_test=0
case "${1:-}" in
    "") ;;
    --self-test) self_test=1 ;;
    *) echo "usage: scripts/check_xprop.sh [--self-test]" >&2; exit 2 ;;
esac

fail() {
    echo "XPROP ERROR: $*" >&2
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$cells" ] || fail "no cell models at $cells"
[ -f "$bench" ] || fail "no bench at $bench"
rm -rf $build
mkdir -p $build

# The kit models only the RVT cell, so its ICG is renamed to the LVT name the RTL uses.
awk '/^`timescale/ && !scale { print; scale = 1 }
     /^module ICGx1_ASAP7_75t_R / { cell = 1 }
     /^primitive altos_latch / && !latch { inside = 1; latch = 1 }
     cell || inside { print }
     /^endmodule/ { cell = 0 }
     /^endprimitive/ { inside = 0 }' "$cells" | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > $build/icg_lvt.v
grep -q '^module ICGx1_ASAP7_75t_L' $build/icg_lvt.v || fail "ICGx1_ASAP7_75t_R not found in $cells"
grep -q '^primitive altos_latch' $build/icg_lvt.v || fail "altos_latch not found in $cells"

mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("designs/cluster.json"))["files"]))')
[ ${#design[@]} -gt 0 ] || fail "designs/cluster.json lists no files"

# run NAME RTL_FOLDER: builds the bench on that RTL and runs it idle and with fab_out stalled
run() {
    local name=$1
    local folder=$2
    local sources=()
    local file
    for file in "${design[@]}"; do
        sources+=("$folder/$(basename "$file")")
    done
    iverilog -g2005 -s eam_cluster_xprop_tb -o $build/$name.vvp \
        $bench "${sources[@]}" sim/fakeram_256x128.v $build/icg_lvt.v > $build/$name.build.log 2>&1 \
        || { cat $build/$name.build.log >&2; fail "$name does not build"; }
    local result=0
    local plusarg
    for plusarg in "" "+stalled"; do
        local log=$build/$name${plusarg:+.${plusarg#+}}.log
        timeout 600 vvp -n $build/$name.vvp $plusarg > $log 2>&1
        local status=$?
        local last
        last=$(grep '^XPROP \(PASS\|FAIL\)' $log | tail -n 1)
        echo "$name ${plusarg:-idle}: ${last:-no output} (exit $status)"
        if [ $status -ne 0 ] || [ "$last" != "XPROP PASS" ]; then
            grep '^XPROP unknown' $log | head -n 5
            result=1
        fi
    done
    return $result
}

# copy of the RTL with one line deleted from FILE
broken_copy() {
    local name=$1
    local file=$2
    local line=$3
    mkdir -p $build/$name
    cp rtl/*.v $build/$name/
    [ "$(grep -c -F "$line" $build/$name/$file)" = 1 ] || fail "'$line' is not found exactly once in $file"
    grep -v -F "$line" rtl/$file > $build/$name/$file
}

status=0
run rtl rtl || status=1

if [ $self_test = 1 ]; then
    # each copy keeps one control register unknown after reset, so the check must fail
    broken_copy no_order_reset spine_output.v "order_count <= 5'd0;"
    broken_copy no_config_reset spine_crossing.v "seen_config <= 1'b0;"
    for name in no_order_reset no_config_reset; do
        if run $name $build/$name; then
            echo "SELF-TEST FAIL: $name shows no unknown output"
            status=1
        else
            echo "SELF-TEST $name fails as it must"
        fi
    done
fi

if [ $status = 0 ]; then
    echo "XPROP CHECK PASS"
else
    echo "XPROP CHECK FAIL"
fi
exit $status
