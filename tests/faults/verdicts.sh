# Verdicts of the fault tests, sourced by each script. The script names what it tests in
# tested (check or generator) and what marks a failure of the clean run in clean_failure.
passed=0
failed=0

verdict() {
    local outcome=$1 name=$2 detail=$3
    echo "$outcome $name: $detail"
    if [ "$outcome" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

run() {
    local stem=$1
    shift
    "$@" > "$stem.log" 2>&1
    echo $? > "$stem.status"
}

# What is tested must pass on the clean input, then fail with the message on the planted one
expect_caught() {
    local name=$1 message=$2 clean=$3 planted=$4
    if [ "$(cat "$clean.status")" -ne 0 ]; then
        verdict FAIL "$name" "the $tested fails without the fault: $(grep -m1 -E "$clean_failure" "$clean.log")"
    elif [ "$(cat "$planted.status")" -eq 0 ]; then
        verdict FAIL "$name" "the $tested passes with the fault"
    elif ! grep -q -- "$message" "$planted.log"; then
        verdict FAIL "$name" "the $tested failed without '$message': $(grep -m1 -E 'FAIL|Error' "$planted.log")"
    else
        verdict PASS "$name" "$(grep -m1 -- "$message" "$planted.log" | sed 's/  */ /g')"
    fi
}

# The count, and the exit status of the script
summary() {
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
}
