#!/usr/bin/env bash
# Every level from a clean checkout to GDS, then sign-off on each level and the own checks.
#
# Two lanes run side by side, on 15 threads at most at any time:
#   partition: placement, tree, the tree stage's views, route, scan shift ECO, GDS and routed
#              views, then its sign-off
#   top:       the partition's floorplan-level abstract, then synthesis, floorplan and placement
#              on it; the tree and global route on the partition's tree-stage views; detailed
#              route once the partition is routed; the timing ECO and GDS on the routed views
# The abstract written at the partition's floorplan obstructs every layer up to M6 over the
# whole partition, as the routed view does, and its pins are the floorplan's, so the top's
# database holds the LEF of the routed view (sign-off's macros check compares them).
set -u
cd "$(dirname "$0")/.."

logs=build/full
mkdir -p "$logs"
rm -f "$logs/results"
: > "$logs/results"

# A step runs only when every step it needs has passed; a step of the other lane that has
# not ended yet is waited for.
outcome() {
    sed -n "s/^\(pass\|fail\) $1 .*/\1/p" "$logs/results" | head -1
}
step() {
    local name=$1 needs=$2
    shift 2
    for need in $needs; do
        while [ -z "$(outcome "$need")" ]; do
            sleep 30
        done
        if [ "$(outcome "$need")" != pass ]; then
            echo "fail $name (not run: $need did not pass)" >> "$logs/results"
            return
        fi
    done
    local start=$SECONDS result=fail
    if "$@" > "$logs/$name.log" 2>&1; then
        result=pass
    fi
    echo "$result $name ($((SECONDS - start)) s)" >> "$logs/results"
}

DEC_VIEWS=$PWD/build/fdt_dec/views
DEC_TREE_VIEWS=$PWD/build/fdt_dec/views_cts
TOP_ABSTRACT=$PWD/build/fdt_top/abstract

partition_lane() {
    step dec-place "" make -C flow/fdt_dec place NUM_CORES=6
    step dec-cts "dec-place" make -C flow/fdt_dec cts LAYOUT_CORES=8
    step dec-tree-views "dec-cts" make -C flow/fdt_dec views VIEWS="$DEC_TREE_VIEWS" FDT_VIEW_STAGE=4_cts LAYOUT_CORES=1 &
    step dec-gds "dec-cts" make -C flow/fdt_dec route shift-hold final views LAYOUT_CORES=8
    step dec-signoff "dec-gds" signoff run signoff/fdt_dec.toml -j 4 --out build/signoff/dec-full
    wait
}

top_lane() {
    step top-abstract "" make -C flow/fdt_top abstract NUM_CORES=2
    step top-place "top-abstract" make -C flow/fdt_top flow FDT_DEC_VIEWS="$TOP_ABSTRACT" NUM_CORES=6
    step top-global-route "top-place dec-tree-views" make -C flow/fdt_top cts global-route \
        FDT_DEC_VIEWS="$DEC_TREE_VIEWS" NUM_CORES=7
    step top-route "top-global-route dec-gds" make -C flow/fdt_top detail-route FDT_DEC_VIEWS="$DEC_TREE_VIEWS" NUM_CORES=11
    step top-gds "top-route" make -C flow/fdt_top eco final FDT_DEC_VIEWS="$DEC_VIEWS" NUM_CORES=11
    step top-signoff "top-gds" signoff run signoff/fdt_top.toml -j 8 --out build/signoff/top-full
}

partition_lane &
top_lane &
wait

# OWN CHECKS AND SIMULATIONS
step checks "dec-gds top-gds" make -k -j3 checks
step sim "dec-gds top-gds" make sim-own unit SIM_DEC_DB=build/fdt_dec/results/asap7/fdt_dec/base/6_final.odb \
    SIM_TOP_DB=build/fdt_top/results/asap7/fdt_top/base/6_final.odb

cat "$logs/results"
grep -h -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$logs"/*signoff.log || true
! grep -q "^fail" "$logs/results"
