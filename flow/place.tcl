# ------------------------------------------------------------------
# place.tcl : global placement, scan chains, repair, legal placement
# ------------------------------------------------------------------

source flow/setup.tcl

read_db $results/2_floorplan.odb
read_sdc_strict $design_sdc
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -density $place_density -timing_driven

# Chains follow the placement, so they are stitched after it
source flow/scan_stitch.tcl

# ------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------

buffer_ports
estimate_parasitics -placement
repair_design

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

write_db      $results/3_place.odb
write_def     $results/3_place.def
write_verilog $results/3_place.v
