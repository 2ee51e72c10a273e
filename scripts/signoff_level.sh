#!/usr/bin/env bash
# sign-off of the level on the final database: the signoff command, then the project's own
# checks that it does not make
# usage: scripts/signoff_level.sh BUILD_DIR
set -u
build=$1
out=$build/own
mkdir -p "$out"
status=0

step() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name ($out/$name.log)"
    status=1
  fi
}

step signoff signoff run signoff/fkh.toml -j "${NUM_THREADS:-4}" --out build/signoff/fkh
tail -n 1 "$out/signoff.log"
step scan_shift scripts/scan_shift.sh "$build/6_final.v" "$build/scan_chains.txt" "$out/scan_shift"
step xcheck scripts/xcheck.sh "$out/xcheck"
step floorplan env PLACED_DB="$build/3_1_place.odb" openroad -exit -no_init scripts/check_floorplan.tcl
step cell_shares env DB="$build/6_final.odb" openroad -exit -no_init scripts/cell_shares.tcl
step power scripts/power.sh "$build/6_final.v" "$build/6_final.odb" "$build/6_final.spef" "$out/power"
exit $status
