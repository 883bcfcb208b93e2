#!/bin/bash
# make signoff: both levels from a clean checkout to GDS, the sign-off at each level, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-steps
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
        tail -n 20 "$out/$name.log"
    fi
}

# An OPEN verdict, with every miss on the pending list, exits 0 and lets the
# next level go on, but only SIGNOFF PASS is signed off.

# bank: layout, views, sign-off
step bank-layout make bank-eco bank-views
step bank-signoff signoff run signoff/smu_bank.toml -j "${SIGNOFF_THREADS:-6}"

# top: layout against the routed bank's views, sign-off
step top-layout make top-gds TOP_BANK_VIEWS=routed
step top-signoff signoff run signoff/kaolin_smu.toml -j "${SIGNOFF_THREADS:-6}"

# the project's own checks
step xprop make check-xprop
step scan-bank make check-scan-bank
step scan-top make check-scan-top
step slvt-bank make check-slvt-bank SLVT_BANK_DB=build/bank/final/smu_bank.odb
step slvt-top make check-slvt-top SLVT_TOP_DB=build/top/final/kaolin_smu.odb
step floorplan-bank make bank-check-floorplan
step floorplan-top make check-top-floorplan
step trunk-bank make check-trunk-bank
step trunk-top make check-trunk-top
step clock-slew-bank make check-clock-slew-bank
step clock-slew-top make check-clock-slew-top
step ir-sum make check-ir-sum
step flat-timing make check-flat-timing

tail -n 1 "$out/bank-signoff.log" "$out/top-signoff.log"
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
