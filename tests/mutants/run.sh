#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh : tests of the released RTL's surviving mutants
# ------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/../.."

source_dir=rtl
work_dir=build/mutants_release
test_dir=tests/mutants
proof_wall=900

fail() {
  echo "MUTANTS FAIL $*"
  exit 1
}

[ -f "$source_dir/fulmar.sv" ] || fail "no RTL in $source_dir"
for tool in verilator yosys sby yosys-abc timeout patch; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# ------------------------------------------------------------------
# Mutants and their checks
# ------------------------------------------------------------------

# A mutant in proofs is judged by the cell sum proof, every other one
# by the unit testbenches.
mutants=(3_age_previous_saturation 91_read_row_end_inverted)
proofs=(91_read_row_end_inverted)
planted=planted_read_row_end_stuck

# Testbench, then the RTL files it needs
benches=(
  "tb_perf_counters fulmar_perf_counters.sv"
)

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

# Fresh copy of the RTL, changed by a patch unless it is blank
make_copy() {
  local name=$1 patch=$2
  local dir=$work_dir/$name

  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$source_dir" "$dir/rtl"
  [ -n "$patch" ] || return 0

  [ -f "$patch" ] || { echo "no patch file $patch"; return 1; }
  patch -s -p1 --no-backup-if-mismatch -d "$dir" < "$patch" > "$dir/patch.log" 2>&1 ||
    { echo "patch does not apply, see $dir/patch.log"; return 1; }
  if diff -rq "$source_dir" "$dir/rtl" > /dev/null; then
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

  # -O0 keeps the C++ build short; the testbench runs for under a second
  if ! verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module "$bench" -Mdir "$obj" \
      "${files[@]}" "$test_dir/$bench.sv" \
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

# Verdict of the cell sum proof of a copy against the clean one:
# equivalent, differs or error
run_proof() {
  local dir=$1
  local log=$dir/proof.log
  local frame seconds

  cp "$test_dir/cell_sum_equiv.sby" "$test_dir/cell_sum_miter.sv" "$dir/"
  (cd "$dir" && timeout "$proof_wall" sby -f cell_sum_equiv.sby) > "$log" 2>&1 || true

  if grep -q "DONE (PASS, rc=0)" "$log" && grep -q "engine_0 (abc pdr) returned PASS" "$log"; then
    frame=$(grep -m1 -o 'Proved output 0 in frame [0-9]*' "$log" | grep -o '[0-9]*$' || echo "?")
    seconds=$(grep -m1 -o 'Property proved\. *Time = *[0-9.]*' "$log" | grep -o '[0-9.]*$' || echo "?")
    echo "equivalent abc pdr, invariant in frame $frame, $seconds s"
  elif grep -q "DONE (FAIL, rc=2)" "$log" && grep -q "failed assertion" "$log"; then
    echo "differs $(grep -m1 -o 'failed assertion .*' "$log" | sed 's/.* step /in step /')"
  else
    echo "error proof undecided or broken, see $log"
  fi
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
echo "clean copy passes ${#benches[@]} testbench"

# ------------------------------------------------------------------
# Planted change, which the proof has to reject
# ------------------------------------------------------------------

problem=$(make_copy "$planted" "$test_dir/$planted.patch") || fail "$planted: $problem"
verdict=$(run_proof "$work_dir/$planted")
case $verdict in
  differs*) echo "proof rejects the planted change $planted (counterexample ${verdict#differs })" ;;
  *)        fail "proof does not reject the planted change $planted: $verdict" ;;
esac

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
  elif [[ " ${proofs[*]} " == *" $name "* ]]; then
    verdict=$(run_proof "$dir")
    case $verdict in
      equivalent*) verdict="proved ${verdict}" ;;
      differs*)    verdict="pass" ;;
    esac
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
  echo "MUTANTS PASS $settled of $total caught or proved equivalent"
else
  fail "$settled of $total caught or proved equivalent, $survived survived, $errors could not run"
fi
