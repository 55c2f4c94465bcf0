# ------------------------------------------------------------------
# checks.tcl : checks that stop a stage
# ------------------------------------------------------------------

# Constraints are read with queries that fail on a name that matches
# nothing, where the timer would only warn and go on.
proc read_sdc_strict {file} {
  foreach query {get_ports get_clocks get_pins get_cells get_nets} {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      if {[llength $args] == 1} {
        foreach pattern [lindex $args 0] {
          if {[llength [::loose_QUERY $pattern]] == 0} {
            error "constraints: QUERY '$pattern' matches nothing"
          }
        }
      }
      ::loose_QUERY {*}$args
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query {get_ports get_clocks get_pins get_cells get_nets} {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# The flow's constraints. Without flow_modes they are the flow's own
# mode, with scan_en and scan_mode free; with it, the first of sign-off's
# modes that it names, as sign-off reads that mode.
proc read_flow_constraints {{mode ""}} {
  if {$mode eq "" && [info exists ::flow_modes]} {
    set mode [lindex $::flow_modes 0]
  }
  if {$mode eq ""} {
    read_sdc_strict $::design_sdc
    return
  }
  set ::env(SIGNOFF_MODE) $mode
  set failed [catch {read_sdc_strict $::design_sdc} message]
  unset ::env(SIGNOFF_MODE)
  if {$failed} {
    error $message
  }
}

# Hold repair in each further mode of flow_modes, then the first mode's
# constraints again, with propagated clocks
proc repair_hold_other_modes {margin} {
  if {![info exists ::flow_modes]} {
    return
  }
  foreach mode [lrange $::flow_modes 1 end] {
    read_flow_constraints $mode
    set_propagated_clock [all_clocks]
    puts "modes: hold repair in $mode"
    repair_timing -hold -hold_margin $margin
  }
  read_flow_constraints
  set_propagated_clock [all_clocks]
}

# Unconstrained endpoints, unclocked registers, loops and inputs without
# a delay. Only the two reset inputs may go without one.
proc check_constraints {report} {
  with_output_to_variable text {check_setup -verbose}
  set findings {}
  set missing_delay 0
  foreach line [split $text "\n"] {
    if {[regexp {missing set_input_delay} $line]} {
      set missing_delay 1
      continue
    }
    if {[regexp {^Warning} $line]} {
      set missing_delay 0
      lappend findings $line
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$missing_delay && $name in {rst_n rst_cfg_n}} {
      continue
    }
    lappend findings $line
  }
  set channel [open $report w]
  puts $channel $text
  close $channel
  if {[llength $findings]} {
    error "constraints: check_setup reports:\n[join $findings \n]"
  }
}

# Every macro placed, fixed, inside the core, unrotated and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macros: $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      error "macros: $name is [$inst getOrient], only R0 and MX keep its supply pins upright"
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    foreach edge $edges {
      if {$edge % $grid} {
        error "macros: $name is off the manufacturing grid"
      }
    }
    foreach {other other_edges} $boxes {
      lassign $other_edges x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros: $name overlaps $other"
      }
    }
    lappend boxes $name $edges
  }
}

# Every supply pin on a supply net, and each supply net in one piece
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supplies: [llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}
