#!/bin/bash
# Runs the landing checks, two function checks beside the bank flow, and ends with a count
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "== $name: pass"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "== $name: FAIL"
        tail -n 40 "$out/$name.log"
    fi
}

verdict() {
    grep -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$1" >/dev/null
}

# function checks at both levels, in the background
(
    signoff run signoff/smu_bank.toml --only lock,design,bench,mutants,coverage -j 4 --out "$out/bank-function" >"$out/bank-function.txt" 2>&1
    echo $? >"$out/bank-function.rc"
) &
bank_function=$!
(
    signoff run signoff/kaolin_smu.toml --only lock,design,bench,mutants,coverage -j 4 --out "$out/top-function" >"$out/top-function.txt" 2>&1
    echo $? >"$out/top-function.rc"
) &
top_function=$!

# generated cases up to date
step cases make -C model cases-check

# bank through global placement, with its checks
step bank-flow make bank-ci
step floorplan make bank-check-floorplan
step floorplan-bad make bank-check-floorplan-bad
step xprop make check-xprop
step scan-shift make check-scan-bank
step slvt make check-slvt-bank
step bank-early signoff run signoff/smu_bank.toml --early build/bank/place/smu_bank.odb -j 4 --out "$out/bank-early"

# top netlist against its constraints
step top-synth make top-synth
step top-early signoff run signoff/kaolin_smu.toml --early build/top/synth/kaolin_smu.v -j 4 --out "$out/top-early"

wait $bank_function $top_function
for level in bank top; do
    cat "$out/$level-function.txt"
    if [ "$(cat "$out/$level-function.rc")" = 0 ] && verdict "$out/$level-function.txt"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $level-function"
    fi
done

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
