#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh : build and run the feature path unit testbench
# ------------------------------------------------------------------
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/feature_path}"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

mkdir -p "$build"

verilator --binary --timing --timescale 1ns/1ps -j 4 --assert \
  -Wno-fatal -Wno-lint -Wno-style -Wno-NOLATCH \
  +define+FUNCTIONAL \
  --top-module tb_feature_path \
  -Mdir "$build/obj" \
  "$root/rtl/fulmar_pkg.sv" \
  "$root/rtl/fulmar_sram.sv" \
  "$root/rtl/fulmar_clock_gate.sv" \
  "$root/rtl/fulmar_feature_fifo.sv" \
  "$root/rtl/fulmar_pixel_input.sv" \
  "$root/rtl/fulmar_level_geometry.sv" \
  "$root/rtl/fulmar_scaler_horizontal.sv" \
  "$root/rtl/fulmar_pass_sequencer.sv" \
  "$root/rtl/fulmar_line_store.sv" \
  "$root/rtl/fulmar_scaler_vertical.sv" \
  "$root/rtl/fulmar_gradient.sv" \
  "$root/rtl/fulmar_channel_sums.sv" \
  "$root/rtl/fulmar_feature_path.sv" \
  "$root"/tb/models/*.v \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$here/tb_feature_path.sv" > "$build/build.log"

"$build/obj/Vtb_feature_path" "$@" | tee "$build/run.log"

# The run passes only with its closing count and no failure
grep -Eq '^[0-9]+ passed, 0 failed$' "$build/run.log"
