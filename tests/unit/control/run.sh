#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh : build and run the control unit testbench
# ------------------------------------------------------------------
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/control}"

mkdir -p "$build"

# Function splitting is off because the split functions lose the
# join state of forks inside tasks; -O0 keeps the C++ build short.
verilator --binary --timing --timescale 1ps/1ps -j 4 \
  --output-split-cfuncs 0 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module tb_control \
  -Mdir "$build/obj" \
  "$root/rtl/fulmar_pkg.sv" \
  "$root/rtl/fulmar_reset_sync.sv" \
  "$root/rtl/fulmar_axi_lite.sv" \
  "$root/rtl/fulmar_registers.sv" \
  "$root/rtl/fulmar_core_control.sv" \
  "$root/rtl/fulmar_control.sv" \
  "$root"/tb/models/*.v \
  "$here/tb_control.sv" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/obj/Vtb_control" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
