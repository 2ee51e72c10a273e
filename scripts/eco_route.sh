#!/bin/bash
# Runs the detailed route of one ECO round under route_watch.sh. A route on a routed database
# can stop with DRT-1231 on a pin beside a new cell, on a net that the ECO did not touch. The
# pins so named are written to the round's access list, whose nets then lose their wires too,
# and the route runs again, three attempts at most.
# usage: eco_route.sh ROUND LOG LIMIT COMMAND...
set -u
round=$1
log=$2
limit=$3
shift 3
access=$BUILD_DIR/reports/5_3_eco_${round}_access.txt
rm -f "$access"

for attempt in 1 2 3; do
  if scripts/route_watch.sh "$log" "$limit" "$@"; then
    exit 0
  fi
  cp "$log" "$log.$attempt"
  pins=$(grep -o 'Pin [^ ]* does not have access point' "$log" | awk '{print $2}')
  if [ -z "$pins" ]; then
    echo "eco_route: round $round failed, and not on pin access ($log.$attempt)" >&2
    exit 1
  fi
  echo "eco_route: round $round attempt $attempt stopped on pin access: $pins" >&2
  echo "$pins" >> "$access"
done
echo "eco_route: round $round still stopped on pin access after three attempts" >&2
exit 1
