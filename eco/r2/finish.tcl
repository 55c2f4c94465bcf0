# ------------------------------------------------------------------
# finish.tcl : revision 2's joined layout, timed and written
# ------------------------------------------------------------------

source flow/settings.tcl
set stage_corners $repair_corners
source flow/setup.tcl
source flow/reports.tcl
source eco/r2/paths.tcl

read_def $::env(ECO_JOINED)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl

# Registers whose D pin the change list moves
set registers {}
foreach line [split [read [open $::env(ECO_CHANGES)]] \n] {
  if {[lindex $line 0] eq "connect" && [lindex $line 2] eq "D"} {
    lappend registers [lindex $line 1]
  }
}

# ------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies
check_antennas -report_file $results/reports/final_antennas.rpt

# The netlist goes without the fill cells, which have no function
write_verilog -remove_cells $fill_cells $results/7_eco.v
write_db  $results/7_eco.odb
write_def $results/7_eco.def
write_sdc $results/7_eco.sdc

# Timing reads the extracted wires through a SPEF file
define_process_corner -ext_model_index 0 X
extract_wires 7_eco
report_stage eco
file delete -force $results/reports/routed_paths_full.rpt
report_registers routed $registers
report_checks -path_delay max -group_path_count 10 -format summary > $results/reports/eco_summary.rpt
report_checks -path_delay min -group_path_count 5 > $results/reports/eco_hold.rpt
