# ------------------------------------------------------------------
# route.tcl : detailed route and routed timing
# ------------------------------------------------------------------

source flow/settings.tcl
set stage_corners $repair_corners
source flow/setup.tcl
source flow/reports.tcl
source flow/balance.tcl
source flow/sizing.tcl

read_db $results/5_1_grt.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
set_dont_use $dont_use

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route \
  -output_drc $results/reports/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1

# Timing reads the extracted wires through a SPEF file
define_process_corner -ext_model_index 0 X

# ------------------------------------------------------------------
# Clock balance on extracted wires
# ------------------------------------------------------------------

# Estimates before routing miss branch delays by up to 0.2 ns, so the
# SRAM clock pins and clk_cfg are brought to the mean arrival of clk's
# sinks here. The edits are routed as an ECO.
extract_wires 5_route_unbalanced
report_stage unbalanced

# Extracted wires also show the loads that estimates missed, such as
# SRAM outputs whose nets cross another SRAM, so electrical repair and
# hold repair run in the same pass
set before [net_signatures]
global_route -start_incremental
set edits [balance_clocks]
if {[info exists read_register_master]} {
  incr edits [delay_read_registers $read_register_master]
}
repair_design
if {[info exists long_wire_um]} {
  upsize_long_wire_drivers $long_wire_um $long_wire_buffer
}
repair_timing -hold -hold_margin $hold_margin
repair_hold_other_modes $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# Extraction drops the router's patches, so the router runs again even
# without edits
set touched [changed_nets $before]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route: $edits clock edits, [llength $touched] nets routed again"
detailed_route \
  -output_drc $results/reports/route_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1

# Antenna faults that the route leaves are cured with diodes or bridges
# and routed again, round by round, where the settings ask for it
if {[info exists route_antenna_rounds]} {
  for {set round 1} {$round <= $route_antenna_rounds} {incr round} {
    set faults [check_antennas]
    if {$faults == 0} {
      break
    }
    puts "route: antenna round $round, $faults nets"
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    detailed_route \
      -output_drc $results/reports/route_antenna_drc.rpt \
      -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer \
      -verbose 1
  }
}

check_antennas -report_file $results/reports/route_antennas.rpt

# ------------------------------------------------------------------
# Results, then timing on extracted wires
# ------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db  $results/5_route.odb
write_def $results/5_route.def

extract_wires 5_route
report_stage route
report_checks -path_delay max -group_path_count 10 -format summary > $results/reports/route_summary.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/reports/route_paths.rpt
report_checks -path_delay min -group_path_count 5 > $results/reports/route_hold.rpt
