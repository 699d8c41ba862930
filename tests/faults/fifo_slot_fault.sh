#!/usr/bin/env bash
# The FIFO write slot monitor (tb/fdt_fifo_slot_monitor.sv, bound into each capture FIFO),
# the assertion behind the capture FIFO's hold exception in constraints/fdt_top.sdc, run with
# the top's bench on the RTL as it stands, every test, and on two copies with a planted fault
# each, capture_burst: the FIFO's slot phase decoded from the wrong count bit, so that the SRAM
# requests change at every core edge (planted_slot), and the write data selected by the
# packer's current bank in place of the registered write bank, so that it may change at the
# edge of its write (planted_data). The clean runs must pass and compare writes; each planted
# run must fail with the monitor's message. All three build the bench with Verilator.
# Usage: fifo_slot_fault.sh [OUT]   (default build/faults/fifo_slot)
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/faults/fifo_slot}
rm -rf "$out"
mkdir -p "$out/clean" "$out/planted_slot/rtl" "$out/planted_data/rtl"

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/fdt_top.json) || exit 1
source scripts/sim/verilator.sh
bench=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" designs/fdt_top.json) || exit 1
tests=$(python3 -c "import json, sys; print(' '.join(a.split('=')[1] for a in json.load(open(sys.argv[1]))['bench']['plusargs'] if a.startswith('+test=')))" designs/fdt_top.json) || exit 1
[ -n "$tests" ] || { echo "FAIL fifo_slot: no test listed for the bench"; exit 1; }

for variant in planted_slot planted_data; do
    cp $files "$out/$variant/rtl/"
done
plant() {
    local variant=$1 edit=$2 fifo=$out/$1/rtl/fdt_capture_fifo.sv
    sed -i "$edit" "$fifo"
    if cmp -s "$fifo" rtl/fdt_capture_fifo.sv; then
        echo "FAIL fifo_slot: the fault of $variant was not planted (fdt_capture_fifo.sv changed?)"
        exit 1
    fi
}
plant planted_slot 's/read_phase  <= ~qtr_count\[1\];/read_phase  <= ~qtr_count[0];/'
plant planted_data 's/assign sram_wdata = write_bank ?/assign sram_wdata = word_bank ?/'

build_and_run() {
    local variant=$1 dir=$out/$1 run_tests=$2
    local rtl=$files
    if [ -d "$dir/rtl" ]; then
        rtl=""
        for f in $files; do rtl="$rtl $dir/rtl/$(basename "$f")"; done
    fi
    if ! verilator_build "$dir" fdt_tb 2 --timescale 1ns/1ps $rtl $bench tb/fdt_fifo_slot_monitor.sv; then
        echo "build failed" > "$dir/run.log"
        return
    fi
    : > "$dir/run.log"
    for test in $run_tests; do
        echo "=== $test" >> "$dir/run.log"
        timeout 900 "$dir/obj/fdt_tb" +test=$test >> "$dir/run.log" 2>&1
        echo "exit $?" >> "$dir/run.log"
    done
}

build_and_run clean "$tests" &
build_and_run planted_slot capture_burst &
build_and_run planted_data capture_burst &
wait

status=0
clean=$out/clean/run.log
passes=$(grep -c "^BENCH PASS$" "$clean")
count=$(echo $tests | wc -w)
slots=$(awk '/^FIFO SLOT .* with a write/ {for (i = 2; i <= NF; i++) {if ($i == "falling") edges += $(i - 1); if ($i == "with") writes += $(i - 1)}}
             END {print edges + 0, writes + 0}' "$clean")
writes=${slots#* }
if grep -q "build failed" "$clean" || [ "$passes" -ne "$count" ]; then
    echo "FAIL fifo_slot: $passes of $count tests pass on the RTL as it stands: $(grep -m1 -E 'BENCH (FAIL|ERROR)|FIFO SLOT ERROR|%Error|build failed' "$clean")"
    status=1
elif grep -q "FIFO SLOT ERROR" "$clean"; then
    echo "FAIL fifo_slot: $(grep -m1 'FIFO SLOT ERROR' "$clean")"
    status=1
elif [ "$writes" -eq 0 ]; then
    echo "FAIL fifo_slot: the clean runs compared no FIFO write"
    status=1
else
    echo "PASS fifo_slot clean: $count tests, ${slots% *} falling edges compared, $writes with a write"
fi
for variant in planted_slot planted_data; do
    planted=$out/$variant/run.log
    if ! grep -q "FIFO SLOT ERROR" "$planted"; then
        echo "FAIL fifo_slot: the monitor passes with the fault of $variant: $(grep -m1 -E 'BENCH|%Error|build failed' "$planted")"
        status=1
    else
        echo "PASS fifo_slot $variant: $(grep -m1 'FIFO SLOT ERROR' "$planted")"
    fi
done
exit $status
