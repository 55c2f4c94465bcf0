#!/usr/bin/env bash
# ------------------------------------------------------------------
# control_equiv.sh : control unit equivalence against the clean sources
# ------------------------------------------------------------------

# Usage: control_equiv.sh REFERENCE_DIR COPY_DIR; each holds rtl/. Prints
# one line: holds, fails or error, followed by the figures

set -uo pipefail

error() {
  echo "error $*"
  exit 2
}

[ $# -eq 2 ] || error "usage: control_equiv.sh REFERENCE_DIR COPY_DIR"
reference=$1/rtl
copy=$2/rtl
work=$2/control_equiv
wall=600
files=(fulmar_pkg.sv fulmar_reset_sync.sv fulmar_axi_lite.sv fulmar_registers.sv
       fulmar_core_control.sv fulmar_control.sv)

for tool in yosys timeout; do
  command -v "$tool" > /dev/null || error "$tool is not on PATH"
done
for file in "${files[@]}"; do
  [ -f "$reference/$file" ] || error "no $reference/$file"
  [ -f "$copy/$file" ] || error "no $copy/$file"
done

# The copy must differ from the reference, and only inside the control
# unit. A change elsewhere would pass here without being looked at.
changed=()
while read -r name; do
  cmp -s "$reference/$name" "$copy/$name" 2> /dev/null || changed+=("$name")
done < <( { (cd "$reference" && find . -type f); (cd "$copy" && find . -type f); } |
           sed 's|^\./||' | sort -u)
[ ${#changed[@]} -gt 0 ] || error "copy does not differ from the reference"
for name in "${changed[@]}"; do
  [[ " ${files[*]} " == *" $name "* ]] || error "copy changes $name, outside the control unit"
done

# Script
rm -rf "$work"
mkdir -p "$work"
script=$work/equiv.ys
log=$work/equiv.log
{
  for side in gold gate; do
    [ $side = gold ] && dir=$reference || dir=$copy
    echo "read_slang --top fulmar_control ${files[*]/#/$dir/}"
    echo "hierarchy -top fulmar_control"
    echo "proc"
    echo "flatten"
    echo "memory_map"
    echo "opt_clean"
    # Asynchronous clears become output multiplexers, so a register reads
    # its reset value for as long as its reset is asserted
    echo "async2sync"
    echo "rename fulmar_control $side"
    echo "design -stash $side"
    echo
  done
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "equiv_make gold gate equiv"
  echo "hierarchy -top equiv"
  echo "equiv_simple -seq 2"
  echo "equiv_induct -seq 2"
  echo "equiv_status"
} > "$script"

# Proof
start_time=$SECONDS
timeout "$wall" yosys -q -l "$log" -s "$script" > "$work/yosys.out" 2>&1
status=$?
seconds=$((SECONDS - start_time))
[ $status -ne 124 ] || error "no result within $wall s, see $log"
[ $status -eq 0 ] || error "yosys stops with status $status, see $log"

# Verdict from the last status report
total=$(grep -o 'Found [0-9]* \$equiv cells in equiv' "$log" | tail -1 | grep -o '[0-9]*')
counts=$(grep -o 'Of those cells [0-9]* are proven and [0-9]* are unproven' "$log" | tail -1)
proven=$(echo "$counts" | awk '{print $4}')
unproven=$(echo "$counts" | awk '{print $8}')
[ -n "$total" ] && [ -n "$proven" ] && [ -n "$unproven" ] || error "no equivalence status in $log"
[ "$total" -gt 0 ] && [ $((proven + unproven)) -eq "$total" ] || error "inconsistent status in $log"

if [ "$unproven" -eq 0 ]; then
  grep -q "Equivalence successfully proven" "$log" || error "no unproven point, yet no success in $log"
  echo "holds $proven of $total points proven in $seconds s"
  exit 0
fi
points=$(sed -n -E 's/^ *Unproven \$equiv .*: \\([^ ]*) \\.*/\1/p' "$log" | sed 's/_gold$//' | head -3 |
  paste -sd, - | sed 's/,/, /g')
echo "fails $unproven of $total points unproven ($points)"
exit 1
