#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME=${CHECKS_FLOW:-${FLOW_HOME:-/opt/orfs/flow}}
results=build/fdt_dec/results/asap7/fdt_dec/base
placed=${FAULT_PLACED_DB:-$results/3_place.odb}
clocked=${FAULT_CTS_DB:-$results/4_cts.odb}
routed=${FAULT_ROUTED_DB:-$results/6_final.odb}
top=${FAULT_TOP_DB:-build/fdt_top/results/asap7/fdt_top/base/3_place.odb}
work=build/checks_own/faults
rm -rf "$work"
mkdir -p "$work"
tested=check
clean_failure='FAIL|MISS'
source tests/faults/verdicts.sh

odb_check() {
    local stem=$1 db=$2 script=$3
    run "$stem" env CHECK_DB="$db" openroad -no_splash -exit -threads 1 "$script"
}

sta_check() {
    local stem=$1 views=$2 clocks=$3 script=$4 spef=${5:-$2/fdt_dec.spef} sdc=${6:-constraints/fdt_dec.sdc}
    run "$stem" env CHECK_LEVEL=fdt_dec CHECK_MODE=func CHECK_CORNER=SS CHECK_CLOCKS="$clocks" \
        CHECK_NETLIST="$views/fdt_dec.v" CHECK_SPEF="$spef" CHECK_SDC="$sdc" CHECK_OUT="$stem.out" \
        sta -no_splash -threads 1 -exit "$script"
}

plant_odb() {
    local fault=$1 db=$2 out=$3
    shift 3
    env FAULT="$fault" FAULT_IN="$db" FAULT_OUT="$out" "$@" \
        openroad -no_splash -exit -threads 1 tests/faults/own_checks_plant.tcl > "$out.plant.log" 2>&1
}

# Netlist and parasitics of a database into a folder; a database that is missing or unreadable
# leaves no views, and every test that reads them fails
write_views() {
    local db=$1 out=$2
    if ! CHECK_DB="$db" CHECK_OUT="$out" openroad -no_splash -exit -threads 1 \
        scripts/checks/write_views.tcl > "$out.log" 2>&1; then
        echo "no views from $db: $(tail -1 "$out.log")"
    fi
}

# Every capacitance of one net in a copy of a SPEF file, multiplied
scale_net() {
    local spef=$1 net=$2 factor=$3 out=$4
    awk -v net="$net" -v factor="$factor" '
        /^\*D_NET / { inside = ($2 == net); section = "" }
        inside && /^\*(CONN|CAP|RES|END)/ { section = $1 }
        inside && section == "*CAP" && NF >= 3 && $1 ~ /^[0-9]+$/ { $NF = $NF * factor; found = 1 }
        { print }
        END { if (!found) exit 1 }' "$spef" > "$out"
}

# VIEWS
# A database that is missing or unreadable fails every test that needs it.
for kind in placed clocked; do
    db=$placed
    [ $kind = clocked ] && db=$clocked
    write_views "$db" "$work/$kind"
done

# SLVT SHARE
odb_check "$work/slvt_clean" "$placed" scripts/checks/slvt_share.tcl
plant_odb slvt "$placed" "$work/slvt.odb"
odb_check "$work/slvt_planted" "$work/slvt.odb" scripts/checks/slvt_share.tcl
expect_caught slvt_share "SLVT CHECK FAILED" "$work/slvt_clean" "$work/slvt_planted"

# ROUTED LAYERS
[ -f "$routed" ] || echo "no routed database $routed"
odb_check "$work/layer_clean" "$routed" scripts/checks/outline_layers.tcl
plant_odb layer "$routed" "$work/layer.odb" FAULT_LAYER=M7
odb_check "$work/layer_planted" "$work/layer.odb" scripts/checks/outline_layers.tcl
expect_caught routed_layer "above M6" "$work/layer_clean" "$work/layer_planted"

# OUTLINE
# The top's die cut to a quarter of its height. A placed top has no routing to check, so
# only the outline finding is compared.
odb_check "$work/outline_clean" "$top" scripts/checks/outline_layers.tcl
plant_odb outline "$top" "$work/outline.odb"
odb_check "$work/outline_planted" "$work/outline.odb" scripts/checks/outline_layers.tcl
if ! grep -q " outline .*ratio" "$work/outline_clean.log" || grep -q "FAIL: outline ratio" "$work/outline_clean.log"; then
    verdict FAIL top_outline "the outline fails or is not read without the fault"
