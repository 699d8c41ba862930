#!/usr/bin/env bash
# The top's partition LEF gate (make -C flow/fdt_top same-lef), which the ECO and final stages
# run first. Clean: the top's floorplan, built on the partition LEF written at its floorplan,
# against the placed partition's views (another stage of another run, so the LEF must not
# depend on the stage). Planted: the same views with one obstruction edge moved 0.1 um.
set -u
cd "$(dirname "$0")/../.."
top_work=${LEF_TOP_WORK:-$PWD/build/fdt_top}
views=${LEF_VIEWS:-$PWD/build/fdt_dec/views}
work=build/checks_lef
rm -rf "$work"
mkdir -p "$work/planted"
tested=gate
clean_failure='FDT:|differ|No such file'
source tests/faults/verdicts.sh

same_lef() {
    local stem=$1 views=$2
    run "$stem" make --no-print-directory -C flow/fdt_top same-lef WORK="$top_work" FDT_DEC_VIEWS="$views"
}

if [ -s "$views/fdt_dec.lef" ]; then
    cp "$views/fdt_dec.lef" "$work/planted/"
    # The first obstruction rectangle's west edge, 0 um on the die edge, moved inside
    sed -i '0,/^ *RECT  0 0 /s//     RECT  0.1 0 /' "$work/planted/fdt_dec.lef"
    if cmp -s "$views/fdt_dec.lef" "$work/planted/fdt_dec.lef"; then
        verdict FAIL lef_gate_other_lef "no obstruction starting on the die edge to move in $views/fdt_dec.lef"
    else
        same_lef "$work/clean" "$views"
        same_lef "$work/planted" "$PWD/$work/planted"
        expect_caught lef_gate_other_lef "^FDT: the top was built on another partition LEF" "$work/clean" "$work/planted"
    fi
else
    verdict FAIL lef_gate_other_lef "no partition LEF in $views"
fi
summary
