#!/usr/bin/env bash
# Every level from a clean checkout to GDS, then sign-off on each level and the own checks.
#
# The two levels run side by side. The partition's LEF for the top is the same at every stage of
# its flow (flow/scripts/partition_lef.tcl), so the top is synthesized and placed on views from
# the partition's own floorplan, its tree is built on the partition's tree-stage views, and both
# happen while the partition is routed. The top's hold step and everything after it run on the
# routed views (the top's ECO and final stages first find the two LEFs the same). Threads: the
# partition's flow 8 and the top's 7; the partition's sign-off 4 beside the top's detailed
# route, ECO and final stage at 11.
set -u
cd "$(dirname "$0")/.."

logs=build/full
mkdir -p "$logs"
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
TREE_VIEWS=$PWD/build/fdt_dec/views_cts

partition_lane() {
    step dec-tree "" make -C flow/fdt_dec place cts NUM_CORES=6 LAYOUT_CORES=8
    step dec-tree-views "dec-tree" make -C flow/fdt_dec views FDT_VIEW_STAGE=4_cts VIEWS="$TREE_VIEWS" LAYOUT_CORES=1
    step dec-gds "dec-tree" make -C flow/fdt_dec route shift-hold final views LAYOUT_CORES=8
    step dec-signoff "dec-gds" signoff run signoff/fdt_dec.toml -j 4 --out build/signoff/dec-full
}

top_lane() {
    step top-place "" make -C flow/fdt_top abstract flow FDT_DEC_VIEWS="$PWD/build/fdt_top/abstract" NUM_CORES=7
    step top-tree "top-place dec-tree-views" make -C flow/fdt_top tree FDT_DEC_VIEWS="$TREE_VIEWS" NUM_CORES=7
    step top-global "top-tree dec-gds" make -C flow/fdt_top hold-cts global-route FDT_DEC_VIEWS="$DEC_VIEWS" NUM_CORES=7
    step top-detail "top-global" make -C flow/fdt_top detail-route FDT_DEC_VIEWS="$DEC_VIEWS" NUM_CORES=11
    step top-gds "top-detail dec-gds" make -C flow/fdt_top eco final FDT_DEC_VIEWS="$DEC_VIEWS" NUM_CORES=11
    step top-signoff "top-gds dec-signoff" signoff run signoff/fdt_top.toml -j 8 --out build/signoff/top-full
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
