#!/usr/bin/env bash
# key SRAM clock edges while scan_en is high, in Icarus on the RTL of RTL_DIR
# usage: scripts/eco_scan_clock.sh RTL_DIR OUT_DIR
set -euo pipefail
rtl_dir=$1
out=$2
mkdir -p "$out"
rtl=$(python3 -c "import json; print(' '.join('$rtl_dir/' + f.split('/')[-1] for f in json.load(open('design.json'))['files']))")

# Icarus cannot read every construct of the RTL, so Yosys elaborates it first
yosys -q -p "read_verilog -lib models/*.v; read_slang -DSYNTHESIS $rtl --top fkh; hierarchy -top fkh; proc; opt_clean; write_verilog -noattr $out/fkh_elab.v"
iverilog -g2012 -s fkh_eco_scan_clock_tb -o "$out/scan_clock.vvp" "$out/fkh_elab.v" \
  models/ICGx1_ASAP7_75t_L.v models/fakeram_256x128.v tb/fkh_eco_regfile_count.v tb/fkh_eco_scan_clock_tb.sv
vvp -n "$out/scan_clock.vvp" | tee "$out/scan_clock.log"
grep -q "^SCAN CLOCK PASS" "$out/scan_clock.log"
