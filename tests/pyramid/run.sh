#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh : build and run the full pyramid simulation
# ------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/../.."

case_dir=${PYRAMID_CASE:-build/pyramid}
work_dir=build/pyramid_tb
sram_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Frame data from the reference model
if [ "$case_dir" = build/pyramid ]; then
  for name in params regs pixels expected; do
    if [ ! -f "$case_dir/$name.hex" ]; then
      python3 model/pyramid.py --out "$case_dir"
      break
    fi
  done
fi

# Sources, package first
sources=(rtl/fulmar_pkg.sv)
for file in rtl/*.sv; do
  if [ "$file" != rtl/fulmar_pkg.sv ]; then
    sources+=("$file")
  fi
done
sources+=(tb/models/*.v)
sources+=("$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in 256x32 512x64 256x64; do
  sources+=("$sram_dir/RM_IHPSG13_1P_${macro}_c2_bm_bist.v")
done
sources+=(tests/pyramid/fulmar_pyramid_tb.sv)

# Build
mkdir -p "$work_dir"
verilator --binary --timing -O2 -j 4 \
  --top-module fulmar_pyramid_tb \
  --timescale 1ns/1ps \
  +define+FUNCTIONAL \
  -Wno-fatal \
  --Mdir "$work_dir/obj" \
  "${sources[@]}" \
  > "$work_dir/build.log" 2>&1 || {
  tail -n 40 "$work_dir/build.log"
  echo "PYRAMID FAIL: build failed, see $work_dir/build.log"
  exit 1
}

# Run; a run that ends without its PASS line has failed
log=$work_dir/run.log
status=0
"$work_dir/obj/Vfulmar_pyramid_tb" "+case_dir=$case_dir" 2>&1 | tee "$log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^PYRAMID PASS' "$log"; then
  echo "PYRAMID FAIL: simulation exit status $status, see $log"
  exit 1
fi
