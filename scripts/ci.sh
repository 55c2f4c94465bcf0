#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh : every check of a landing, with a pass count
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Runs one named step, logs it and counts its result
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# Reference model
step model python3 -m pytest -q model/test_model.py

# Unit benches
for bench in tests/unit/*/run.sh; do
  step "unit_$(basename "$(dirname "$bench")")" bash "$bench"
done

# Sign-off groups that need only the sources
step signoff_function make signoff-function

# Four-state reset check of the control outputs, and its planted fault
step xcheck make xcheck
step xcheck_test make xcheck-test

# Flow through placement, early constraints, floorplan rules, equivalence
step flow make ci-flow

# The 130 MHz grade through placement, with the same checks and its
# read registers at their pins
step flow_grade make ci-flow GRADE=130
step read_registers make read-registers GRADE=130

# The compact derivative through placement, with the same checks, its
# spare cells in the netlist and the proof, and its read registers
step flow_compact make ci-flow GRADE=compact
step read_registers_compact make read-registers GRADE=compact

# Revision 2 of the compact derivative: the patches applied to copies,
# then its design and bench checks
step bench_r2 make REVISION=2 r2-bench

# Revision 3: the clock-gating patch applied after revision 2's, then its
# design and bench checks
step bench_r3 make REVISION=3 r3-bench

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
