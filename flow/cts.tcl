# ------------------------------------------------------------------
# cts.tcl : clock trees, timing repair and legal placement
# ------------------------------------------------------------------

source flow/settings.tcl
set stage_corners $repair_corners
source flow/setup.tcl
source flow/reports.tcl
source flow/sizing.tcl
source flow/balance.tcl

read_db $results/3_place.odb
read_flow_constraints
source flow/wire_rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# One build for clk and clk_cfg, flops and SRAM clock pins alike. The
# skew bound keeps the builder from spending skew on data paths.
estimate_parasitics -placement
set cts_options {}
if {[info exists cts_leaf_buffer]} {
  lappend cts_options -sink_clustering_buffer $cts_leaf_buffer
}
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew \
  {*}$cts_options

# ------------------------------------------------------------------
# clk_cfg balanced to clk
# ------------------------------------------------------------------

# clk_cfg has a twentieth of the sinks and a shallower tree. Buffers
# ahead of its root delay it to the mean arrival of clk at the slow
# corner, so that the crossings keep to the port allowance.
set ::clock_tree_built 1
estimate_parasitics -placement
set cfg_gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival clk_cfg slow]}]

set cfg_root [get_pins -of_objects [get_nets clk_cfg] -filter "direction == input"]
set cfg_start [get_property $cfg_root arrival_max_rise]
set root_box [[[sta::sta_to_db_pin $cfg_root] getInst] getBBox]
set root_location [list [to_um [$root_box xMin]] [to_um [$root_box yMin]]]

set cfg_delays {}
while {[get_property $cfg_root arrival_max_rise] - $cfg_start < $cfg_gap - $cfg_balance_step / 2} {
  if {[llength $cfg_delays] >= $cfg_balance_most} {
    error "cts: clk_cfg still arrives early after $cfg_balance_most delay buffers"
  }
  lappend cfg_delays [insert_buffer -buffer_cell $cfg_balance_buffer -net clk_cfg -location $root_location \
    -buffer_name clk_cfg_delay -net_name clk_cfg_delay]
  estimate_parasitics -placement
}
set_dont_touch $cfg_delays
puts [format "cts: clk_cfg %.3f ns early, %d delay buffers add %.3f ns" $cfg_gap [llength $cfg_delays] \
  [expr {[get_property $cfg_root arrival_max_rise] - $cfg_start}]]

# ------------------------------------------------------------------
# Port budgets from the tree
# ------------------------------------------------------------------

# The constraints count port delays from the mean clock arrival, which
# exists only now
read_flow_constraints
set_propagated_clock [all_clocks]

# Read registers that the tree clocks before their macro
if {[info exists read_register_master]} {
  estimate_parasitics -placement
  delay_read_registers $read_register_master
}

# ------------------------------------------------------------------
# Timing repair and legal placement
# ------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts_built
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
repair_hold_other_modes $hold_margin

if {[info exists long_wire_um]} {
  upsize_long_wire_drivers $long_wire_um $long_wire_buffer
}
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Checks, reports and results
# ------------------------------------------------------------------

global_connect
check_macros
check_supplies
check_constraints $results/reports/cts_constraints.rpt

estimate_parasitics -placement
report_stage cts
report_clock_skew > $results/reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 > $results/reports/cts_hold.rpt

write_db      $results/4_cts.odb
write_def     $results/4_cts.def
