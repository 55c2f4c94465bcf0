# ------------------------------------------------------------------
# eco.tcl : revision 2's metal-only change on release 1.2's layout
# ------------------------------------------------------------------

source flow/settings.tcl
set stage_corners $repair_corners
source flow/setup.tcl
source flow/reports.tcl
source tools/eco_route.tcl
source eco/r2/paths.tcl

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

# The router moves wires of other nets to make way. Each other routed
# net is held as special wiring of the same shapes for this route, so
# that only the touched nets are routed, and is released after it; its
# wires come back from 7_edited.def when the routes are joined.
proc hold_nets {touched} {
  set held {}
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $touched} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set box [odb::dbSBox_create $swire $via $x $y NONE]
        if {[$box xMin] != [$shape xMin] || [$box yMin] != [$shape yMin]} {
          error "eco: a via of [$net getName] is not centred on its origin"
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
  }
  return $held
}

proc release_nets {held} {
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}

# Nets named in the router's violations, and the boxes of the violations
proc read_violations {report} {
  set nets {}
  set boxes {}
  if {![file exists $report]} {
    return [list $nets $boxes]
  }
  foreach line [split [read [open $report]] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets $name
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x1 y1 x2 y2]} {
      lappend boxes [list [um $x1] [um $y1] [um $x2] [um $y2]]
    }
  }
  return [list [lsort -unique $nets] $boxes]
}

# Held nets in a violation or with a shape within reach of one, which
# are routed anew in the next round. A net with wire above the change's
# layers stays held.
proc blocking_nets {held names boxes reach layers} {
  set found {}
  foreach net $held {
    set near [expr {[$net getName] in $names}]
    set low 1
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer ni $layers} {
          set low 0
        }
        foreach area $boxes {
          lassign $area x1 y1 x2 y2
          if {[$box xMax] >= $x1 - $reach && [$box xMin] <= $x2 + $reach &&
              [$box yMax] >= $y1 - $reach && [$box yMin] <= $y2 + $reach} {
            set near 1
          }
        }
      }
    }
    if {$near && $low} {
      lappend found $net
    }
  }
  return $found
}

set held [hold_nets $touched]
puts "eco: [llength $held] routed nets held"

# Antennas are cured by wire alone, since a diode would be a new cell.
# Where a held wire blocks the way into a spare cell's pin, the nets
# near the violations are released and routed anew, in up to three
# rounds.
set drc_report $results/reports/eco_drc.rpt
route_touched_nets $touched $eco_layers $drc_report
set moved {}
for {set round 1} {$round <= 3} {incr round} {
  lassign [read_violations $drc_report] names boxes
  if {![llength $boxes]} {
    break
  }
  set blocking [blocking_nets $held $names $boxes [um 0.5] {Metal1 Metal2 Metal3 Metal4}]
  puts "eco: round $round, [llength $boxes] violations, [llength $blocking] held nets near them released"
  if {![llength $blocking]} {
    break
  }
  global_route -start_incremental
  foreach net $blocking {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    lappend touched [$net getName]
    lappend moved [$net getName]
  }
  set held [lmap net $held {if {$net in $blocking} continue; set net}]
  route_touched_nets $touched $eco_layers $drc_report
}
lassign [read_violations $drc_report] names boxes
if {[llength $boxes]} {
  error "eco: [llength $boxes] routing violations are left; see $drc_report"
}
puts "eco: [llength $moved] other nets routed anew: [join $moved { }]"
check_antennas -report_file $results/reports/eco_antennas.rpt
release_nets $held
write_def $results/7_routed.def
set channel [open $results/moved_nets.txt w]
puts $channel [join $moved \n]
close $channel
