#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh : unit benches and proofs of surviving mutants
# ------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/../.."

# Usage: run.sh [TEST_DIR]; TEST_DIR defaults to tests/mutants_r3, and
# its mutants.sh names the sources, the mutants and their checks
test_dir=${1:-tests/mutants_r3}
test_dir=${test_dir%/}
proof_wall=900

[ -f "$test_dir/mutants.sh" ] || { echo "MUTANTS FAIL no $test_dir/mutants.sh"; exit 1; }
# shellcheck source=tests/mutants_r3/mutants.sh
source "$test_dir/mutants.sh"

fail() {
  echo "MUTANTS $label FAIL $*"
  exit 1
}

[ -f "$source_dir/patched" ] || fail "no patched sources in $source_dir ($source_rule)"
for tool in verilator yosys sby timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

# Fresh copy of the sources, changed by a patch unless it is blank
make_copy() {
  local name=$1 patch=$2
  local dir=$work_dir/$name

  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$dir/"
  [ -n "$patch" ] || return 0

  [ -f "$patch" ] || { echo "no patch file $patch"; return 1; }
  patch -s -p1 --no-backup-if-mismatch -d "$dir" < "$patch" > "$dir/patch.log" 2>&1 ||
    { echo "patch does not apply, see $dir/patch.log"; return 1; }
  if diff -rq "$source_dir/rtl" "$dir/rtl" > /dev/null; then
    echo "patch leaves the RTL unchanged"
    return 1
  fi
}

# Verdict of one testbench on a copy: pass, fail or error, with a reason
run_bench() {
  local dir=$1 bench=$2
  shift 2
  local obj=$dir/obj_$bench
  local files=()

  for file in "$@"; do
    files+=("$dir/rtl/$file")
  done

  # -O0 keeps the C++ build short; the testbenches run for microseconds
  if ! verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module "$bench" -Mdir "$obj" \
      "${files[@]}" "$dir/tb/models/sg13g2_slgcp_1.v" "$test_dir/$bench.sv" \
      > "$dir/$bench.build.log" 2>&1; then
    echo "error $bench does not build, see $dir/$bench.build.log"
    return 0
  fi

  timeout 300 "$obj/V$bench" > "$dir/$bench.log" 2>&1 || true
  if grep -q "^PASS $bench" "$dir/$bench.log"; then
    echo "pass"
  elif grep -q "^FAIL $bench" "$dir/$bench.log"; then
    echo "fail $bench: $(grep -m1 '^FAIL' "$dir/$bench.log" | cut -c6-)"
  else
    echo "error $bench ends without a verdict, see $dir/$bench.log"
  fi
}

# Verdict of one proof on a copy: holds, fails or error
run_proof() {
  local dir=$1 proof=$2
  local log=$dir/$proof.log

  cp "$test_dir/$proof.sby" "$test_dir"/*_miter.sv "$test_dir"/*_harness.sv "$dir/"
  (cd "$dir" && timeout "$proof_wall" sby -f "$proof.sby") > "$log" 2>&1 || true

  # A pass counts only from a complete proof, by PDR or by k-induction
  if grep -q "DONE (PASS, rc=0)" "$log" &&
     grep -qE "engine_0 \(abc pdr\) returned PASS|successful proof by k-induction" "$log"; then
    echo "holds"
  elif grep -q "DONE (FAIL, rc=2)" "$log"; then
    echo "fails $(grep -m1 -o 'failed assertion .*' "$log" |
      sed -E 's/.* at ([^ :]+):([0-9]+)[^ ]* step ([0-9]+)$/in step \3 at \1:\2/')"
  else
    echo "error $proof undecided or broken, see $log"
  fi
}

# Every proof of a mutant on its copy; the first one that does not hold
# is the verdict
proof_verdict() {
  local dir=$1 proof verdict
  local held=()
  for proof in $2; do
    verdict=$(run_proof "$dir" "$proof")
    case $verdict in
      holds)  held+=("${proved[$proof]}") ;;
      fails*) echo "pass"; return 0 ;;
      *)      echo "$verdict"; return 0 ;;
    esac
  done
  local IFS=,
  echo "proved ${held[*]}" | sed 's/,/, /g'
}

# Every testbench on a copy; the first failure or error is the verdict
bench_verdict() {
  local dir=$1 entry verdict
  for entry in "${benches[@]}"; do
    # shellcheck disable=SC2086
    verdict=$(run_bench "$dir" $entry)
    if [ "$verdict" != pass ]; then
      echo "$verdict"
      return 0
    fi
  done
  echo "pass"
}

start_time=$SECONDS

# ------------------------------------------------------------------
# Clean copy
# ------------------------------------------------------------------

make_copy clean "" > /dev/null
verdict=$(bench_verdict "$work_dir/clean")
[ "$verdict" = pass ] || fail "clean copy: $verdict"
echo "clean copy passes ${#benches[@]} testbenches"

# ------------------------------------------------------------------
# Planted changes, which the proofs have to reject
# ------------------------------------------------------------------

checked=" "
for name in "${mutants[@]}"; do
  for proof in ${proofs[$name]:-}; do
    [[ $checked == *" $proof "* ]] && continue
    checked+="$proof "
    change=${planted[$proof]:-}
    [ -n "$change" ] || fail "$proof has no planted change"
    problem=$(make_copy "$change" "$test_dir/$change.patch") || fail "$change: $problem"
    verdict=$(run_proof "$work_dir/$change" "$proof")
    case $verdict in
      fails*) echo "$proof rejects the planted change $change (counterexample ${verdict#fails })" ;;
      *)      fail "$proof does not reject the planted change $change: $verdict" ;;
    esac
  done
done

# ------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------

settled=0
survived=0
errors=0
for name in "${mutants[@]}"; do
  dir=$work_dir/$name
  if ! problem=$(make_copy "$name" "$test_dir/$name.patch"); then
    verdict="error $problem"
  elif [ -n "${proofs[$name]:-}" ]; then
    verdict=$(proof_verdict "$dir" "${proofs[$name]}")
  else
    verdict=$(bench_verdict "$dir")
  fi

  case $verdict in
    fail*)
      settled=$((settled + 1))
      printf '%-9s %-28s %s\n' caught "$name" "${verdict#fail }" ;;
    proved*)
      settled=$((settled + 1))
      printf '%-9s %-28s %s\n' proved "$name" "${verdict#proved }" ;;
    pass)
      survived=$((survived + 1))
      printf '%-9s %s\n' SURVIVED "$name" ;;
    *)
      errors=$((errors + 1))
      printf '%-9s %-28s %s\n' ERROR "$name" "${verdict#error }" ;;
  esac
done

total=${#mutants[@]}
echo "wall time $((SECONDS - start_time)) s"
if [ "$settled" -eq "$total" ]; then
  echo "MUTANTS $label PASS $settled of $total caught or proved equivalent"
else
  fail "$settled of $total caught or proved equivalent, $survived survived, $errors could not run"
fi
