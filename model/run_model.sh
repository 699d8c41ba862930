#!/bin/sh
set -eu

# EXPECT is "pass", or the text of the error that the run must find
[ $# -ge 4 ] || { echo "usage: run_model.sh BUILD NAME MODEL EXPECT [CONSTANT=VALUE ...]"; exit 1; }

build=$1
name=$2
model=$3
expect=$4
shift 4
threads=${THREADS:-2}

command -v rumur > /dev/null || { echo "$name: rumur is not installed (apt-get install rumur)"; exit 1; }
mkdir -p "$build"

# MODEL VARIANT
source="$build/$name.m"
cp "$model" "$source"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $constant : \)[^;]*;/\1$value;/" "$source"
    grep -q "^  $constant : $value;" "$source" || { echo "$name: constant $constant not found in $model"; exit 1; }
done

# VERIFIER
rumur --quiet --threads "$threads" --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# RUN, CUT AT FIVE MINUTES
start=$(date +%s)
set +e
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired.*/\1/p' "$build/$name.log" | tail -n 1)
rules=$(sed -n 's/^[[:space:]]*[0-9]* states, \([0-9]*\) rules fired.*/\1/p' "$build/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
    result="TIMEOUT"
elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        result="PASS"
    else
        result="FAIL"
    fi
else
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
        result="FOUND"
    else
        result="MISSED"
    fi
fi

printf '%-42s %-7s %-10s %-11s %4s s  %s\n' "$name" "$result" "${states:-none}" "${rules:-none}" "$seconds" "$expect" \
    | tee -a "$build/summary.txt"
[ "$result" = PASS ] || [ "$result" = FOUND ]
