# ------------------------------------------------------------------
# worst_paths.tcl : worst paths of one mode and corner
# ------------------------------------------------------------------

# One corner a session, from the project's root: setup paths at the
# slow corner, hold paths at the fast one.

source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl

set netlist     $::env(WORST_NETLIST)
set spef        $::env(WORST_SPEF)
set corner      $::env(WORST_CORNER)
set mode        $::env(WORST_MODE)
set report_file $::env(WORST_REPORT)

switch -- $corner {
  slow    { set path_delay max }
  fast    { set path_delay min }
  default { error "worst paths: corner '$corner' is neither slow nor fast" }
}
if {$mode ni {func shift}} {
  error "worst paths: mode '$mode' is neither func nor shift"
}

set_thread_count $thread_count

# ------------------------------------------------------------------
# Routed netlist at the corner
# ------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}

define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib
foreach master $sram_masters {
  read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $corner_srams $corner].lib
}

read_verilog $netlist
link_design $design_top

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------

# The port budgets take their reference register from the clock
# arrivals, so the wires are annotated before the constraints are read.
# A load set after the SPEF is timed wrongly until the SPEF is read
# again, so it is read once more after the constraints.
read_spef $spef

unset -nocomplain ::env(SDC_FREE_PORTS)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc_strict $design_sdc
set_propagated_clock [all_clocks]

read_spef $spef

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set group_count 5

report_checks -path_delay $path_delay -group_path_count $group_count \
  -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3 \
  > $report_file

# The worst path into the stump units' leaf registers, the weight store's
# one-cycle path, in a report of its own
if {$path_delay eq "max" && $mode eq "func"} {
  set leaf_pins {}
  foreach cell [get_cells *] {
    if {[string match {u_cascade.g_stump*.u_stump.leaf*} [get_full_name $cell]]} {
      lappend leaf_pins [get_pins -of_objects $cell -filter "direction == input && name == D"]
    }
  }
  if {![llength $leaf_pins]} {
    error "worst paths: no leaf register of a stump unit"
  }
  report_checks -path_delay max -to $leaf_pins -group_path_count 1 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3 \
    > [file rootname $report_file]_leaf.rpt
}

# The worst enable path into a clock gate, checked at the gate's own
# clock pin, in a report of its own
if {$mode eq "func"} {
  set gate_pins {}
  foreach cell [get_cells *] {
    if {[string match sg13g2_*lgcp_* [get_property $cell ref_name]]} {
      lappend gate_pins [get_pins -of_objects $cell -filter "name == GATE"]
    }
  }
  if {[llength $gate_pins]} {
    report_checks -path_delay $path_delay -to $gate_pins -group_path_count 1 -endpoint_path_count 1 \
      -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3 \
      > [file rootname $report_file]_gates.rpt
  }
}

report_wns -$path_delay -digits 3 >> $report_file
report_tns -$path_delay -digits 3 >> $report_file
report_worst_slack -$path_delay -digits 3 >> $report_file

# Setup endpoints with less slack than a fifth of the clk period (a
# tenth of clk_cfg's), for a shorter period
if {$path_delay eq "max"} {
  write_near_endpoints $report_file [expr {0.2 * [get_property [get_clocks clk] period]}] a
}
