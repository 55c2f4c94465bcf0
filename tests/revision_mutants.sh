#!/usr/bin/env bash
# ------------------------------------------------------------------
# revision_mutants.sh : mutants of a revision's RTL changes
# ------------------------------------------------------------------

# Usage: revision_mutants.sh [REVISION] [PATCH ...]; REVISION defaults to 4, and its
# mutants are tests/mutants_rREVISION/*.patch

set -euo pipefail

cd "$(dirname "$0")/.."

revision=4
if [ $# -gt 0 ] && [[ $1 =~ ^[0-9]+$ ]]; then
  revision=$1
  shift
fi

# Revision 5 changes release 1.0, revisions 2 to 4 the compact derivative
case $revision in
  5)
    source_dir=build/r$revision/src
    work_dir=build/r$revision/mutants_r$revision
    config_file=signoff/fulmar.toml ;;
  *)
    source_dir=build/compact_r$revision/src
    work_dir=build/compact_r$revision/mutants_r$revision
    config_file=signoff/fulmar_compact_r$revision.toml ;;
esac
patch_dir=tests/mutants_r$revision
design_file=eco/r$revision/design.json
jobs_at_once=4

fail() {
  echo "MUTANTS R$revision FAIL $*"
  exit 1
}

[ -f "$source_dir/patched" ] || fail "no patched sources in $source_dir (make REVISION=$revision r$revision-sources)"
[ -f "$design_file" ] || fail "no design file $design_file"
[ -f "$config_file" ] || fail "no sign-off configuration $config_file"
command -v signoff > /dev/null || fail "signoff is not on PATH"

run_count=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design_file")

