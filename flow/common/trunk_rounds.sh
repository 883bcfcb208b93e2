#!/bin/bash
# Trunk check on a routed database, and sessions of flow/common/trunk_reroute.tcl
# until it passes. The last database is copied to the output only when the
# check passes on it.
# Usage: trunk_rounds.sh INPUT_DB OUTPUT_DB WORK_DIR SESSIONS
# Environment: CHECK_OPENROAD, ROUTE_OPENROAD, TRUNK_LAYERS, CLOCK_PORTS,
# TREE_BLOCKS (may be empty), HOLE_MARGINS, PIN_MARGIN, PIN_MARGIN_STEP,
# MIN_PIN_MARGIN, REGION_MARGIN, ROUTE_END_ITERATION
set -u
input=$1
output=$2
work=$3
sessions=$4
mkdir -p "$work"
rm -f "$work"/round_* "$work"/attempts

database=$input
for ((round = 0; ; round++)); do
  log=$work/round_${round}_check.log
  if CHECK_DB=$database $CHECK_OPENROAD scripts/check_trunk_layers.tcl > "$log" 2>&1; then
    grep '^check_trunk_layers' "$log"
    cp "$database" "$output"
    exit 0
  fi
  failed=$(grep -c '^FAIL' "$log")
  if [ "$failed" -eq 0 ] || ! grep -q '^Error: .*trunk shapes off' "$log"; then
    tail -n 5 "$log"
    echo "trunk_rounds: the trunk check did not run to its end on $database"
    exit 1
  fi
  nets=$(grep '^FAIL' "$log" | cut -d: -f1 | sort -u | wc -l)
  echo "trunk_rounds: round $round, $failed trunk shapes off $TRUNK_LAYERS on $nets nets"
  if [ "$round" -ge "$sessions" ]; then
    grep '^FAIL' "$log" | head -n 20
    echo "trunk_rounds: the trunk check still fails after $sessions sessions"
    exit 1
  fi
  next=$work/round_$((round + 1)).odb
  if ! STAGE_INPUT=$database STAGE_OUTPUT=$next CHECK_LOG=$log DRC_FILE=$work/round_$((round + 1))_drc.rpt ATTEMPTS_FILE=$work/attempts \
      $ROUTE_OPENROAD flow/common/trunk_reroute.tcl > "$work/round_$((round + 1)).log" 2>&1; then
    tail -n 20 "$work/round_$((round + 1)).log"
    exit 1
  fi
  grep '^trunk_reroute' "$work/round_$((round + 1)).log"
  database=$next
done