elif [ "$(cat "$work/outline_planted.status")" -ne 0 ] && grep -q "FAIL: outline ratio" "$work/outline_planted.log"; then
    verdict PASS top_outline "$(grep -m1 "FAIL: outline ratio" "$work/outline_planted.log")"
else
    verdict FAIL top_outline "the quartered die did not fail the outline"
fi

# FLAT TIMING
# half_phase loaded with about a picofarad, which its output buffer cannot drive in time
sta_check "$work/flat_clean" "$work/placed" ideal scripts/checks/flat_timing.tcl
scale_net "$work/placed/fdt_dec.spef" half_phase 3000 "$work/flat_heavy.spef"
sta_check "$work/flat_planted" "$work/placed" ideal scripts/checks/flat_timing.tcl "$work/flat_heavy.spef"
expect_caught flat_slow_output "MISS" "$work/flat_clean" "$work/flat_planted"

# A SPEF file that lost the net of one output: the session refuses it
awk '/^\*D_NET / { skip = ($2 == "half_phase") } !skip { print } /^\*END/ { skip = 0 }' \
    "$work/placed/fdt_dec.spef" > "$work/flat_short.spef"
sta_check "$work/flat_short" "$work/placed" ideal scripts/checks/flat_timing.tcl "$work/flat_short.spef"
expect_caught flat_missing_parasitics "loaded drivers have no parasitics" "$work/flat_clean" "$work/flat_short"

# A partition netlist with a cell that no library defines: the session refuses to time it
mkdir -p "$work/unknown"
sed '0,/SDFHx1_ASAP7_75t_L /s//SDFHx9_ASAP7_75t_L /' "$work/placed/fdt_dec.v" > "$work/unknown/fdt_dec.v"
sta_check "$work/flat_unknown" "$work/unknown" ideal scripts/checks/flat_timing.tcl "$work/placed/fdt_dec.spef"
expect_caught flat_unknown_cell "does not link whole" "$work/flat_clean" "$work/flat_unknown"

# The kit's clock gates read as they are, in copies of the session scripts. Shift mode then
# leaves every register behind a gate without a clock, and the session must refuse to pass.
mkdir -p "$work/kit_gates"
cp scripts/checks/flat_timing.tcl "$work/kit_gates/"
sed '/set library \[ungated_copy \$library\]/d' scripts/checks/flat_session.tcl > "$work/kit_gates/flat_session.tcl"
flat_shift() {
    local stem=$1 scripts=$2
    run "$stem" env CHECK_LEVEL=fdt_dec CHECK_MODE=shift CHECK_CORNER=SS CHECK_CLOCKS=ideal \
        CHECK_NETLIST="$work/placed/fdt_dec.v" CHECK_SPEF="$work/placed/fdt_dec.spef" CHECK_SDC=constraints/fdt_dec.sdc \
        CHECK_OUT="$stem.out" sta -no_splash -threads 1 -exit "$scripts/flat_timing.tcl"
}
flat_shift "$work/flat_shift_clean" scripts/checks
if [ "$(diff scripts/checks/flat_session.tcl "$work/kit_gates/flat_session.tcl" | grep -c '^<')" -ne 1 ]; then
    verdict FAIL flat_kit_clock_gates "the kit's reading was not planted in the copy of flat_session.tcl"
else
    flat_shift "$work/flat_kit_gates" "$work/kit_gates"
    expect_caught flat_kit_clock_gates "register inputs are timed against no clock in shift" \
        "$work/flat_shift_clean" "$work/flat_kit_gates"
fi

