# ------------------------------------------------------------------
# eco.tcl : revision 2's metal-only change on release 1.2's layout
# ------------------------------------------------------------------

source flow/settings.tcl
set stage_corners $repair_corners
source flow/setup.tcl
source flow/reports.tcl
source tools/eco_route.tcl

set start_db $::env(ECO_START)
set changes  $::env(ECO_CHANGES)

# The change's wires stay on Metal1 to Metal4, below the power grid's
# Metal5 stripes over the macros and TopMetal1's straps, so that Metal5
# and every via and metal mask above it are reused
set eco_layers Metal1-Metal4

read_db $start_db
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Pin changes from the change list
# ------------------------------------------------------------------

set registers {}
set new_nets {}
set touched {}
set count 0
global_route -start_incremental
foreach line [split [read [open $changes]] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line action inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  switch $action {
    disconnect {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
        error "eco: $inst_name/$pin is not on $net_name"
      }
      $iterm disconnect
    }
    connect {
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend new_nets $net_name
      }
      if {[$iterm getNet] ne "NULL"} {
        error "eco: $inst_name/$pin is already on [[$iterm getNet] getName]"
      }
      $iterm connect $net
      if {$pin eq "D"} {
        lappend registers $inst_name
      }
    }
    default {
      error "eco: unknown action $action in $changes"
    }
  }
  lappend touched $net_name
  incr count
}
set touched [lsort -unique $touched]
puts "eco: $count pin changes, [llength $new_nets] new nets, [llength $touched] nets touched"

# Cells, places and masters must be release 1.2's: the change list only
# moves pins between nets
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED}} {
    error "eco: [$inst getName] is [$inst getPlacementStatus]"
  }
}

# ------------------------------------------------------------------
# The new paths on estimated wires
# ------------------------------------------------------------------

# Every net is estimated from the placement, with the raised wire
# capacitance of each corner, before any new wire exists
proc report_registers {stage registers} {
  global results
  set channel [open $results/reports/${stage}_paths.rpt w]
  foreach register $registers {
    set pin [get_pins "$register/D"]
    foreach {side name} {max setup min hold} {
      set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        error "eco: no $name path ends at $register/D"
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set line [format "eco_path %-10s %-5s %8.3f  %s -> %s/D" $stage $name $slack $start $register]
      puts $line
      puts $channel $line
    }
    report_checks -to $pin -path_delay max -fields {slew cap fanout} >> $results/reports/${stage}_paths_full.rpt
    report_checks -to $pin -path_delay min >> $results/reports/${stage}_paths_full.rpt
  }
  close $channel
}

file delete -force $results/reports/estimate_paths_full.rpt $results/reports/routed_paths_full.rpt
estimate_parasitics -placement
report_registers estimate $registers

# ------------------------------------------------------------------
# Route of the touched nets
# ------------------------------------------------------------------

# Wires on a pin that changed net would join both nets, so each touched
# net is routed anew
foreach net_name $touched {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Antennas are cured by wire alone, since a diode would be a new cell
route_touched_nets $touched $eco_layers $results/reports/eco_drc.rpt
check_antennas -report_file $results/reports/eco_antennas.rpt

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

# The netlist goes without the fill cells, which have no function
write_verilog -remove_cells $fill_cells $results/7_eco.v
write_db  $results/7_eco.odb
write_def $results/7_eco.def
write_sdc $results/7_eco.sdc

define_process_corner -ext_model_index 0 X
extract_wires 7_eco
report_stage eco
report_registers routed $registers
report_checks -path_delay max -group_path_count 10 -format summary > $results/reports/eco_summary.rpt
report_checks -path_delay min -group_path_count 5 > $results/reports/eco_hold.rpt
