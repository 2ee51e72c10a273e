#!/usr/bin/env bash
# Each read-back check of the views must fail on a broken copy of its view.
# usage: tests/cases/views_bad.sh BUILD_DIR VIEW_DIR WORK_DIR
set -u
build=$1
views=$2
work=$3
mkdir -p "$work"
status=0

expect_failure() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the check passed a broken view"
    status=1
  else
    echo "PASS $name: the check failed, $(grep -m 1 -E '^(FAIL|Error)' "$work/$name.log")"
  fi
}

# layout whose top cell has another name
cat > "$work/rename_top.py" <<'EOF'
import pya
layout = pya.Layout()
layout.read(gds)
layout.top_cell().name = "fkh_old"
layout.write(out)
EOF
klayout -zz -rd gds="$views/fkh.gds" -rd out="$work/fkh_renamed.gds" -r "$work/rename_top.py"
expect_failure gds klayout -zz -rd gds="$work/fkh_renamed.gds" -rd def_file="$build/6_final.def" -rd top=fkh \
  -r scripts/check_gds.py

# abstract without its M3 obstruction and with one pin moved
awk '/^    LAYER M3 ;$/ && in_obs { skip = 2 } /^  OBS$/ { in_obs = 1 } skip > 0 { skip--; next } { print }' "$views/fkh.lef" |
  sed '0,/RECT  9.984 0 10.008 0.192 ;/s//RECT  19.984 0 20.008 0.192 ;/' > "$work/fkh_bad.lef"
expect_failure lef env LEF="$work/fkh_bad.lef" DB="$build/6_final.odb" openroad -exit -no_init scripts/check_lef.tcl

# netlist whose chain file misses a chain
grep -v "^chain 15 " "$views/fkh_scan_chains.txt" > "$work/chains_bad.txt"
expect_failure netlist env NETLIST="$views/fkh.v" CHAINS="$work/chains_bad.txt" sta -no_init -exit scripts/check_netlist.tcl

# parasitics without their first hundred nets
awk '/^\*D_NET/ { nets++; skip = nets <= 100 } !skip { print } /^\*END/ { skip = 0 }' "$views/fkh_ss.spef" \
  > "$work/fkh_short.spef"
expect_failure spef env SPEF="$work/fkh_short.spef" CORNER=SS NETLIST="$views/fkh.v" sta -no_init -exit scripts/check_spef.tcl

# constraints with a tighter clock
sed 's/-period 909.0000/-period 900.0000/' "$views/fkh_func.sdc" > "$work/fkh_func_bad.sdc"
expect_failure sdc env SDC="$work/fkh_func_bad.sdc" SUMMARY_FILE="$build/handoff/summary_func.txt" NETLIST="$views/fkh.v" \
  SPEF="$views/fkh_ss.spef" sta -no_init -exit scripts/sdc_view.tcl

exit $status
