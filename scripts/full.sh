#!/usr/bin/env bash
# Every level from a clean checkout to GDS, then sign-off on each level and the own checks.
#
# The partition runs first. The top is built on the partition's routed views from synthesis on:
# the routed view's obstructions reach 0.427 um from the partition's west and east edges, where
# the floorplan-level abstract's start at 1.08 um, so a top placed on the abstract would hold a
# LEF other than the routed one (sign-off's macros check) and could route into the partition's
# edge wires. The partition's sign-off (4 threads) runs beside the top's flow (11 threads).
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

partition_lane() {
    step dec-gds "" make -C flow/fdt_dec gds NUM_CORES=6 LAYOUT_CORES=8
    step dec-signoff "dec-gds" signoff run signoff/fdt_dec.toml -j 4 --out build/signoff/dec-full
}

top_lane() {
    step top-route "dec-gds" make -C flow/fdt_top flow cts route FDT_DEC_VIEWS="$DEC_VIEWS" NUM_CORES=11
    step top-gds "top-route" make -C flow/fdt_top eco final FDT_DEC_VIEWS="$DEC_VIEWS" NUM_CORES=11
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
