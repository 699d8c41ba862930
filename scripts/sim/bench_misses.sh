#!/usr/bin/env bash
# The top bench's listed misses (verification note, Misses), outside its twelve runs and CI:
# the hold list cases lag_overtake and lag_reuse with their default draw on both links, and
# the random load of bank_issue with the load seeds that fail it. The bench is built with
# Verilator as in the FIFO slot test, the cases run three at a time, and one line is printed
# per case with its verdict and the link counters that it reports. The script exits non-zero
# when any case fails, as every one does until the tracker pairs them exactly.
# Usage: bench_misses.sh [OUT]   (default build/verif/misses)
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/verif/misses}
rm -rf "$out"
mkdir -p "$out/runs"

# CASES
# Name and plusargs. The bank_issue load seeds are those of 1 to 96 that lose a lookup on a
# full hold list or bank queue, then those that drop a pair record at a bank record queue.
cases=(
    "lag_overtake|+test=lag_overtake"
    "lag_reuse|+test=lag_reuse"
)
for seed in 28 53 56 59 77 83 87 9 10 29 50 63; do
    cases+=("bank_issue_seed_$seed|+test=bank_issue +issue_seed=$seed")
done

# BUILD
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/fdt_top.json) || exit 1
bench=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" designs/fdt_top.json) || exit 1
source scripts/sim/verilator.sh
if ! verilator_build "$out" fdt_tb 3 --timescale 1ns/1ps $files $bench; then
    echo "FAIL bench-misses: the bench did not build ($out/build.log)"
    exit 1
fi

# RUNS
run_case() {
    local name=${1%%|*} args=${1#*|}
    local start=$SECONDS
    timeout 900 "$out/obj/fdt_tb" $args > "$out/runs/$name.log" 2>&1
    echo "exit $? seconds $((SECONDS - start))" >> "$out/runs/$name.log"
}
export -f run_case
export out
printf '%s\n' "${cases[@]}" | xargs -P 3 -I{} bash -c 'run_case "$1"' _ {}

# SUMMARY
failed=0
for entry in "${cases[@]}"; do
    name=${entry%%|*}
    log=$out/runs/$name.log
    seconds=$(sed -n 's/^exit [0-9]* seconds \([0-9]*\)$/\1/p' "$log")
    figures=$(sed -n -E 's/^note: (lag_[a-z]+ seed [0-9]+ flits [0-9]|bank_issue random load) link ([01])( over [0-9]+ core cycles)?: (PAIRS \+[0-9]+( of [0-9]+)?), UNMATCHED (\+[0-9]+), DISPLACED (\+[0-9]+), LOST (\+[0-9]+), REC_DROP (\+[0-9]+).*/link \2 \4, UNMATCHED \6, DISPLACED \7, LOST \8, REC_DROP \9/p' "$log" | paste -sd ';' | sed 's/;/; /g')
    where=$(sed -n -E 's/^note: .* link ([01]): the model loses ([0-9]+) lookups on a full bank queue and ([0-9]+) on a full hold list$/\1:\2:\3/p' "$log" |
            awk -F: '$2 + $3 > 0 {printf "%slink %s lost %s on a bank queue and %s on a hold list", sep, $1, $2, $3; sep = "; "}')
    if grep -q "^BENCH PASS$" "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    [ -n "$figures" ] || figures="no counters reported: $(grep -m1 -E 'BENCH (ERROR|FAIL)|%Error' "$log")"
    echo "$verdict $name (${seconds:-?} s): $figures${where:+ ($where)}"
    if [ "$verdict" = FAIL ]; then
        grep -m1 "BENCH ERROR" "$log" | sed 's/^/    first error: /'
    fi
done
echo "$failed of ${#cases[@]} listed misses fail (logs in $out/runs)"
[ "$failed" -eq 0 ]
