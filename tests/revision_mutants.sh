#!/usr/bin/env bash
# ------------------------------------------------------------------
# revision_mutants.sh : mutants of a compact revision's RTL changes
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

source_dir=build/compact_r$revision/src
work_dir=build/compact_r$revision/mutants_r$revision
patch_dir=tests/mutants_r$revision
design_file=eco/r$revision/design.json
config_file=signoff/fulmar_compact_r$revision.toml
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

# Every mutant, or those named on the command line
if [ $# -gt 0 ]; then
  patches=("$@")
else
  patches=("$patch_dir"/*.patch)
  [ -f "${patches[0]}" ] || fail "no mutants in $patch_dir"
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

# Copy, mutate, run the bench and judge; a blank patch runs the clean copy
run_copy() {
  local name=$1 patch=$2 cores=$3
  local dir=$work_dir/$name

  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$dir/"

  if [ -n "$patch" ]; then
    if [ ! -f "$patch" ]; then
      echo "error no patch file $patch" > "$dir/verdict"
      return 0
    fi
    if ! patch -s -p1 --no-backup-if-mismatch -d "$dir" < "$patch" > "$dir/patch.log" 2>&1; then
      echo "error patch does not apply, see $dir/patch.log" > "$dir/verdict"
      return 0
    fi
    if diff -rq "$source_dir/rtl" "$dir/rtl" > /dev/null; then
      echo "error patch leaves the RTL unchanged" > "$dir/verdict"
      return 0
    fi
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

# Results
caught=0
survived=0
errors=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  verdict=$(cat "$work_dir/$name/verdict" 2> /dev/null || echo "error no verdict")
  case $verdict in
    caught*)
      caught=$((caught + 1))
      printf '%-9s %-28s %s\n' caught "$name" "${verdict#caught }" ;;
    pass)
      survived=$((survived + 1))
      printf '%-9s %s\n' SURVIVED "$name" ;;
    *)
      errors=$((errors + 1))
      printf '%-9s %-28s %s\n' ERROR "$name" "${verdict#error }" ;;
  esac
done

total=${#patches[@]}
echo "wall time $((SECONDS - start_time)) s"
if [ "$caught" -eq "$total" ]; then
  echo "MUTANTS R$revision PASS $caught of $total caught"
else
  fail "$caught of $total caught, $survived survived, $errors could not run"
fi
