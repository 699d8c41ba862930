#!/usr/bin/env bash
# Builds and runs one unit test from tests/unit with Verilator, against the top's RTL list.
# Usage: unit.sh NAME OUT
set -euo pipefail
name=$1
out=$2/$name
source "$(dirname "$0")/verilator.sh"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/fdt_top.json)
mkdir -p "$out"

if ! verilator_build "$out" "$name" 4 tb/macros/fakeram7_256x256.sv tb/macros/fakeregfile_128x64.sv \
        $files "tests/unit/$name.sv"; then
    grep -i "%Error" "$out/build.log" | head -10
    echo "FAIL $name: build failed, see $out/build.log"
    exit 1
fi

# Each test prints a line ending in PASS as its verdict.
status=0
timeout 600 "$out/obj/$name" > "$out/run.log" 2>&1 || status=$?
grep -E "PASS|FAIL|ERROR|Error" "$out/run.log" | head -20
if [ "$status" -ne 0 ] || grep -qE "FAIL|ERROR|%Error" "$out/run.log" || ! grep -qE "^([A-Z]+ )?PASS$" "$out/run.log"; then
    echo "FAIL $name (exit $status), see $out/run.log"
    exit 1
fi
