# ------------------------------------------------------------------
# grade_compact.tcl : settings of the compact derivative, by stage
# ------------------------------------------------------------------

# Sourced at the end of settings.tcl when FULMAR_GRADE is compact. Each
# setting here replaces release 1.0's; the rest stand. The periods are
# release 1.0's (constraints/fulmar.sdc, which reads the same name).

# ------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------

set grade_build  build/grade_compact
set limits_file  signoff/fulmar_compact.limits.toml

# The kit update, derived into the derivative's build folder: its
# banned cells are don't-use from synthesis on, and its rules with
# raised capacitance on Metal1 to Metal5 are extracted at every corner
set kit_dir      $grade_build/kit
set ban_list     $kit_dir/banned_cells.txt
if {[file exists $ban_list]} {
  set channel [open $ban_list]
  set dont_use [concat $dont_use [split [string trim [read $channel]] \n]]
  close $channel
}

# Both of sign-off's modes: func for setup and hold, with scan_en and
# scan_mode held at 0, and shift for hold
set flow_modes   {func shift}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# 64 groups on an 8 x 8 grid (rows, then columns), added to the
# synthesized netlist and fixed at the floorplan. The flop is clocked
# from clk with its data tied low and its reset tied inactive, and is
# stitched into the scan chains, eight to a chain.
set spare_prefix spare
set spare_grid   {8 8}
set spare_cells  {
  nand2 sg13g2_nand2_1  2
  nor2  sg13g2_nor2_1   2
  inv   sg13g2_inv_2    2
  mux2  sg13g2_mux2_1   1
  buf   sg13g2_buf_2    1
  flop  sg13g2_dfrbp_1  1
}
set spare_ties   {sg13g2_tiehi sg13g2_tielo}
set spare_clock  clk

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Fixed from the first synthesis on the update (1,975,850 um2 of cells
# and macros, and 8,825 um2 of spare cells) at 65.5%, with a 1.4:1 core
# on whole sites and rows: core 2059.20 x 1470.42 um, 65.55%
set die_size              {2079.36 1493.10}
set core_utilization      0.655
set core_utilization_band {0.65 0.66}
set place_utilization_max 0.78

# Line store as a west column from the south edge, the cell store in
# two stacks on the north edge against the west and east edges, the
# weight store in the south-east corner; at least 300 um between the
# cell store's stacks for the pin nets of C0 and C1, and 250 um between
# L0 and C2 for the west pins
set macro_arrangement     west_column
set cell_bay              300.0
set west_pin_gap          250.0

# The stacked rows' channels stay blocked to placement as in release
# 1.0; the registers and latches at the pins are put there by script
# (read registers and pin cells, below)

# Pins in release 1.0's order along each edge, spread over the new edges
set pins_in_order         build/flow/6_final.def

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Density on the placeable area, the core less the macros, their halos
# and the blocked channels (about 1.70 mm2), which the placed cells fill
# to 0.68
set place_density        0.72

# The cell store's read registers stand below their macros' A_DOUT pins,
# and an early clock at those macros is left as the tree gives it
set read_register_master RM_IHPSG13_1P_512x64_c2_bm_bist
set read_register_rows   4
set sram_balance_exempt  $read_register_master

# The line store's registers and latches stand in the rows beside
# their macros' pins, in its channels
set pin_cell_masters     {RM_IHPSG13_1P_256x32_c2_bm_bist}
set pin_cell_rows        6

# Setup repair from placement on, and drive 2 at least on nets whose
# pins span over 100 um where the driver has less than 0.5 ns of setup
# slack
set place_repair_timing  1
set long_wire_um         100.0
set long_wire_slack      0.5
set long_wire_buffer     sg13g2_buf_4

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

# Estimates and extraction take sign-off's capacitance at each corner
# (the update's 1.10 on Metal1 to Metal5 times 1.12, 1.00 and 0.88), so
# repair keeps no margin for it
set setup_margin          0.0
set wire_cap_corner_scale {slow 1.232 typical 1.10 fast 0.968}
set corner_rules_dir      $grade_build/rc

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

# Less capacity kept back than in release 1.0: Metal2 keeps 0.3 for pin
# access, and Metal4 none, since no cell pin is on it and nets turn
# round the corners of the line store column and the cell store stacks
# there (R22)
set route_adjustments {
  Metal2    0.3
  Metal3    0.3
  Metal4    0.0
  Metal5    0.1
  TopMetal1 0.0
}

set rc_rules       $kit_dir/IHP_rcx_patterns.rules
set wire_cap_scale 1.10