# FLAT TIMING AT THE TOP
# The partition's divider state net loaded 30,000 times over, in the parasitics that the
# top session reads under each partition's instance path. Shift mode passes without it.
write_views "$top" "$work/top"
top_check() {
    local stem=$1 spef=$2
    run "$stem" env CHECK_LEVEL=fdt_top CHECK_MODE=shift CHECK_CORNER=SS CHECK_CLOCKS=ideal \
        CHECK_NETLIST="$work/top/fdt_top.v" CHECK_SPEF="$work/top/fdt_top.spef" \
        CHECK_PART_NETLIST="$work/placed/fdt_dec.v" CHECK_PART_SPEF="$spef" CHECK_OUT="$stem.out" \
        sta -no_splash -threads 1 -exit scripts/checks/flat_timing.tcl
}
top_check "$work/top_clean" "$work/placed/fdt_dec.spef"
scale_net "$work/placed/fdt_dec.spef" half_state 30000 "$work/top_heavy.spef"
top_check "$work/top_planted" "$work/top_heavy.spef"
expect_caught flat_partition_net "MISS.*u_dec" "$work/top_clean" "$work/top_planted"

# CAPTURE FIFO WRITE SLOT
# One SRAM data pin moved onto a rising-edge packer register, so a falling-edge clk_half
# register feeds no SRAM and the write slot exception would cover it
fifo_slot() {
    run "$1" env FLOW_HOME="$FLOW_HOME" FAULT_TOP_DB="$top" FAULT_PLANT="$2" FAULT_MODE="${3:-flow}" \
        FAULT_DEC_LIB=build/fdt_dec/views/fdt_dec_slow.lib \
        openroad -no_splash -exit -threads 1 tests/faults/fifo_slot_sdc.tcl
}
fifo_slot "$work/fifo_slot_clean" 0
fifo_slot "$work/fifo_slot_planted" 1
expect_caught fifo_slot_exception "takes clk_half's falling edge but feeds no SRAM" \
    "$work/fifo_slot_clean" "$work/fifo_slot_planted"

# SCAN INPUTS OUTSIDE SHIFT
# One scan flop's scan enable moved onto a functional register output, so the functional mode's
# false path to the scan inputs would cover a scan input that the flop can take
fifo_slot "$work/scan_enable_clean" 0 func
fifo_slot "$work/scan_enable_planted" 2 func
expect_caught scan_input_exception "scan enables not held at 0 by scan_en" \
    "$work/scan_enable_clean" "$work/scan_enable_planted"

# CLOCK INSERTION
# The clock port's net loaded 200 times over
sta_check "$work/clock_clean" "$work/clocked" propagated scripts/checks/clock_tree.tcl
scale_net "$work/clocked/fdt_dec.spef" clk_core 200 "$work/clock_heavy.spef"
sta_check "$work/clock_planted" "$work/clocked" propagated scripts/checks/clock_tree.tcl "$work/clock_heavy.spef"
expect_caught clock_insertion "^insertion clk_core .* MISS" "$work/clock_clean" "$work/clock_planted"

# One register's clock pin taken off its clock net in a copy of the tree's database
plant_odb unclocked "$clocked" "$work/unclocked.odb"
write_views "$work/unclocked.odb" "$work/unclocked"
sta_check "$work/clock_unclocked" "$work/unclocked" propagated scripts/checks/clock_tree.tcl
expect_caught clock_unclocked_register "register inputs are timed against no clock" "$work/clock_clean" "$work/clock_unclocked"
# The same views through copies of the scripts without the session's guard on untimed register
# inputs, so that the clock check's own row must catch the register
mkdir -p "$work/no_guard"
cp scripts/checks/clock_tree.tcl "$work/no_guard/"
sed '/fail_now "\[llength \$untimed_pins\] register inputs are timed against no clock/d' \
    scripts/checks/flat_session.tcl > "$work/no_guard/flat_session.tcl"
if [ "$(diff scripts/checks/flat_session.tcl "$work/no_guard/flat_session.tcl" | grep -c '^<')" -ne 1 ]; then
    verdict FAIL clock_unclocked_row "the guard was not taken out of the copy of flat_session.tcl"
else
    sta_check "$work/clock_no_guard_clean" "$work/clocked" propagated "$work/no_guard/clock_tree.tcl"
    sta_check "$work/clock_no_guard" "$work/unclocked" propagated "$work/no_guard/clock_tree.tcl"
    expect_caught clock_unclocked_row "^sinks reached by no clock .* MISS" "$work/clock_no_guard_clean" "$work/clock_no_guard"
fi