# Mutants that the bench cannot catch, each with its equivalence proof and
# a planted change that the proof must reject
equivalent_list=$patch_dir/equivalent.txt
declare -A proof_of=()
declare -A planted_of=()
if [ -f "$equivalent_list" ]; then
  line_number=0
  while read -r name proof change extra; do
    line_number=$((line_number + 1))
    [ -z "$name" ] || [[ $name == \#* ]] && continue
    where="$equivalent_list line $line_number"
    [ -n "$change" ] && [ -z "$extra" ] || fail "$where: expected a mutant, a proof and a planted change"
    [ -f "$patch_dir/$name.patch" ] || fail "$where: no mutant $patch_dir/$name.patch"
    [ -f "$patch_dir/$proof" ] || fail "$where: no proof $patch_dir/$proof"
    [ -f "$patch_dir/$change.patch" ] || fail "$where: no planted change $patch_dir/$change.patch"
    [ -z "${planted_of[$change]:-}" ] || [ "${planted_of[$change]}" = "$proof" ] ||
      fail "$where: planted change $change also serves another proof"
    proof_of[$name]=$proof
    planted_of[$change]=$proof
  done < "$equivalent_list"
fi

# Every mutant, or those named on the command line; planted changes are
# not mutants
if [ $# -gt 0 ]; then
  patches=("$@")
else
  patches=()
  for patch in "$patch_dir"/*.patch; do
    [ -z "${planted_of[$(basename "$patch" .patch)]:-}" ] && patches+=("$patch")
  done
  [ -f "${patches[0]:-}" ] || fail "no mutants in $patch_dir"
fi

# Verdict of one copy from its report: pass, caught or error
judge() {
  python3 - "$1/signoff/report.json" "$run_count" <<'PYTHON'
import json, re, sys

expected = int(sys.argv[2])
try:
    checks = json.load(open(sys.argv[1]))["checks"]
    design, bench = checks["design"], checks["bench"]
except (OSError, ValueError, KeyError) as problem:
    print(f"error no readable report ({problem})")
    sys.exit()

if design["status"] != "pass":
    item = next(item for item in design["items"] if item["status"] != "pass")
    print(f"error design check {item['name']}: {re.sub(r'; see .*$', '', item['text'])}")
    sys.exit()
broken = [item for item in bench["items"] if item["status"] not in ("pass", "fail")]
if broken:
    print(f"error {broken[0]['name']}: {broken[0]['text']}")
    sys.exit()

runs = [item for item in bench["items"] if item["name"].startswith("run/")]
failed = [item for item in runs if item["status"] == "fail"]
if len(runs) != expected:
    print(f"error {len(runs)} runs in the report, {expected} expected")
elif not failed:
    print("pass" if bench["status"] == "pass" else f"error bench check {bench['status']} with every run passing")
else:
    # A run counts as caught only when the bench itself reported it
    first = failed[0]
    text = re.sub(r"; see .*$", "", first["text"])
    if not re.search(r"Assertion failed|BENCH FAIL|watchdog|timed out|time-out", text, re.IGNORECASE):
        print(f"error {first['name'][4:]} failed without a bench message: {text}")
        sys.exit()
    text = re.sub(r"^%Error: \S+ Assertion failed in \w+(\.|: )", "", text)
    print(f"caught {first['name'][4:]} ({len(failed)} of {len(runs)} runs fail): {text}")
PYTHON
}

# Fresh copy of the sources, changed by a patch unless it is blank; prints
# the problem when there is one
make_copy() {
  local dir=$1 patch=$2

  rm -rf "$dir" && mkdir -p "$dir" && cp -r "$source_dir/rtl" "$source_dir/tb" "$dir/" ||
    { echo "sources cannot be copied to $dir"; return 1; }
  [ -n "$patch" ] || return 0

  if [ ! -f "$patch" ]; then
    echo "no patch file $patch"
    return 1
  fi
  if ! patch -s -p1 --no-backup-if-mismatch -d "$dir" < "$patch" > "$dir/patch.log" 2>&1; then
    echo "patch does not apply, see $dir/patch.log"
    return 1
  fi
  if diff -rq "$source_dir/rtl" "$dir/rtl" > /dev/null; then
    echo "patch leaves the RTL unchanged"
    return 1
  fi
}

# Copy, mutate, run the bench and judge; a blank patch runs the clean copy
run_copy() {
  local name=$1 patch=$2 cores=$3
  local dir=$work_dir/$name problem

  if ! problem=$(make_copy "$dir" "$patch"); then
    echo "error $problem" > "$dir/verdict"
    return 0
  fi

  # Design file and configuration that name this copy
  sed "s|$source_dir/|$dir/|g" "$design_file" > "$dir/design.json"
  sed "s|^design *=.*|design  = \"$dir/design.json\"|" "$config_file" > "$dir/mutant.toml"
  if grep -q "$source_dir/" "$dir/design.json" || ! grep -q "^design  = \"$dir/" "$dir/mutant.toml"; then
    echo "error scratch design file or configuration does not name the copy" > "$dir/verdict"
    return 0
  fi

  signoff run "$dir/mutant.toml" --only design,bench -j "$cores" --out "$dir/signoff" > "$dir/signoff.log" 2>&1 || true
  judge "$dir" > "$dir/verdict"
}

start_time=$SECONDS

# Clean copy
(run_copy clean "" "$jobs_at_once") || true
verdict=$(cat "$work_dir/clean/verdict" 2> /dev/null || echo "error no verdict")
if [ "$verdict" != pass ]; then
  echo "clean copy: $verdict"
  fail "clean copy does not pass, see $work_dir/clean/signoff.log"
fi
echo "clean copy passes all $run_count runs"

# Mutants, one core each
for patch in "${patches[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_at_once" ]; do
    wait -n || true
  done
  run_copy "$(basename "$patch" .patch)" "$patch" 1 &
done
wait

# Proofs
proof_wall=900

# Verdict of a proof on a copy: holds, fails or error, with the figures.
# The timeout backs up the proof's own limit.
run_proof() {
  local proof=$1 dir=$2
  local log=$dir/${proof%.*}.out output status=0

  timeout "$proof_wall" bash "$patch_dir/$proof" "$source_dir" "$dir" > "$log" 2>&1 || status=$?
  output=$(tail -1 "$log")
  case $status:$output in
    0:holds\ *)   echo "$output" ;;
    1:fails\ *)   echo "$output" ;;
    124:*)        echo "error no result within $proof_wall s" ;;
    *:error\ *)   echo "$output" ;;
    *)            echo "error proof stops with status $status: ${output:-no output}" ;;
  esac
}

# Each listed mutant that the bench lets through is settled only by a proof
# that holds on it and rejects the planted change
declare -A rejects=()
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  proof=${proof_of[$name]:-}
  [ -n "$proof" ] || continue
  [ "$(cat "$work_dir/$name/verdict" 2> /dev/null)" = pass ] || continue

  # Planted changes, once for each proof
  if [ -z "${rejects[$proof]:-}" ]; then
    rejects[$proof]=yes
    for change in "${!planted_of[@]}"; do
      [ "${planted_of[$change]}" = "$proof" ] || continue
      if ! problem=$(make_copy "$work_dir/$change" "$patch_dir/$change.patch"); then
        rejects[$proof]=no
        echo "$proof: planted change $change: $problem"
        continue
      fi
      verdict=$(run_proof "$proof" "$work_dir/$change")
      case $verdict in
        fails*)
          echo "$proof rejects the planted change $change: ${verdict#fails }" ;;
        holds*)
          rejects[$proof]=no
          echo "$proof does not reject the planted change $change: ${verdict#holds }" ;;
        *)
          rejects[$proof]=no
          echo "$proof on the planted change $change: ${verdict#error }" ;;
      esac
    done
  fi

  if [ "${rejects[$proof]}" != yes ]; then
    verdict="error $proof is not shown to reject every planted change"
  else
    verdict=$(run_proof "$proof" "$work_dir/$name")
    case $verdict in
      holds*) verdict="proved $proof: ${verdict#holds }" ;;
      fails*) verdict="survived $proof: ${verdict#fails }" ;;
      *)      verdict="error $proof: ${verdict#error }" ;;
    esac
  fi
  echo "$verdict" > "$work_dir/$name/verdict"
done

# Results
caught=0
proved=0
survived=0
errors=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  verdict=$(cat "$work_dir/$name/verdict" 2> /dev/null || echo "error no verdict")
  case $verdict in
    caught*)
      caught=$((caught + 1))
      printf '%-9s %-28s %s\n' caught "$name" "${verdict#caught }" ;;
    proved*)
      proved=$((proved + 1))
      printf '%-9s %-28s %s\n' proved "$name" "${verdict#proved }" ;;
    pass)
      survived=$((survived + 1))
      printf '%-9s %s\n' SURVIVED "$name" ;;
    survived*)
      survived=$((survived + 1))
      printf '%-9s %-28s %s\n' SURVIVED "$name" "${verdict#survived }" ;;
    *)
      errors=$((errors + 1))
      printf '%-9s %-28s %s\n' ERROR "$name" "${verdict#error }" ;;
  esac
done

total=${#patches[@]}
summary="$caught of $total caught"
[ "$proved" -eq 0 ] || summary+=", $proved proved equivalent"
echo "wall time $((SECONDS - start_time)) s"
if [ $((caught + proved)) -eq "$total" ]; then
  echo "MUTANTS R$revision PASS $summary"
else
  fail "$summary, $survived survived, $errors could not run"
fi
