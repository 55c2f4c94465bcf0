# ------------------------------------------------------------------
# views.tcl : timing view and abstract of the final block
# ------------------------------------------------------------------

# One corner a session: with several loaded, a fast view takes the slow
# corner's clock-to-output delays and hides hold misses at the top
source flow/settings.tcl
set view_corner $::env(VIEW_CORNER)
set stage_corners [list $view_corner]
source flow/setup.tcl

read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc_strict $design_sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

set views $results/views
file mkdir $views
write_timing_model -library_name fulmar_$view_corner -corner $view_corner $views/fulmar_$view_corner.lib

# Abstract, netlist and constraints are the same at every corner
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fulmar.lef
  write_verilog -remove_cells $fill_cells $views/fulmar.v
  write_sdc $views/fulmar.sdc
}
