#!/bin/bash
# ------------------------------------------------------------------
# run.sh : build and run the cell window unit test
# ------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/cell_window}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL \
  --top-module fulmar_cell_window_tb \
  -Mdir "$build/obj" \
  "$root/rtl/fulmar_pkg.sv" \
  "$root/rtl/fulmar_sram.sv" \
  "$root/rtl/fulmar_clock_gate.sv" \
  "$root/rtl/fulmar_cell_store.sv" \
  "$root/rtl/fulmar_cell_sum.sv" \
  "$root/rtl/fulmar_column_loader.sv" \
  "$root/rtl/fulmar_window_control.sv" \
  "$root/rtl/fulmar_window_array.sv" \
  "$root/rtl/fulmar_select_port.sv" \
  "$root/rtl/fulmar_cell_window.sv" \
  "$root"/tb/models/*.v \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$root/tests/unit/cell_window/fulmar_cell_window_tb.sv" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/obj/Vfulmar_cell_window_tb" "$@"
