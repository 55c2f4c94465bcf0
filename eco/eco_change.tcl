# ------------------------------------------------------------------
# eco_change.tcl : a functional change on a routed layout
# ------------------------------------------------------------------

source flow/settings.tcl
set stage_corners $repair_corners
source flow/setup.tcl
source flow/reports.tcl
source tools/eco_route.tcl
source eco/held_route.tcl

set start_db $::env(ECO_START)
set changes  $::env(ECO_CHANGES)

# Nets that the change list names with this prefix are new
set new_prefix $::env(ECO_PREFIX)

# New wires stay on the signal layers below the power grid's Metal5
# stripes, so that no supply wire is touched
set eco_layers Metal1-Metal4

read_db $start_db
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source flow/wire_rc.tcl

set block [ord::get_db_block]

# The database keeps a bus bit's brackets escaped; the change list names
# them plainly, as the netlist does
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# A new cell takes the nearest run of fill cells in one row that is wide
# enough, at the site nearest to its wanted place; the fill cells under
# it go, and the fill step below closes the gap that is left
proc place_new_cell {block inst x y} {
  set width [[$inst getMaster] getWidth]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set rows {}
  foreach fill [$block getInsts] {
    if {![string match sg13g2_fill_* [[$fill getMaster] getName]]} {
      continue
    }
    set box [$fill getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $fill]
  }
  set best {}
  dict for {row_y fills} $rows {
    set start -1
    set end -1
    set members {}
    foreach item [concat [lsort -integer -index 0 $fills] [list {-1 -1 {}}]] {
      lassign $item left right fill
      if {$left == $end} {
        set end $right
        lappend members $fill
        continue
      }
      if {$start >= 0 && $end - $start >= $width} {
        set spot [expr {$start + (max(0, min($end - $start - $width, $x - $width / 2 - $start)) / $step) * $step}]
        set cost [expr {abs($spot + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $spot $row_y $members]
        }
      }
      set start $left
      set end $right
      set members [list $fill]
    }
  }
  if {$best eq {}} {
    error "eco: no run of fill cells takes [$inst getName]"
  }
  lassign $best cost spot row_y members
  set orient [[lindex $members 0] getOrient]
  foreach fill $members {
    set box [$fill getBBox]
    if {[$box xMax] > $spot && [$box xMin] < $spot + $width} {
      odb::dbInst_destroy $fill
    }
  }
  $inst setOrient $orient
  $inst setLocation $spot $row_y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER  { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "eco: [$inst getName] placed at (%.2f, %.2f), %.1f um from its wanted place" \
    [expr {double($spot) / $dbu}] [expr {double($row_y) / $dbu}] [expr {double($cost) / $dbu}]]
}

# ------------------------------------------------------------------
# Pin changes and removals from the change list
# ------------------------------------------------------------------

set touched {}
set removed {}
set added {}
set count 0
global_route -start_incremental
foreach line [split [read [open $changes]] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line action inst_name pin net_name
  if {$action eq "add"} {
    set master [[ord::get_db] findMaster $pin]
    if {$master eq "NULL"} {
      error "eco: no master $pin"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    lassign [split $net_name ,] x y
    set dbu [$block getDbUnitsPerMicron]
    place_new_cell $block $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    lappend added $inst_name
    incr count
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  if {$action eq "remove"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
    lappend removed $inst_name
    odb::dbInst_destroy $inst
    incr count
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [find_net $block $net_name]
  switch $action {
    disconnect {
      if {[$iterm getNet] eq "NULL" || [plain [[$iterm getNet] getName]] ne $net_name} {
        error "eco: $inst_name/$pin is not on $net_name"
      }
      $iterm disconnect
    }
    connect {
      if {$net eq "NULL" && [string match ${new_prefix}* $net_name]} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
      } elseif {$net eq "NULL"} {
        error "eco: no net $net_name"
      }
      if {[$iterm getNet] ne "NULL"} {
        error "eco: $inst_name/$pin is already on [[$iterm getNet] getName]"
      }
      $iterm connect $net
    }
    default {
      error "eco: unknown action $action in $changes"
    }
  }
  lappend touched [$net getName]
  incr count
}

# Nets left with no pin go with the removed flops
set live {}
foreach net_name [lsort -unique $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    puts "eco: net $net_name removed with its last pin"
    continue
  }
  lappend live $net_name
}
set touched $live
puts "eco: $count changes, [llength $added] cells added, [llength $removed] cells removed, [llength $touched] nets touched"

# Every other cell keeps its place
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED}} {
    error "eco: [$inst getName] is [$inst getPlacementStatus]"
  }
}

# The removed flops' sites and the gaps beside new cells take fill cells,
# named apart from the flow's
filler_placement -prefix ECO_FILL_ $fill_cells
check_placement -verbose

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
set channel [open $results/touched_nets.txt w]
puts $channel [join $touched \n]
close $channel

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
