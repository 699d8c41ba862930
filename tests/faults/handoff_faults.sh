#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
build=${HANDOFF_BUILD:-build/handoff}
work=$build/faults
rm -rf "$work"
mkdir -p "$work"
tested=generator
clean_failure='FAIL|NOT WRITTEN|ERROR'
source tests/faults/verdicts.sh

# CROSSING REPORT
# The partition alone, on the hand-off views already written, with a false path from clk_half
# to clk_core planted in a copy of its SDC.
crossings() {
    local stem=$1 sdc=$2
    run "$stem" make --no-print-directory -f scripts/handoff/handoff.mk crossing-report \
        -o handoff-views-fdt_dec -o handoff-views-fdt_top HANDOFF_BUILD="$build" CROSSING_LEVELS=fdt_dec \
        CROSSING_OUT="$stem.out" CROSSING_SDC_fdt_dec="$PWD/$sdc" HANDOFF_CROSSING_DOC="$PWD/$stem.rst" \
        HANDOFF_DEC_RUN="${HANDOFF_DEC_RUN:-unnamed}"
}
if [ -s "$build/fdt_dec/fdt_dec.v" ] && [ -s "$build/fdt_dec/fdt_dec.spef" ]; then
    crossings "$work/crossing_clean" constraints/fdt_dec.sdc
    cp constraints/fdt_dec.sdc "$work/crossing_false.sdc"
    cat >> "$work/crossing_false.sdc" <<'SDC'
# Message lanes are read only once the top has taken them.
set_false_path -from [get_clocks clk_half] -to [get_clocks clk_core]
SDC
    crossings "$work/crossing_false" "$work/crossing_false.sdc"
    expect_caught crossing_report_false_path "false or excepted crossing" "$work/crossing_clean" "$work/crossing_false"
else
    verdict FAIL crossing_report_false_path "no hand-off views of the partition in $build (make handoff-views-fdt_dec)"
fi

# DIVIDERS
# The top's /2 clock mux made inverting in a copy of the top netlist, which puts that divider
# one core cycle out of phase with the other five.
top=$build/fdt_top/fdt_top.v
partition=$build/fdt_dec/fdt_dec.v
if [ -s "$top" ] && [ -s "$partition" ]; then
    bash scripts/sim/kit_cells.sh "$work/cells"
    sed -E 's/^(\s*)AO22x[12]_ASAP7_75t_(R|L|SL)(\s+\\u_half_div\.u_clk_mux\.u_ao\s)/\1AOI22x1_ASAP7_75t_\2\3/' "$top" \
        > "$work/fdt_top_planted.v"
    planted=$(grep -cE '^\s*AOI22x1_ASAP7_75t_(R|L|SL)\s+\\u_half_div\.u_clk_mux\.u_ao\s' "$work/fdt_top_planted.v")
    if [ "$planted" -ne 1 ]; then
        verdict FAIL dividers_out_of_phase "the inverting mux was planted $planted times, not once"
    else
        run "$work/dividers_clean" env SIM_CELLS="$work/cells" bash scripts/handoff/dividers.sh "$top" "$partition" \
            "$work/dividers_clean.out" "fault test, clean"
        run "$work/dividers_planted" env SIM_CELLS="$work/cells" bash scripts/handoff/dividers.sh \
            "$work/fdt_top_planted.v" "$partition" "$work/dividers_planted.out" "fault test, top /2 inverted"
        expect_caught dividers_out_of_phase "DIVIDERS ERROR top /2 out of phase" "$work/dividers_clean" "$work/dividers_planted"
    fi
else
    verdict FAIL dividers_out_of_phase "no hand-off netlists in $build (make handoff-views-fdt_dec handoff-views-fdt_top)"
fi

# MISSING INPUTS
# The hand-off with a top database that does not exist stops before any session.
run "$work/missing_database" make --no-print-directory -f scripts/handoff/handoff.mk handoff \
    HANDOFF_BUILD="$build/missing" HANDOFF_TEXT="$work/missing_text" CHECK_TOP_DB="$PWD/$work/none/6_final.odb" \
    HANDOFF_DEC_RUN=unnamed HANDOFF_TOP_RUN=unnamed
if [ "$(cat "$work/missing_database.status")" -ne 0 ] && grep -q "FAIL: no database" "$work/missing_database.log"; then
    verdict PASS handoff_missing_database "$(grep -m1 "FAIL: no database" "$work/missing_database.log")"
else
    verdict FAIL handoff_missing_database "the hand-off did not stop on a missing database"
fi

summary
