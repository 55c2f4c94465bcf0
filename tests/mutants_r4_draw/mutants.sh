# ------------------------------------------------------------------
# mutants.sh : new survivors of revision 4's mutant draw
# ------------------------------------------------------------------
# shellcheck shell=bash disable=SC2034

label="R4 DRAW"
source_dir=build/compact_r4/src
source_rule="make REVISION=4 r4-sources"
work_dir=build/compact_r4/mutants_r4_draw

# Both are caught by unit testbenches, so there are no proofs
mutants=(94_state_reset 97_top_slot_load_empty)
declare -A proofs=()
declare -A planted=()
declare -A proved=()

# Testbench, then the RTL files it needs
benches=(
  "tb_cascade_control fulmar_clock_gate.sv fulmar_cascade_control.sv"
  "tb_detection_output fulmar_pkg.sv fulmar_clock_gate.sv fulmar_detection_output.sv"
)
