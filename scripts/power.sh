#!/usr/bin/env bash
# Standard-cell power at SS of the workload, quarter and idle runs on a netlist,
# from each run's own activity over the window that the run prints.
# usage: scripts/power.sh NETLIST ODB SPEF OUT_DIR [RUN_NAME]
#   SPEF is an extracted parasitics file, or "placement" for the placement estimate
#   RUN_NAME heads the power reports (default: the name of the netlist's folder)
set -euo pipefail
netlist=$(realpath "$1")
odb=$(realpath "$2")
spef=$3
out=$4
name=${5:-$(basename "$(dirname "$netlist")")}
threads=${NUM_THREADS:-4}
mkdir -p "$out"
rm -f "$out/windows.txt"
[ "$spef" = placement ] || spef=$(realpath "$spef")

# cell models
scripts/gate_models.sh "$out/cells.v"

# bench on the netlist, with the window dump
rtl_pkg=$(python3 -c "import json; print(json.load(open('design.json'))['files'][0])")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
verilator --binary --timing --trace --trace-underscore -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module fkh_power_dump -Mdir "$out/obj" --prefix Vpower \
  scripts/power_trace.vlt "$rtl_pkg" "$out/cells.v" models/*.v "$netlist" $bench tb/fkh_power_dump.sv \
  > "$out/build.log" 2>&1
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

for run in workload quarter idle; do
  # first pass for the window, second pass dumps it
  "$out/obj/Vpower" +test=$run +period_ns=$period > "$out/$run.log"
  grep -v "^- " "$out/$run.log" | tail -n 1 | grep -qx "BENCH PASS"
  from=$(awk '$1 == "FIGURE" && $2 == "power_start_ns" {print $3}' "$out/$run.log")
  to=$(awk '$1 == "FIGURE" && $2 == "power_end_ns" {print $3}' "$out/$run.log")
  [ -n "$from" ] && [ -n "$to" ]
  "$out/obj/Vpower" +test=$run +period_ns=$period +dump_from_ns=$from +dump_to_ns=$to \
    +dump_file="$out/$run.vcd" > "$out/${run}_dump.log"
  test -s "$out/$run.vcd"
  echo "$run $from $to" >> "$out/windows.txt"

  RUN=$run OUT_DIR="$out" NETLIST="$netlist" ODB="$odb" SPEF="$spef" \
    openroad -exit -no_init -threads "$threads" -log "$out/${run}_power.log" scripts/power.tcl
done

status=0
python3 scripts/power_reports.py "$out" "$name" > "$out/power_reports.txt" || status=1
python3 scripts/power_ratios.py "$out" || status=1
python3 scripts/idle_sram.py "$out/idle.vcd" "$netlist" || status=1
exit $status
