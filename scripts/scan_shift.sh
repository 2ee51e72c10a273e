#!/usr/bin/env bash
# shifts a random pattern through every scan chain of a netlist and checks it at scan_out
# usage: scripts/scan_shift.sh NETLIST CHAINS_FILE OUT_DIR
set -euo pipefail
netlist=$(realpath "$1")
chains=$(realpath "$2")
out=$3
mkdir -p "$out"
scripts/gate_models.sh "$out/cells.v"
verilator --binary --timing -j "${NUM_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module fkh_scan_tb -Mdir "$out/obj" \
  "$out/cells.v" models/*.v "$netlist" tb/fkh_scan_tb.sv > "$out/build.log" 2>&1
"$out/obj/Vfkh_scan_tb" +chains="$chains" | tee "$out/scan.log"
grep -q "^SCAN PASS" "$out/scan.log"
! grep -q "^SCAN FAIL" "$out/scan.log"
