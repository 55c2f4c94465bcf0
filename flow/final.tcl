# ------------------------------------------------------------------
# final.tcl : fill cells and the final database
# ------------------------------------------------------------------

source flow/settings.tcl
set stage_corners $repair_corners
source flow/setup.tcl
source flow/reports.tcl

read_db $results/5_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl

# The netlist goes without the fill cells, which have no function
write_verilog $results/6_final.v

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------

check_macros
check_supplies

write_db  $results/6_final.odb
write_def $results/6_final.def
write_sdc $results/6_final.sdc

# Timing reads the extracted wires through a SPEF file
define_process_corner -ext_model_index 0 X
extract_wires 6_final
report_stage final
