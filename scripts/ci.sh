#!/usr/bin/env bash
# Runs every check of the landing gate, counts the results and fails on any miss.
set -uo pipefail
cd "$(dirname "$0")/.."

# Mutant proofs stop at the tool's time limit, so the jobs never outnumber the cores.
cores=$(nproc)
JOBS="${JOBS:-$((cores < 12 ? cores : 12))}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# A partial signoff run exits 0 with SIGNOFF PARTIAL, so the verdict line is read as well.
signoff_step() {
  local out="$1"
  shift
  local log="build/ci/$(basename "$out").log"
  mkdir -p build/ci
  signoff run signoff/bonham_llr.toml "$@" --out "$out" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  grep '^\(FAIL\|OPEN\|SIGNOFF\) \|^ *fail ' "$log" | cut -c1-300 > "$log.verdict"
  [ "$status" -eq 0 ] || return 1
  grep -q '^SIGNOFF \(PARTIAL\|PASS\)' "$log" || return 1
  ! grep -q '^FAIL ' "$log"
}

step "sign-off: lock, design, bench, coverage, mutants" \
  signoff_step build/signoff-ci -j "$JOBS" --only lock,design,bench,coverage,mutants
cases_current() {
  rm -rf build/ci/cases
  python3 model/make_cases.py --out build/ci/cases > /dev/null && diff -r -q tests/cases build/ci/cases
}

rom_current() {
  mkdir -p build/ci
  python3 model/coefficients.py build/ci/coefficient_rom.sv && cmp rtl/coefficient_rom.sv build/ci/coefficient_rom.sv
}

step "test cases equal their generator's output" cases_current
step "coefficient ROM equals its generator's output" rom_current
step "controller simulation" tests/controller/run
step "four-state reset simulation" tests/reset_x/run
step "documents" python3 scripts/check_docs.py doc/*.rst runs/*.rst
step "flow through global placement" make --no-print-directory ci-flow
step "scan shift through every chain" \
  make --no-print-directory scan-shift SCAN_ODB=build/flow/results/sky130hd/bonham_llr/ci/3_3_place_gp.odb
step "sign-off: early" \
  signoff_step build/signoff-early -j "$JOBS" --early build/flow/results/sky130hd/bonham_llr/ci/3_3_place_gp.odb

echo
# The verdict lines of the sign-off steps are repeated here, where the end of
# a long log still shows them.
for verdict in build/ci/*.log.verdict; do
  [ -f "$verdict" ] && { echo "--- $(basename "$verdict" .log.verdict)"; cat "$verdict"; }
done
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
