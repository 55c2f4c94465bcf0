#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh : every check of a landing, with a pass count
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/results.txt
rm -f "$results"

# Runs one named step, logs it and records its result
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "$name passed" >> "$results"
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    echo "$name FAILED" >> "$results"
    echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# ------------------------------------------------------------------
# Checks of the sources
# ------------------------------------------------------------------

source_checks() {
  # Reference model
  step model python3 -m pytest -q model/test_model.py

  # Unit benches
  for bench in tests/unit/*/run.sh; do
    step "unit_$(basename "$(dirname "$bench")")" bash "$bench"
  done

  # Sign-off groups that need only the sources: revision 5 through
  # release 1.0's configuration, and the frozen RTL's design and bench
  # through the compact derivative's
  step signoff_function make signoff-function
  step bench_frozen signoff run signoff/fulmar_compact.toml --only design,bench --out build/signoff/bench_frozen

  # Four-state reset check of the control outputs, and its planted fault
  step xcheck make xcheck
  step xcheck_test make xcheck-test

  # Revisions 2 to 4 of the compact derivative: their patches applied
  # to copies, then their design and bench checks, and revision 4's
  # reset-domain crossings in its synthesized netlist
  step bench_r2 make REVISION=2 r2-bench
  step bench_r3 make REVISION=3 r3-bench
  step bench_r4 make REVISION=4 r4-bench
  step crossings_r4 make REVISION=4 r4-reset-crossings-synth
}

# ------------------------------------------------------------------
# Layouts through placement
# ------------------------------------------------------------------

# Release 1.0's routed layout gives both derivatives their pins, so it is
# built before they start side by side
layout_checks() {
  # Flow through placement, early constraints, floorplan rules, equivalence
  step flow make ci-flow
  step release_layout make final

  # Revision 5's reset-domain crossings in its synthesized netlist, once
  # release 1.0's synthesis, which must fail the query, is built
  step crossings_r5 make REVISION=5 r5-reset-crossings-synth

  # The 130 MHz grade and the compact derivative through placement, with
  # the same checks, the derivative's spare cells in the netlist and the
  # proof, and both read-register checks
  step flow_grade make ci-flow GRADE=130 &
  step flow_compact make ci-flow GRADE=compact &
  wait
  step read_registers make read-registers GRADE=130
  step read_registers_compact make read-registers GRADE=compact
}

# The compact derivative's kit update serves its layout and revision
# 2's bench alike, so it is derived once before they start
step kit_compact make GRADE=compact eco-kit

source_checks &
layout_checks &
wait

passed=$(grep -c " passed$" "$results")
failed=$(grep -c " FAILED$" "$results")
echo "ci: failed steps: $(grep " FAILED$" "$results" | cut -d' ' -f1 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
