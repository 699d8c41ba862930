#!/usr/bin/env bash
# Usage: dividers.sh TOP_NETLIST PARTITION_NETLIST OUT LABEL
set -euo pipefail
top=$1
partition=$2
out=$3
label=$4
for file in "$top" "$partition"; do
    test -s "$file" || { echo "FAIL: missing netlist $file"; exit 1; }
done
test -n "${SIM_CELLS:-}" && ls "$SIM_CELLS"/*.v > /dev/null 2>&1 || { echo "FAIL: no cell models in SIM_CELLS"; exit 1; }
command -v convert > /dev/null || { echo "FAIL: missing tool convert (ImageMagick)"; exit 1; }
mkdir -p "$out"

# PROBES
# Every copy of each divider's clock mux, by the instance names that the SDC defines the
# divided clocks on. The tree builder may clone the top's muxes.
mux_names() {
    grep -oE '^\s*[A-Za-z0-9_]+\s+\\(clone_[0-9]+_)?u_(half|qtr)_div\.u_clk_mux\.u_ao\s' "$1" \
        | awk '{ print substr($2, 2) }' | sort -u
}
top_muxes=$(mux_names "$top")
partition_muxes=$(mux_names "$partition")
[ "$(echo "$partition_muxes" | grep -c half_div)" -eq 1 ] || { echo "FAIL: no single /2 clock mux in $partition"; exit 1; }
echo "$top_muxes" | grep -q half_div || { echo "FAIL: no /2 clock mux in $top"; exit 1; }
echo "$top_muxes" | grep -q qtr_div || { echo "FAIL: no /4 clock mux in $top"; exit 1; }
for k in 0 1 2 3; do
    grep -qE "^\s*fdt_dec\s+u_dec$k\s" "$top" || { echo "FAIL: no partition u_dec$k in $top"; exit 1; }
done

paths=()
labels=()
dividers=()
for k in 0 1 2 3; do
    paths+=("dut.u_dec$k.\\$partition_muxes .Y")
    labels+=("u_dec$k /2")
    dividers+=("$k")
done
for name in $top_muxes; do
    paths+=("dut.\\$name .Y")
    case $name in *half_div*) shown="top /2"; dividers+=(4) ;; *) shown="top /4"; dividers+=(5) ;; esac
    case $name in clone_*) shown="$shown (${name%%_u_*})" ;; esac
    labels+=("$shown")
done

probes=$out/fdt_divider_probes.svh
{
    echo "  localparam int PROBES = ${#paths[@]};"
    echo "  wire [PROBES-1:0] probe;"
    for index in "${!paths[@]}"; do
        echo "  assign probe[$index] = ${paths[$index]};"
    done
    echo "  integer probe_divider [PROBES];"
    echo "  initial begin"
    for index in "${!paths[@]}"; do
        echo "    probe_divider[$index] = ${dividers[$index]};"
    done
    echo "  end"
    echo "  task automatic probe_name(input integer p);"
    echo "    case (p)"
    for index in "${!paths[@]}"; do
        echo "      $index: \$write(\"${labels[$index]}\");"
    done
    echo "      default: \$write(\"?\");"
    echo "    endcase"
    echo "  endtask"
} > "$probes"

# RUN
status=0
bash scripts/sim/icarus.sh "$out/run.log" fdt_divider_tb DIVIDERS "+vcd=$out/run.vcd" -- \
    -DFDT_DIVIDER_PROBES "-I$out" "$SIM_CELLS"/*.v tb/macros/fakeram7_256x256.sv tb/macros/fakeregfile_128x64.sv \
    "$partition" "$top" tb/fdt_divider_tb.sv || status=$?

# EXCERPT
{
    echo "Reset simulation of the six dividers, $label"
    echo "netlists: $(realpath -s --relative-to=. "$top"), $(realpath -s --relative-to=. "$partition")"
    echo "commit: $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- tb scripts/handoff || echo ' with uncommitted changes')"
    echo
    grep -E "^(before|after|note|FIGURE|DIVIDERS)" "$out/run.log" || echo "(no result lines in the log)"
} > "$out/excerpt.txt"

# WAVEFORM
if [ -s "$out/run.vcd" ] && window=$(grep -oE "waveform window [0-9]+ to [0-9]+ ps" "$out/run.log"); then
    read -r start end <<< "$(echo "$window" | awk '{ print $3, $5 }')"
    signals=(--signal clk_core --signal core_rst_n --signal div_sync)
    for index in "${!labels[@]}"; do
        signals+=(--signal "probe[$index]=${labels[$index]}")
    done
    signals+=(--signal qtr_phase)
    python3 scripts/handoff/waveform.py "$out/run.vcd" "$out/dividers.mvg" --start "$start" --end "$end" \
        --title "Dividers through the strobe in core reset and the release, $label" "${signals[@]}"
    convert "mvg:$out/dividers.mvg" "PNG8:$out/dividers.png"
else
    echo "FAIL: no waveform window in $out/run.log"
    status=1
fi

cat "$out/excerpt.txt"
exit $status
