#!/usr/bin/env bash
# four-state reset check in Icarus: no control output unknown after reset, and the
# same bench run without reset must fail
# Icarus cannot read every construct of the RTL, so the RTL goes through Yosys's
# elaboration first, with no optimization beyond removing unused wires.
set -euo pipefail
out=${1:-build/xcheck}
rtl_dir=${2:-rtl}
mkdir -p "$out"
rtl=$(python3 -c "import json; print(' '.join('$rtl_dir/' + f.split('/')[-1] for f in json.load(open('design.json'))['files']))")
yosys -q -p "read_verilog -lib models/*.v; read_slang -DSYNTHESIS $rtl --top fkh; hierarchy -top fkh; proc; opt_clean; write_verilog -noattr $out/fkh_elab.v"
iverilog -g2012 -s fkh_xcheck_tb -o "$out/xcheck.vvp" "$out/fkh_elab.v" models/*.v tb/fkh_xcheck_tb.sv
vvp -n "$out/xcheck.vvp" | tee "$out/reset.log"
grep -q "^XCHECK PASS" "$out/reset.log"
! grep -q "^XCHECK FAIL" "$out/reset.log"

# without reset the check must see unknown outputs
vvp -n "$out/xcheck.vvp" +no_reset > "$out/no_reset.log" || true
grep -q "^XCHECK FAIL" "$out/no_reset.log"
echo "XCHECK without reset fails as it must"
