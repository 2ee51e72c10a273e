#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
export BUILD_DIR=${BUILD_DIR:-build/fkh}
export NUM_THREADS=${NUM_THREADS:-4}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export LIB_DIR=$BUILD_DIR/lib
placed=$BUILD_DIR/3_1_place.odb
logs=$BUILD_DIR/logs
status=0

make place || exit 1

# unconstrained endpoints, macros and supplies, in each mode
for mode in func shift; do
  MODE=$mode PLACED_DB=$placed openroad -exit -no_init -threads "$NUM_THREADS" \
    -log "$logs/ci_$mode.log" flow/ci_checks.tcl > /dev/null || status=1
  grep -E '^(PASS|FAIL|  )' "$logs/ci_$mode.log"
  grep -q '^PASS' "$logs/ci_$mode.log" || status=1
done

# constraints that match nothing, in the flow's own reads and in the checks above
unmatched=$(grep -hE '\[WARNING STA-[0-9]+\].*(not found|no valid objects)' \
  "$logs"/2_1_floorplan.log "$logs"/2_2_scan.log "$logs"/3_1_place.log "$logs"/ci_*.log)
if [ -n "$unmatched" ]; then
  echo "FAIL constraints that match nothing"
  echo "$unmatched" | sort -u | head -n 20
  status=1
else
  echo "PASS constraints match"
fi

# sign-off's early checks on the placed database
signoff run signoff/fkh.toml --early "$placed" --out build/signoff/early || status=1

# floorplan and scan targets
PLACED_DB=$placed openroad -exit -no_init -threads "$NUM_THREADS" -log "$logs/check_floorplan.log" \
  scripts/check_floorplan.tcl > /dev/null || status=1
grep -E '^(PASS|FAIL|OPEN|  |floorplan check)' "$logs/check_floorplan.log"
grep -q '^floorplan check' "$logs/check_floorplan.log" || status=1

exit "$status"
