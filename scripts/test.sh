#!/usr/bin/env bash
# CI checks in five lanes side by side, with one summary line.
set -u
cd "$(dirname "$0")/.."

logs=build/checks
rm -rf "$logs" build/fdt_dec/views
mkdir -p "$logs"

# A step that fails stops its lane, and the steps after it are counted as failed.
run_lane() {
    local lane=$1
    shift
    local broken=""
    for step in "$@"; do
        if [ -n "$broken" ]; then
            echo "fail $step (not run: $broken failed)" >> "$logs/$lane.results"
            continue
        fi
        local start=$SECONDS
        if make --no-print-directory "$step" > "$logs/$step.log" 2>&1; then
            echo "pass $step ($((SECONDS - start)) s)" >> "$logs/$lane.results"
        else
            echo "fail $step ($((SECONDS - start)) s)" >> "$logs/$lane.results"
            broken=$step
        fi
    done
}

# LANES
# The top lane places the partitions from floorplan-level views of its own. The early lane
# waits for the top's netlist and for the placed partition's views, which the sign-off
# configuration names.
run_lane top top-abstract top-synth top-floorplan floorplan-faults dec-views-ready lef-faults &
run_lane early top-synth-ready dec-views-ready top-early &
# The bench lane holds both levels' bench and coverage and the partition's mutants, each
# a few minutes now that the top's bench compiles in about two.
# The top's synthesis sets CI's length, so the other three lanes run at a lower priority
# and each sign-off run keeps to its cores (SIGNOFF_JOBS, MUTANT_JOBS in the Makefile).
lower() {
    renice -n 5 "$BASHPID" > /dev/null
    run_lane "$@"
}
lower bench bench-top coverage-top bench-dec mutants-dec coverage-dec &
lower mutants mutants-top &
lower dec dec-place dec-views dec-check dec-early floorplan-check &
wait

# SUMMARY
passed=0
failed=0
for lane in top early bench dec mutants; do
    while read -r verdict rest; do
        echo "$verdict: $rest"
        if [ "$verdict" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            step=${rest%% *}
            if [ -f "$logs/$step.log" ]; then
                echo "---- last lines of $logs/$step.log"
                tail -n 40 "$logs/$step.log"
                echo "----"
            fi
        fi
    done < "$logs/$lane.results"
done
grep -h -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$logs"/*.log || true
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
