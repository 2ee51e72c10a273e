#!/usr/bin/env bash
# sign-off of the level on the final database: the signoff command, then the project's own
# checks that it does not make
# usage: scripts/signoff_level.sh BUILD_DIR
#   ECO=1 signs off the release 1.2 ECO in BUILD_DIR (signoff/fkh_eco.toml) instead of release 1.1,
#   whose folder BASE_DIR (default build/fkh) gives the netlist that the scan clock count must fail on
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

if [ "${ECO:-0}" = 1 ]; then
  config=signoff/fkh_eco.toml
  signoff_dir=build/signoff/fkh_eco
  rtl_dir=$build/rtl
  images=runs/img/eco
  run_name=${RUN_NAME:+${RUN_NAME}_eco}
else
  config=signoff/fkh.toml
  signoff_dir=build/signoff/fkh
  rtl_dir=
  images=runs/img
  run_name=${RUN_NAME:-}
fi
run_name=${run_name:-$(basename "$build")}
# The ECO's folder holds no Liberty copies: the make steps get the flow's (LIB_DIR from make).
lib_dir=${LIB_DIR:-$build/lib}
export LIB_DIR=$lib_dir

# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv, for a run that sets the record
step signoff signoff run "$config" -j "${NUM_THREADS:-4}" --out "$signoff_dir" ${SIGNOFF_RECORD:+--record}
tail -n 1 "$out/signoff.log"
step scan_shift scripts/scan_shift.sh "$build/6_final.v" "$build/scan_chains.txt" "$out/scan_shift"
step xcheck scripts/xcheck.sh "$out/xcheck" $rtl_dir
if [ "${ECO:-0}" = 1 ]; then
  # The ECO keeps release 1.1's floorplan, whose own check ran on release 1.1; sign-off's
  # frozen check compares every start cell's place in the ECO.
  echo "SKIP floorplan (the ECO keeps release 1.1's floorplan; its check runs on release 1.1)"
  step scan_clock_netlist scripts/eco_scan_clock.sh "$rtl_dir" "$out/scan_clock_netlist" "$build/6_final.v"
  # the same count must fail on release 1.1's netlist, whose key SRAMs are clocked in shift
  step scan_clock_netlist_bad bash -c '! scripts/eco_scan_clock.sh "$1" "$2" "$3"' _ "$rtl_dir" \
    "$out/scan_clock_netlist_bad" "${BASE_DIR:-build/fkh}/6_final.v"
else
  step floorplan env PLACED_DB="$build/3_1_place.odb" openroad -exit -no_init scripts/check_floorplan.tcl
fi
step cell_shares env DB="$build/6_final.odb" openroad -exit -no_init scripts/cell_shares.tcl
step gate_clock_slew env DB="$build/6_final.odb" SPEF="$build/6_final.spef" BUILD_DIR="$build" \
  openroad -exit -no_init scripts/gate_clock_slew.tcl
step power make -s power-reports BUILD_DIR="$build" LIB_DIR="$lib_dir" POWER_DIR="$out/power" RUN_NAME="$run_name"
if [ "${ECO:-0}" = 1 ]; then
  step key_sram_idle python3 scripts/key_sram_idle.py "$out/power/idle_srams.csv"
fi

# hand-off views on their bad inputs, and the IR maps from the sign-off run
step views_bad make -s views-bad BUILD_DIR="$build" LIB_DIR="$lib_dir"
step liberty_budget_bad make -s liberty-budget-bad BUILD_DIR="$build" LIB_DIR="$lib_dir"
step liberty_reset_bad make -s liberty-reset-bad BUILD_DIR="$build" LIB_DIR="$lib_dir"
step reset_paths make -s reset-paths BUILD_DIR="$build" LIB_DIR="$lib_dir"
step reset_paths_bad make -s reset-paths-bad BUILD_DIR="$build" LIB_DIR="$lib_dir"
step ir_maps make -s ir-maps BUILD_DIR="$build" LIB_DIR="$lib_dir" RUN_NAME="$run_name" SIGNOFF_DIR="$signoff_dir" IR_IMAGE_DIR="$images"
exit $status
