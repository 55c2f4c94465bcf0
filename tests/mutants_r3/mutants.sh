# ------------------------------------------------------------------
# mutants.sh : revision 3's surviving mutants and their checks
# ------------------------------------------------------------------
# shellcheck shell=bash disable=SC2034

label=R3
source_dir=build/compact_r3/src
source_rule="make REVISION=3 r3-sources"
work_dir=build/compact_r3/mutants_r3

# A mutant with proofs is judged by them, every other one by the unit
# testbenches. Each proof must reject its planted change.
mutants=(104_band_load_step_accept 110_descriptor_load_state 14_lane3_byte_bit4 15_fold_bit2)
declare -A proofs=(
  [104_band_load_step_accept]="window_control_equiv"
  [14_lane3_byte_bit4]="scaler_short_words word_fifo_order gradient_padding"
)
declare -A planted=(
  [window_control_equiv]=planted_band_load_level_last
  [scaler_short_words]=planted_word_end_lane2
  [word_fifo_order]=planted_fifo_read_wrap
  [gradient_padding]=planted_gradient_left_edge
)
declare -A proved=(
  [window_control_equiv]="equivalent with scan_en low"
  [scaler_short_words]="scaler words leave lane 3 only past the row end"
  [word_fifo_order]="word FIFO keeps order"
  [gradient_padding]="gradient results ignore row padding"
)

# Testbench, then the RTL files it needs
benches=(
  "tb_pass_sequencer fulmar_clock_gate.sv fulmar_pass_sequencer.sv"
  "tb_cell_sum fulmar_pkg.sv fulmar_clock_gate.sv fulmar_cell_sum.sv"
)
