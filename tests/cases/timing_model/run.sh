#!/usr/bin/env bash
set -euo pipefail
case_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$case_dir/../../.." && pwd)
out=$root/build/timing_model
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export CASE_OUT=$out
threads=4

rm -rf "$out"
mkdir -p "$out/logs" "$out/views"

step() {
    local log=$1
    shift
    if ! "$@" > "$out/logs/$log.log" 2>&1; then
        echo "FAIL $log (log in $out/logs/$log.log)"
        tail -5 "$out/logs/$log.log"
        exit 1
    fi
}

openroad_step() {
    local log=$1 script=$2
    shift 2
    step "$log" env "$@" openroad -no_init -no_splash -threads $threads -exit "$case_dir/$script"
}

# PARTITION TO CLOCK TREE
step part_flow make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$case_dir/part_config.mk" \
    WORK_HOME="$out/part" NUM_CORES=$threads cts

# TOP SYNTHESIS
step top_synthesis make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$case_dir/top_config.mk" \
    WORK_HOME="$out/top" NUM_CORES=$threads do-yosys-canonicalize do-yosys

# PARTITION LEF AND NETLIST
openroad_step lef write_lef.tcl
openroad_step netlist write_netlist.tcl

# VIEWS
# name, database, clk_half defined, test_mode, clocks, scene
views=(
    "place-defined-0-ideal          3_place 1 0 ideal      -"
    "place-defined-0-propagated     3_place 1 0 propagated -"
    "tree-defined-0-ideal           4_cts   1 0 ideal      -"
    "tree-defined-0-propagated      4_cts   1 0 propagated -"
    "tree-defined-0-propagated-slow 4_cts   1 0 propagated slow"
    "tree-defined-1-propagated      4_cts   1 1 propagated -"
    "tree-undefined-0-propagated    4_cts   0 0 propagated -"
    "place-undefined-1-ideal        3_place 0 1 ideal      -"
    "tree-undefined-1-propagated    4_cts   0 1 propagated -"
)
for line in "${views[@]}"; do
    read -r name stage divided test_mode clocks scene <<< "$line"
    [ "$scene" = - ] && scene=
    openroad_step "view_$name" write_view.tcl VIEW_NAME=$name VIEW_STAGE=$stage VIEW_DIVIDED_CLOCK=$divided \
        VIEW_TEST_MODE=$test_mode VIEW_CLOCKS=$clocks VIEW_SCENE=$scene
done
step arcs python3 "$case_dir/arcs.py" "$out"/views/*.lib

# TOP CHECKS
tops=(tree-defined-0-propagated tree-undefined-1-propagated flat)
for view in "${tops[@]}"; do
    openroad_step "top_$view" check_top.tcl TOP_VIEW=$view
done

# SUMMARY
field() {
    local log=$1 pattern=$2 value
    value=$(sed -n "s/^$pattern: //p" "$log")
    if [ -z "$value" ]; then
        echo "FAIL no '$pattern' line in $log" >&2
        return 1
    fi
    echo "$value"
}

echo
printf '%-32s %s\n' view "msg_data arcs from clk_core"
for line in "${views[@]}"; do
    read -r name _ <<< "$line"
    count=$(python3 "$case_dir/arcs.py" --count msg_data clk_core "$out/views/$name.lib")
    printf '%-32s %s\n' "$name" "$count"
done

echo
printf '%-32s %-10s %-14s %-34s %s\n' "top with" inputs unconstrained setup hold
for view in "${tops[@]}"; do
    log=$out/logs/top_$view.log
    inputs=$(field "$log" 'receive inputs')
    unconstrained=$(field "$log" 'unconstrained receive inputs')
    setup=$(field "$log" 'receive setup')
    hold=$(field "$log" 'receive hold')
    printf '%-32s %-10s %-14s %-34s %s\n' "$view" "$inputs" "$unconstrained" "$setup" "$hold"
done