# CROSSINGS
# A setup multicycle from clk_core to clk_half, and one inside clk_core and a hold multicycle
# from clk_core to clk_half without a written reason
sta_check "$work/crossing_clean" "$work/placed" ideal scripts/checks/crossings.tcl
cp constraints/fdt_dec.sdc "$work/crossing_multicycle.sdc"
cat >> "$work/crossing_multicycle.sdc" <<'SDC'
# Message lanes are read every second core cycle.
set_multicycle_path -setup 2 -from [get_clocks clk_core] -to [get_clocks clk_half]
SDC
sta_check "$work/crossing_multicycle" "$work/placed" ideal scripts/checks/crossings.tcl \
    "$work/placed/fdt_dec.spef" "$work/crossing_multicycle.sdc"
expect_caught crossing_multicycle "forbidden exception between related clocks" \
    "$work/crossing_clean" "$work/crossing_multicycle"
cp constraints/fdt_dec.sdc "$work/crossing_unexplained.sdc"
echo 'set_multicycle_path -setup 2 -from [get_clocks clk_core] -to [get_clocks clk_core]' >> "$work/crossing_unexplained.sdc"
sta_check "$work/crossing_unexplained" "$work/placed" ideal scripts/checks/crossings.tcl \
    "$work/placed/fdt_dec.spef" "$work/crossing_unexplained.sdc"
expect_caught crossing_unexplained "reason: none written" "$work/crossing_clean" "$work/crossing_unexplained"
cp constraints/fdt_dec.sdc "$work/crossing_hold_unexplained.sdc"
echo 'set_multicycle_path -hold 1 -start -from [get_clocks clk_core] -to [get_clocks clk_half]' >> "$work/crossing_hold_unexplained.sdc"
sta_check "$work/crossing_hold_unexplained" "$work/placed" ideal scripts/checks/crossings.tcl \
    "$work/placed/fdt_dec.spef" "$work/crossing_hold_unexplained.sdc"
expect_caught crossing_hold_unexplained "reason: none written" "$work/crossing_clean" "$work/crossing_hold_unexplained"

# A false path from clk_half to clk_core, named by its clocks, then by the cells at its ends,
# in func and in shift, where the ends are told apart by the divider mux they sit behind
cp constraints/fdt_dec.sdc "$work/crossing_false.sdc"
cat >> "$work/crossing_false.sdc" <<'SDC'
# Message lanes are read only once the top has taken them.
set_false_path -from [get_clocks clk_half] -to [get_clocks clk_core]
SDC
sta_check "$work/crossing_false" "$work/placed" ideal scripts/checks/crossings.tcl \
    "$work/placed/fdt_dec.spef" "$work/crossing_false.sdc"
expect_caught crossing_false_path "forbidden exception between related clocks" \
    "$work/crossing_clean" "$work/crossing_false"
cp constraints/fdt_dec.sdc "$work/crossing_cells.sdc"
cat >> "$work/crossing_cells.sdc" <<'SDC'
# Message lanes are read only once the top has taken them.
set_false_path -from [get_cells {u_out.msg_data*}] -to [get_cells {u_extract.*}]
SDC
sta_check "$work/crossing_cells" "$work/placed" ideal scripts/checks/crossings.tcl \
    "$work/placed/fdt_dec.spef" "$work/crossing_cells.sdc"
expect_caught crossing_false_cells "forbidden exception between related clocks" \
    "$work/crossing_clean" "$work/crossing_cells"
shift_check() {
    local stem=$1 sdc=$2
    run "$stem" env CHECK_LEVEL=fdt_dec CHECK_MODE=shift CHECK_CORNER=SS CHECK_CLOCKS=ideal \
        CHECK_NETLIST="$work/placed/fdt_dec.v" CHECK_SPEF="$work/placed/fdt_dec.spef" CHECK_SDC="$sdc" \
        CHECK_OUT="$stem.out" sta -no_splash -threads 1 -exit scripts/checks/crossings.tcl
}
shift_check "$work/crossing_shift_clean" constraints/fdt_dec.sdc
shift_check "$work/crossing_shift_cells" "$work/crossing_cells.sdc"
expect_caught crossing_shift_false_cells "forbidden exception between related clocks" \
    "$work/crossing_shift_clean" "$work/crossing_shift_cells"

summary
