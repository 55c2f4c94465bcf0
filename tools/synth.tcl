# ------------------------------------------------------------------
# synth.tcl : block synthesis with gatesyn
# ------------------------------------------------------------------

# Called from the project's root by tools.mk:
#   gatesyn tools/synth.tcl OUT_DIR RTL_FILES..
lassign $argv out_dir
set rtl_files [lrange $argv 1 end]

source flow/settings.tcl

file mkdir $out_dir $out_dir/stages

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Slow corner first, since the first Liberty file sets the units
read_liberty $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}

# Wire values of the process in place of the library's wire load model
read_lef -tech $tech_lef
read_lef -library $cell_lef

set_dont_use $dont_use
set_thread_count $thread_count

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# Registers keep their polarity and their names, so that the layout's
# netlist can be proved register by register against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# For the breakdown by unit, the modules named in SYNTH_BY_UNIT keep
# their ports and borders
if {[info exists ::env(SYNTH_BY_UNIT)]} {
  set_keep_hierarchy -ports {*}$::env(SYNTH_BY_UNIT)
}

read_rtl -top $design_top {*}$rtl_files
read_sdc -read_dir /opt/signoff $design_sdc

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                     > $out_dir/results.rpt
report_cell_usage                  > $out_dir/cell_usage.rpt
report_design_area                 > $out_dir/area.rpt
report_estimate                    > $out_dir/estimate.rpt
report_checks -path_count 20       > $out_dir/paths.rpt
report_checks -unconstrained -path_count 5 > $out_dir/unconstrained.rpt

# All cells, and logic cells without buffers and ties
set counts [dict create cells 0 buffers 0 ties 0 macros 0]
foreach cell [get_cells *] {
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    dict incr counts ties
  }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $out_dir/counts.rpt w]
puts $report [format "%-12s %8d" synth_cells [dict get $counts cells]]
puts $report [format "%-12s %8d" logic_cells $logic]
puts $report [format "%-12s %8d" buffers [dict get $counts buffers]]
puts $report [format "%-12s %8d" ties [dict get $counts ties]]
puts $report [format "%-12s %8d" registers [llength [all_registers -cells]]]
puts $report [format "%-12s %8d" macros [dict get $counts macros]]
close $report

write_netlist $out_dir/$design_top.v
