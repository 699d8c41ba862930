#!/usr/bin/env bash
# The bench's FIFO write slot monitor (tb/fdt_tb.sv), the assertion behind the capture FIFO's
# hold exception in constraints/fdt_top.sdc, run on the RTL as it stands and on two copies
# with a planted fault each: the FIFO's slot phase decoded from the wrong count bit, so that
# the SRAM requests change at every core edge (planted_slot), and the write data selected by
# the packer's current bank in place of the registered write bank, so that it may change at
# the edge of its write (planted_data). The clean run must pass and compare writes; each
# planted run must fail with the monitor's message. All three build the bench with Verilator.
# Usage: fifo_slot_fault.sh [OUT]   (default build/faults/fifo_slot)
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/faults/fifo_slot}
test=${FIFO_SLOT_TEST:-capture_burst}
rm -rf "$out"
mkdir -p "$out/clean/rtl" "$out/planted_slot/rtl" "$out/planted_data/rtl"

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/fdt_top.json) || exit 1
kit=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
cells="$kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
bench=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" designs/fdt_top.json) || exit 1

for variant in clean planted_slot planted_data; do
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
    local variant=$1 dir=$out/$1
    local rtl=""
    for f in $files; do rtl="$rtl $dir/rtl/$(basename "$f")"; done
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
            --timescale 1ns/1ps -j 2 --Mdir "$dir/obj" --top-module fdt_tb -o fdt_tb -Itb \
            $cells $rtl $bench > "$dir/build.log" 2>&1; then
        echo "build failed" > "$dir/run.log"
        return
    fi
    timeout 900 "$dir/obj/fdt_tb" +test=$test > "$dir/run.log" 2>&1
    echo "exit $?" >> "$dir/run.log"
}

build_and_run clean &
build_and_run planted_slot &
build_and_run planted_data &
wait

status=0
clean=$out/clean/run.log
writes=$(sed -n 's/^FIGURE fifo_slot_edges [0-9]* with a write \([0-9]*\)$/\1/p' "$clean")
if ! grep -q "^BENCH PASS$" "$clean"; then
    echo "FAIL fifo_slot: the bench does not pass on the RTL as it stands: $(grep -m1 -E 'BENCH|%Error|build failed' "$clean")"
    status=1
elif [ -z "$writes" ] || [ "$writes" -eq 0 ]; then
    echo "FAIL fifo_slot: the clean run compared no FIFO write"
    status=1
else
    echo "PASS fifo_slot clean: $(grep -m1 '^FIGURE fifo_slot_edges' "$clean")"
fi
for variant in planted_slot planted_data; do
    planted=$out/$variant/run.log
    if grep -q "^BENCH PASS$" "$planted"; then
        echo "FAIL fifo_slot: the bench passes with the fault of $variant"
        status=1
    elif ! grep -q "changed at the falling clk_half edge\|changed at a falling clk_half edge" "$planted"; then
        echo "FAIL fifo_slot: $variant failed without the monitor's message: $(grep -m1 -E 'BENCH|%Error|build failed' "$planted")"
        status=1
    else
        echo "PASS fifo_slot $variant: $(grep -m1 'changed at' "$planted")"
    fi
done
exit $status
