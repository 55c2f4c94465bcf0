#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh : revision 3 word FIFO equivalence proofs
# ------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/../.."

r2_source=build/compact_r2/src
r3_source=build/compact_r3/src
work_dir=build/compact_r3/equiv_r3
test_dir=tests/equiv_r3
proof_wall=900

fail() {
  echo "FIFO EQUIV FAIL $*"
  exit 1
}

[ -f "$r2_source/patched" ] || fail "no patched sources in $r2_source"
[ -f "$r3_source/patched" ] || fail "no patched sources in $r3_source (make REVISION=3 r3-sources)"
for tool in yosys sby yosys-smtbmc yices-smt2 timeout patch; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# ------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------

# Channel sums queue first, then the scaler word FIFO and the two line
# store FIFOs
sizes=(queue_106x8 word_32x4 line_32x5 line_32x6)
declare -A users=(
  [queue_106x8]="channel sums queue"
  [word_32x4]="scaler word FIFO"
  [line_32x5]="line store FIFO"
  [line_32x6]="line store FIFO"
)
planted=planted_entry_load_next

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

# Both revisions side by side, revision 3 changed by a patch unless it
# is blank
make_copy() {
  local name=$1 patch=$2
  local dir=$work_dir/$name

  rm -rf "$dir"
  mkdir -p "$dir/r2" "$dir/r3/tb/models"
  cp -r "$r2_source/rtl" "$dir/r2/"
  cp -r "$r3_source/rtl" "$dir/r3/"
  cp "$r3_source/tb/models/sg13g2_slgcp_1.v" "$dir/r3/tb/models/"
  cp "$test_dir/fifo_equiv.sby" "$test_dir/fifo_equiv_miter.sv" "$dir/"
  [ -n "$patch" ] || return 0

  [ -f "$patch" ] || { echo "no patch file $patch"; return 1; }
  patch -s -p1 --no-backup-if-mismatch -d "$dir/r3" < "$patch" > "$dir/patch.log" 2>&1 ||
    { echo "patch does not apply, see $dir/patch.log"; return 1; }
  if diff -rq "$r3_source/rtl" "$dir/r3/rtl" > /dev/null; then
    echo "patch leaves the RTL unchanged"
    return 1
  fi
}

# Verdict of one size on a copy: holds, fails or error
run_proof() {
  local dir=$1 size=$2
  local log=$dir/$size.log

  (cd "$dir" && timeout "$proof_wall" sby -f -j 1 fifo_equiv.sby "$size") > "$log" 2>&1 || true

  # A pass counts only from a complete proof by k-induction
  if grep -q "DONE (PASS, rc=0)" "$log" &&
     grep -q "successful proof by k-induction" "$log"; then
    echo "holds in $(grep -m1 -oE 'Elapsed clock time .*\(([0-9]+)\)' "$log" | grep -oE '[0-9]+\)$' | tr -d ')') s"
  elif grep -q "DONE (FAIL, rc=2)" "$log"; then
    local failed step
    failed=$(grep -oE 'failed assertion fifo_equiv_miter\.[a-z_]+' "$log" | sed 's/.*\.//' | sort -u | paste -sd, - | sed 's/,/, /g')
    step=$(grep -m1 -oE 'failed assertion .* step [0-9]+$' "$log" | grep -oE '[0-9]+$')
    echo "fails ${failed:-?} in step ${step:-?}, trace $dir/fifo_equiv_$size/engine_0/trace.vcd"
  else
    echo "error $size undecided or broken, see $log"
  fi
}

start_time=$SECONDS

# ------------------------------------------------------------------
# Equal copies
# ------------------------------------------------------------------

held=0
make_copy equal "" > /dev/null
for size in "${sizes[@]}"; do
  verdict=$(run_proof "$work_dir/equal" "$size")
  case $verdict in
    holds*)
      held=$((held + 1))
      printf '%-7s %-12s %-20s %s\n' holds "$size" "${users[$size]}" "${verdict#holds }" ;;
    *)
      printf '%-7s %-12s %-20s %s\n' FAILED "$size" "${users[$size]}" "$verdict" ;;
  esac
done

# ------------------------------------------------------------------
# Planted change, which every size has to reject
# ------------------------------------------------------------------

rejected=0
problem=$(make_copy "$planted" "$test_dir/$planted.patch") || fail "$planted: $problem"
for size in "${sizes[@]}"; do
  verdict=$(run_proof "$work_dir/$planted" "$size")
  case $verdict in
    fails*)
      rejected=$((rejected + 1))
      echo "$size rejects $planted (counterexample ${verdict#fails })" ;;
    *)
      echo "$size does not reject $planted: $verdict" ;;
  esac
done

total=${#sizes[@]}
echo "wall time $((SECONDS - start_time)) s"
if [ "$held" -eq "$total" ] && [ "$rejected" -eq "$total" ]; then
  echo "FIFO EQUIV PASS $held of $total sizes equal with scan_en low, $planted rejected at every size"
else
  fail "$held of $total sizes proved equal, $planted rejected at $rejected of $total"
fi
