#!/usr/bin/env bash
# builds the testbench with verilator as design.json states and runs every run of it
set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
threads=${BENCH_THREADS:-4}
mkdir -p "$out"

# sources in design.json order, then the macro and cell models
field() {
  python3 -c 'import json, sys; value = json.load(open("design.json"))
for key in sys.argv[1:]: value = value[int(key)] if isinstance(value, list) else value[key]
print("\n".join(value) if isinstance(value, list) else value)' "$@"
}
mapfile -t rtl < <(field files)
mapfile -t bench < <(field bench files)
mapfile -t runs < <(field bench plusargs)
top=$(field bench top)
period=$(field clocks 0 period_ns)

verilator --binary --timing -j "$threads" --top-module "$top" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/obj" -o "$top" \
  "${rtl[@]}" models/*.v "${bench[@]}" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 40 "$out/build.log"
  echo "build failed"
  exit 1
fi

# verilator's own summary lines start with a dash and are left out of the verdict
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  read -ra arguments <<< "$run"
  timeout 120 "$out/obj/$top" "${arguments[@]}" "+period_ns=$period" > "$out/$name.log" 2>&1
  status=$?
  echo "== $name"
  grep -E '^(FIGURE|case )' "$out/$name.log"
  grep -v '^- ' "$out/$name.log" | tail -n 2
  last=$(grep -v '^- ' "$out/$name.log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/$name.log"; then
    echo "-> $name failed (exit status $status)"
    failed=$((failed + 1))
  fi
done
end=$(date +%s.%N)
echo "run time $(echo "$end - $start" | bc) s"
echo "$failed of ${#runs[@]} runs failed"
test "$failed" -eq 0
