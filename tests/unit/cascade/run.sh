#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh : build and run the cascade unit testbench
# ------------------------------------------------------------------
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/cascade}"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

mkdir -p "$build"

verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-NOLATCH \
  +define+FUNCTIONAL \
  --top-module tb_cascade \
  -Mdir "$build/obj" \
  "$root/rtl/fulmar_pkg.sv" \
  "$root/rtl/fulmar_sram.sv" \
  "$root/rtl/fulmar_clock_gate.sv" \
  "$root/rtl/fulmar_weight_store.sv" \
  "$root/rtl/fulmar_stump_unit.sv" \
  "$root/rtl/fulmar_early_sum.sv" \
  "$root/rtl/fulmar_mac_unit.sv" \
  "$root/rtl/fulmar_late_score.sv" \
  "$root/rtl/fulmar_cascade_control.sv" \
  "$root/rtl/fulmar_detection_output.sv" \
  "$root/rtl/fulmar_perf_counters.sv" \
  "$root/rtl/fulmar_cascade.sv" \
  "$root"/tb/models/*.v \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$here/tb_cascade.sv" > "$build/build.log"

"$build/obj/Vtb_cascade" | tee "$build/run.log"
