# ------------------------------------------------------------------
# held_route.tcl : routing of touched nets with the others held
# ------------------------------------------------------------------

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

# The touched nets routed with every other net held. Where a held wire
# blocks the way into a pin, the held nets near the violations (within
# 0.5 um, on Metal1 to Metal4 alone) are released and routed anew, in up
# to three rounds. Gives the released nets and those still held.
proc route_held {touched layers drc_report} {
  set held [hold_nets $touched]
  puts "eco: [llength $held] routed nets held"
  route_touched_nets $touched $layers $drc_report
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
    route_touched_nets $touched $layers $drc_report
  }
  lassign [read_violations $drc_report] names boxes
  if {[llength $boxes]} {
    error "eco: [llength $boxes] routing violations are left; see $drc_report"
  }
  return [list $moved $held]
}
