# ------------------------------------------------------------------
# eco.tcl : revision 2's metal-only change on release 1.2's layout
# ------------------------------------------------------------------

source flow/settings.tcl
set stage_corners $repair_corners
source flow/setup.tcl
source flow/reports.tcl
source tools/eco_route.tcl
source eco/r2/paths.tcl
source eco/held_route.tcl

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

# The change list only moves pins between nets, so every cell keeps its
# place; sign-off's frozen check compares them with release 1.2's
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
file delete -force $results/reports/estimate_paths_full.rpt
estimate_parasitics -placement
report_registers estimate $registers

# ------------------------------------------------------------------
# Route of the touched nets, every other wire held
# ------------------------------------------------------------------

# Wires on a pin that changed net would join both nets, so each touched
# net is routed anew
foreach net_name $touched {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $results/7_edited.def

# Antennas are cured by wire alone, since a diode would be a new cell
set drc_report $results/reports/eco_drc.rpt
lassign [route_held $touched $eco_layers $drc_report] moved held
puts "eco: [llength $moved] other nets routed anew: [join $moved { }]"
check_antennas -report_file $results/reports/eco_antennas.rpt
release_nets $held
write_def $results/7_routed.def
set channel [open $results/moved_nets.txt w]
puts $channel [join $moved \n]
close $channel
