# ------------------------------------------------------------------
# place.tcl : global placement, scan chains, repair, legal placement
# ------------------------------------------------------------------

source flow/setup.tcl
source flow/reports.tcl
source flow/sizing.tcl

read_db $results/2_floorplan.odb
read_flow_constraints
source flow/wire_rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

if {[info exists read_register_master]} {
  source flow/read_registers.tcl
}
if {[info exists pin_cell_masters]} {
  source flow/pin_cells.tcl
}

global_placement -density $place_density -timing_driven

# Chains follow the placement, so they are stitched after it
source flow/scan_stitch.tcl

# ------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------

buffer_ports
estimate_parasitics -placement
repair_design

# Setup repair ahead of the clock tree, where the settings ask for it
if {[info exists long_wire_um]} {
  upsize_long_wire_drivers $long_wire_um $long_wire_buffer
}
if {$place_repair_timing} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
}

# ------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------
# Checks, reports and results
# ------------------------------------------------------------------

global_connect
check_macros
check_supplies
check_constraints $results/reports/place_constraints.rpt

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 -format summary > $results/reports/place_summary.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $results/reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -format summary > $results/reports/place_hold.rpt
report_worst_slack -max
report_tns
write_near_endpoints $results/reports/place_near.txt $near_endpoint_limit

write_db      $results/3_place.odb
write_def     $results/3_place.def
write_verilog $results/3_place.v
