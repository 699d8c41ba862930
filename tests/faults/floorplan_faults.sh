#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
db=${1:-build/fdt_top/results/asap7/fdt_top/base/3_place.odb}
config=${2:-flow/fdt_top/config.mk}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect_failure() {
    local fault=$1 message=$2
    if ! FAULT=$fault FAULT_IN=$db FAULT_OUT=$work/$fault.odb \
        openroad -no_splash -exit tests/faults/floorplan_faults.tcl > "$work/$fault.plant.log" 2>&1; then
        echo "FAIL $fault: the fault could not be planted"
        tail -3 "$work/$fault.plant.log"
        failed=$((failed + 1))
        return
    fi
    CHECK_DB=$work/$fault.odb CHECK_CONFIG=$config \
        openroad -no_splash -exit scripts/check_floorplan.tcl > "$work/$fault.check.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$message" "$work/$fault.check.log"; then
        echo "PASS $fault: $(grep -m1 "$message" "$work/$fault.check.log")"
        passed=$((passed + 1))
    else
        echo "FAIL $fault: the check exited $status without '$message'"
        failed=$((failed + 1))
    fi
}

expect_failure orientation "only R0 and MY are allowed"
expect_failure rising_register "not a falling-edge scan flop"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
