#!/usr/bin/env bash
# key SRAM clock edges while scan_en is high, in Icarus on the RTL of RTL_DIR, or on a gate
# netlist when one is given (the ECO's final netlist, with the kit cells' Liberty functions)
# usage: scripts/eco_scan_clock.sh RTL_DIR OUT_DIR [NETLIST]
set -euo pipefail
rtl_dir=$1
out=$2
netlist=${3:-}
mkdir -p "$out"

if [ -n "$netlist" ]; then
  scripts/gate_models.sh "$out/cells.v"
  design=("$out/cells.v" "$netlist")
else
  rtl=$(python3 -c "import json; print(' '.join('$rtl_dir/' + f.split('/')[-1] for f in json.load(open('design.json'))['files']))")
  # Icarus cannot read every construct of the RTL, so Yosys elaborates it first
  yosys -q -p "read_verilog -lib models/*.v; read_slang -DSYNTHESIS $rtl --top fkh; hierarchy -top fkh; proc; opt_clean; write_verilog -noattr $out/fkh_elab.v"
  design=("$out/fkh_elab.v")
fi
iverilog -g2012 -s fkh_eco_scan_clock_tb -o "$out/scan_clock.vvp" "${design[@]}" \
  models/ICGx*_ASAP7_75t_L.v models/fakeram_256x128.v tb/fkh_eco_regfile_count.v tb/fkh_eco_scan_clock_tb.sv
vvp -n "$out/scan_clock.vvp" | tee "$out/scan_clock.log"
grep -q "^SCAN CLOCK PASS" "$out/scan_clock.log"
