#!/usr/bin/env bash
# sequential equivalence of the queue modules, or of the given sources, against commit a325570
set -euo pipefail
cd "$(dirname "$0")/.."
old=tests/cases/rtl_a325570
work=${EQUIV_DIR:-build/equiv_rtl}
mkdir -p "$work"
work=$(realpath "$work")

if [ $# -eq 0 ]; then
  set -- rtl/fkh_bank.sv rtl/fkh_dispatch.sv rtl/fkh_reorder.sv
fi

# old array entries as NAME_n
# read_slang lays out an unpacked array with entry 0 in its top bits.
entries() {
  local name=$1 count=$2 width=$3
  for ((n = 0; n < count; n++)); do
    lsb=$(((count - 1 - n) * width))
    echo "add -wire ${name}_$n $width"
    echo "connect -set ${name}_$n ${name}[$((lsb + width - 1)):$lsb]"
  done
}

# new entry registers as NAME_n
renames() {
  local name=$1 count=$2 format=$3 inner=${4:-0}
  for ((n = 0; n < count; n++)); do
    if [ "$inner" -gt 0 ]; then
      entry=$(printf "$format" $((n / inner)) $((n % inner)))
    else
      entry=$(printf "$format" "$n")
    fi
    echo "rename $entry ${name}_$n"
  done
}

status=0
for source in "$@"; do
  module=$(basename "$source" .sv)
  case $module in
    fkh_bank)
      gold_map=$(entries queue 4 42)
      gate_map=$(renames queue 4 'g_entry[%d].queue_entry')
      ;;
    fkh_dispatch)
      gold_map=$(entries queue 8 43; entries credits 6 3)
      gate_map=$(renames queue 8 'g_entry[%d].queue_entry'; renames credits 6 'g_credit[%d].bank_credits')
      ;;
    fkh_reorder)
      gold_map=$(entries outcome_queue 24 36)
      gate_map=$(renames outcome_queue 24 'g_bank[%d].g_entry[%d].outcome_entry' 4)
      ;;
    *)
      echo "FAIL $module: no entry map"
      status=1
      continue
      ;;
  esac
  printf '%s\n' queue credits outcome_queue > "$work/$module.blacklist"

  # Every net named alike in both copies is a proof point, the entries included. The
  # SRAM macros become ports, so both copies read the same free data and their pins
  # are compared.
  cat > "$work/$module.ys" <<EOF
read_verilog -lib models/fakeram_256x128.v models/fakeregfile_64x64.v
read_slang -D SYNTHESIS --no-implicit-memories --top $module $old/fkh_pkg.sv $old/fkh_clock_gate.sv \
  $old/fkh_bank_sram.sv $old/fkh_key_sram.sv models/ICGx1_ASAP7_75t_L.v $old/$module.sv
hierarchy -top $module
proc
flatten
expose -evert t:fakeram_256x128 t:fakeregfile_64x64
rename $module gold
cd gold
$gold_map
cd
design -stash gold

read_verilog -lib models/fakeram_256x128.v models/fakeregfile_64x64.v
read_slang -D SYNTHESIS --no-implicit-memories --top $module rtl/fkh_pkg.sv rtl/fkh_clock_gate.sv \
  rtl/fkh_bank_sram.sv rtl/fkh_key_sram.sv models/ICGx1_ASAP7_75t_L.v $source
hierarchy -top $module
proc
flatten
expose -evert t:fakeram_256x128 t:fakeregfile_64x64
rename $module gate
cd gate
$gate_map
cd
design -copy-from gold -as gold gold

clk2fflogic
opt_clean
equiv_make -blacklist $work/$module.blacklist gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
EOF

  start=$SECONDS
  if yosys -q -l "$work/$module.log" "$work/$module.ys" > /dev/null; then
    points=$(sed -n 's/^ *Of those cells \([0-9]*\) are proven.*/\1/p' "$work/$module.log")
    echo "PASS $module ($points points proven, $((SECONDS - start)) s)"
  else
    echo "FAIL $module ($work/$module.log)"
    grep -E 'Unproven|ERROR' "$work/$module.log" | head -n 20
    status=1
  fi
done
exit $status
