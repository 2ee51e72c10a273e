#!/bin/bash
# Runs a detailed route and stops it when its markers diverge: a pass ending with more markers
# than the first pass, or any progress line over LIMIT markers.
# usage: route_watch.sh LOG LIMIT COMMAND...  (LIMIT 0 sets no ceiling)
set -u
log=$1
limit=$2
shift 2

# The tool writes its progress to a pipe or file in blocks, so the run is started with line
# buffering and in a session of its own, which is killed as a whole.
setsid stdbuf -oL -eL "$@" > "$log" 2>&1 &
job=$!

first=""
reason=""
while IFS= read -r line; do
  case $line in
    *"Number of violations = "*)
      count=${line##*= }
      count=${count%.}
      echo "route_watch: pass markers $count"
      if [ -z "$first" ]; then
        first=$count
      elif [ "$count" -gt "$first" ]; then
        reason="$count markers after a pass, over the first pass's $first"
        break
      fi
      ;;
    *"Completing "*" with "*" violations."*)
      count=${line##*with }
      count=${count%% *}
      if [ "$limit" -gt 0 ] && [ "$count" -gt "$limit" ]; then
        reason="$count markers in a pass, over the ceiling of $limit"
        break
      fi
      ;;
  esac
done < <(tail -n +1 -F --pid=$job "$log" 2>/dev/null)

if [ -n "$reason" ]; then
  echo "route_watch: stopped, $reason" | tee -a "$log" >&2
  kill -TERM -- -$job 2>/dev/null
  sleep 5
  kill -KILL -- -$job 2>/dev/null
  wait $job
  exit 1
fi
wait $job
