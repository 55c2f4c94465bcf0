# ------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, scan flops and power grid
# ------------------------------------------------------------------

source flow/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
read_flow_constraints
source flow/wire_rc.tcl
set_dont_use $dont_use

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The core holds cells and macros at the starting utilization, with the
# long side east-west, on whole sites and rows
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Die margin on whole sites and rows
set origin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set origin_y [expr {ceil($core_margin / $row_height) * $row_height}]

# A fixed outline (die_size, width and height in um) gives the core
# inside the margin; without one, the synthesized area gives it
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_width  [expr {$die_width - 2 * $origin_x}]
  set core_height [expr {$die_height - 2 * $origin_y}]
  if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
      abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "floorplan: the fixed outline $die_size leaves a core off the site and row grid"
  }
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [expr {sqrt($core_area / $core_aspect)}]
  set core_width  [expr {$core_height * $core_aspect}]

  set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
}

initialize_floorplan -site $place_site \
  -die_area  [list 0 0 [expr {$core_width + 2 * $origin_x}] [expr {$core_height + 2 * $origin_y}]] \
  -core_area [list $origin_x $origin_y [expr {$origin_x + $core_width}] [expr {$origin_y + $core_height}]]

puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f %%" \
  $core_width $core_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks on the cells' grid, 0.48 um across and 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ------------------------------------------------------------------
# Macros and pins
# ------------------------------------------------------------------

source flow/macros.tcl

# No rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pins.tcl

# ------------------------------------------------------------------
# Scan flops, spare cells and power grid
# ------------------------------------------------------------------

source flow/scan_swap.tcl
if {[info exists spare_cells]} {
  source flow/spares.tcl
}
source flow/power.tcl

# ------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------

check_macros
check_supplies
check_constraints $results/reports/floorplan_constraints.rpt
report_design_area

write_db  $results/2_floorplan.odb
write_def $results/2_floorplan.def
