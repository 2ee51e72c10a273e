#!/usr/bin/env bash
# checks that the current state of the repository supports; see README.md for what is still open
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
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

# locked limits
check lock signoff run signoff/fkh.toml --only lock --out build/signoff/ci_lock

# documents
for doc in doc/*.rst model/README.rst; do
  check "rst_$(basename "$doc" .rst)" python3 -m docutils --halt=2 --report=2 "$doc" /dev/null
done

# rtl lint, whole design
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
check lint_fkh verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-MULTIDRIVEN \
  $rtl_files models/*.v --top-module fkh

echo "$passed passed, $failed failed"
test "$failed" -eq 0
