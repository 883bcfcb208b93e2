#!/bin/bash
# make signoff: both levels from a clean checkout to GDS, the sign-off at each level, then the project's own checks
# Steps that read only a finished level run beside the next level's layout
# or sign-off; each step leaves its log and its result in build/signoff-steps.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-steps
mkdir -p "$out"
rm -f "$out"/*.result

step() {
    local name=$1
    shift
    echo "== $name: $* ($(date -u +%H:%M))"
    if "$@" >"$out/$name.log" 2>&1; then
        if grep -q '^SIGNOFF OPEN' "$out/$name.log"; then
            echo open >"$out/$name.result"
            echo "== $name: open ($(date -u +%H:%M))"
        else
            echo pass >"$out/$name.result"
            echo "== $name: pass ($(date -u +%H:%M))"
        fi
    else
        echo FAIL >"$out/$name.result"
        echo "== $name: FAIL ($(date -u +%H:%M))"
        tail -n 20 "$out/$name.log"
    fi
}

# An OPEN verdict, with every miss on the pending list, exits 0 and lets the
# next level go on, but only SIGNOFF PASS is signed off, so the step counts
# as open and make signoff fails.

# bank: layout and views
step bank-layout make bank-eco bank-views

# bank: sign-off and the checks of the bank alone, beside the top's layout
{
    step bank-signoff signoff run signoff/smu_bank.toml -j "${SIGNOFF_THREADS:-6}"
    step xprop make check-xprop
    step scan-bank make check-scan-bank
    step slvt-bank make check-slvt-bank SLVT_BANK_DB=build/bank/final/smu_bank.odb
    step trunk-bank make check-trunk-bank
    step clock-slew-bank make check-clock-slew-bank
} &
bank_checks=$!

# top: layout against the routed bank's views
step top-layout make top-gds TOP_BANK_VIEWS=routed

# top: sign-off, and beside it the checks that read only the layouts. The
# bank's floorplan check names its placement stage, whose stamp no other make
# may write at the same time, so it waits for the top's layout.
{
    step floorplan-bank make bank-check-floorplan
    step scan-top make check-scan-top
    step slvt-top make check-slvt-top SLVT_TOP_DB=build/top/final/kaolin_smu.odb
    step floorplan-top make check-top-floorplan
    step trunk-top make check-trunk-top
} &
top_checks=$!
step top-signoff signoff run signoff/kaolin_smu.toml -j "${SIGNOFF_THREADS:-6}"
wait "$bank_checks" "$top_checks"

# checks that read both levels' sign-off runs
step clock-slew-top make check-clock-slew-top
step ir-sum make check-ir-sum
step flat-timing make check-flat-timing

tail -n 1 "$out/bank-signoff.log" "$out/top-signoff.log"
passed=$(grep -l '^pass' "$out"/*.result | wc -l)
failures=$(grep -l '^FAIL' "$out"/*.result | xargs -r -n 1 basename | sed 's/\.result$//' | tr '\n' ' ')
failed=$(grep -l '^FAIL' "$out"/*.result | wc -l)
opened=$(grep -l '^open' "$out"/*.result | wc -l)
[ -n "$failures" ] && echo "failed: $failures"
echo "$passed passed, $opened open, $failed failed"
[ "$failed" = 0 ] && [ "$opened" = 0 ]
