# ------------------------------------------------------------------
# grt.tcl : global route, repair on routes and antenna diodes
# ------------------------------------------------------------------

source flow/settings.tcl
set stage_corners $repair_corners
source flow/setup.tcl
source flow/reports.tcl
source flow/sizing.tcl

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl
set_dont_use $dont_use

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow leaves markers in the database, which a later route that has
# none does not clear, so each full route starts without them
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}
}

set congestion_report $results/reports/congestion.rpt
clear_route_markers
global_route -congestion_report_file $congestion_report -congestion_iterations 100 -verbose

estimate_parasitics -global_routing
report_stage groute
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/reports/groute_paths.rpt

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
repair_hold_other_modes $hold_margin
if {[info exists long_wire_um]} {
  upsize_long_wire_drivers $long_wire_um $long_wire_buffer
}
detailed_placement
global_route -end_incremental

# Incremental routing keeps the routes that the repair left alone, so
# it cannot move the read buses out of a crowded band. All nets are
# routed again on the repaired netlist.
clear_route_markers
global_route -congestion_report_file $congestion_report -congestion_iterations 100 -verbose

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

# ------------------------------------------------------------------
# Checks, reports and results
# ------------------------------------------------------------------

if {[route_markers]} {
  error "grt: routes overflow on [route_markers] gcell edges, see $congestion_report"
}
global_connect
check_macros
check_supplies

estimate_parasitics -global_routing
report_stage grt
report_checks -path_delay max -group_path_count 10 -format summary > $results/reports/grt_summary.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 5 > $results/reports/grt_hold.rpt
write_near_endpoints $results/reports/grt_near.txt $near_endpoint_limit

write_db  $results/5_1_grt.odb
write_def $results/5_1_grt.def
