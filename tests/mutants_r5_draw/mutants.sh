# ------------------------------------------------------------------
# mutants.sh : new survivors of revision 5's mutant draw
# ------------------------------------------------------------------
# shellcheck shell=bash disable=SC2034

label="R5 DRAW"
source_dir=build/r5/src
source_rule="make REVISION=5 r5-sources"
work_dir=build/r5/mutants_r5_draw

# Both are caught by unit testbenches, so there are no proofs
mutants=(97_state_reset 99_top_slot_load_empty)
declare -A proofs=()
declare -A planted=()
declare -A proved=()

# Testbench, then the RTL files it needs. The released modules have no
# scan_en port and no clock gates, so revision 4's testbenches do not
# build against them.
benches=(
  "tb_cascade_control fulmar_cascade_control.sv"
  "tb_detection_output fulmar_pkg.sv fulmar_detection_output.sv"
)
