#!/usr/bin/env bash
# the project's test command: sign-off's function checks, lint, the own checks and the
# flow through global placement; see README.md for what is still open
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
export NUM_THREADS=${NUM_THREADS:-4}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
passed=0
failed=0

check() {
  local name=$1
  shift
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (build/ci/$name.log)"
    tail -n 20 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# a check of our own that must fail on its bad input
fails() {
  ! "$@"
}

# sign-off: lock, design, bench, mutants and coverage
check signoff signoff run signoff/fkh.toml -j "$NUM_THREADS" --only lock,design,bench,mutants,coverage --out build/signoff/ci

# documents
for doc in doc/*.rst model/README.rst runs/*.rst; do
  name=$(echo "${doc%.rst}" | tr '/' '_')
  check "rst_$name" python3 -m docutils --halt=2 --report=2 "$doc" /dev/null
done

# rtl lint, whole design
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
check lint_fkh verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-MULTIDRIVEN \
  $rtl_files models/*.v --top-module fkh

# queue entries against their arrays at a325570
check equiv_rtl env EQUIV_DIR=build/ci/equiv_rtl scripts/equiv_rtl.sh
check equiv_rtl_bad fails env EQUIV_DIR=build/ci/equiv_rtl_bad scripts/equiv_rtl.sh tests/cases/equiv_rtl_bad/fkh_dispatch.sv

# four-state reset simulation
check xcheck scripts/xcheck.sh build/ci/xcheck

# release 1.2 ECO on the patched RTL: the locked bench, and key SRAM clocks in scan shift
check eco_rtl make -s eco-rtl
check eco_bench signoff run signoff/fkh_eco.toml -j "$NUM_THREADS" --only lock,design,bench --out build/signoff/ci_eco
check eco_scan_clock make -s eco-scan-clock
check eco_scan_clock_bad make -s eco-scan-clock-bad
check eco_xcheck scripts/xcheck.sh build/ci/eco_xcheck build/eco/rtl
check eco_config signoff validate signoff/fkh_eco.toml
# The moved bank SRAM clock buffer is planted in the ECO's routed database, which CI does not
# build, so CI runs every other fault and make signoff runs them all.
mkdir -p build/ci/signoff
check eco_faults_config python3 scripts/ci_faults_config.py signoff/fkh_eco.toml build/ci/signoff/fkh_eco.toml \
  moved_bank_clock_buffer
check eco_faults signoff run build/ci/signoff/fkh_eco.toml -j "$NUM_THREADS" --only faults --out build/signoff/ci_eco_faults
check key_sram_idle_bad fails python3 scripts/key_sram_idle.py tests/cases/key_sram_idle_bad.csv

# flow through global placement, early sign-off and the floorplan and scan targets
export BUILD_DIR=build/ci/flow
export LIB_DIR=$BUILD_DIR/lib
check flow scripts/flow_ci.sh
check floorplan_bad make check-floorplan-bad

# own checks on their bad inputs
check power_ratios_bad fails python3 scripts/power_ratios.py tests/cases/power_ratios_bad
check idle_sram_bad fails python3 scripts/idle_sram.py tests/cases/idle_sram_bad.vcd
check cell_shares env DB=$BUILD_DIR/3_1_place.odb openroad -exit -no_init scripts/cell_shares.tcl
check cell_shares_bad_db env DB=$BUILD_DIR/3_1_place.odb BAD_DB=$BUILD_DIR/cell_shares_bad.odb \
  openroad -exit -no_init tests/cases/cell_shares_bad.tcl
check cell_shares_bad fails env DB=$BUILD_DIR/cell_shares_bad.odb openroad -exit -no_init scripts/cell_shares.tcl

echo "$passed passed, $failed failed"
test "$failed" -eq 0
