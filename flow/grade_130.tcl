# ------------------------------------------------------------------
# grade_130.tcl : settings of the 130 MHz grade, by stage
# ------------------------------------------------------------------

# Sourced at the end of settings.tcl when FULMAR_GRADE is 130. Each
# setting here replaces release 1.0's; the rest stand. The periods are
# the constraints' (constraints/fulmar.sdc, which reads the same grade).

# ------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------

set grade_build  build/grade_130
set limits_file  signoff/fulmar_130.limits.toml

# The kit update, derived into the grade's build folder (make eco-kit):
# its banned cells are don't-use from synthesis on, and its rules with
# raised capacitance on Metal1 to Metal5 are extracted at every corner
set kit_dir      $grade_build/kit
set ban_list     $kit_dir/banned_cells.txt
if {[file exists $ban_list]} {
  set channel [open $ban_list]
  set dont_use [concat $dont_use [split [string trim [read $channel]] \n]]
  close $channel
}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The outline and every pin of release 1.0, as fixed values and as its
# routed layout has them, so that the grade takes the same place in the
# chip
set die_size      {2315.52 1663.20}
set pins_from_def build/flow/6_final.def

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# The cell store's read registers stand below their macros' A_DOUT pins,
# in at most four rows, since its read leaves 0.35 ns for the wire
set read_register_master RM_IHPSG13_1P_512x64_c2_bm_bist
set read_register_rows   4

# An early clock at the cell store macros is left as the tree gives it,
# since it only moves their read ahead
set sram_balance_exempt  $read_register_master

# Setup repair from placement on, and drive 2 at least on nets whose
# pins span over 100 um
set place_repair_timing  1
set long_wire_um         100.0
set long_wire_buffer     sg13g2_buf_4

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

# The flow extracts the update's nominal rules, and sign-off's slow
# corner takes 12% more wire capacitance, so repair keeps a margin
set setup_margin         0.15

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set rc_rules       $kit_dir/IHP_rcx_patterns.rules
set wire_cap_scale 1.10
