# ------------------------------------------------------------------
# sizing.tcl : drive strength on long wires
# ------------------------------------------------------------------

# Span of a net's pins in um, half the perimeter of their box
proc net_span {net} {
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  lappend boxes {*}[lmap bterm [$net getBTerms] {$bterm getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  to_um [expr {$x1 - $x0 + $y1 - $y0}]
}

# Cells of drive 1 on nets whose pins span more than a limit get their
# drive-2 twin, or a buffer beside them where the library has no twin
# (nand3, nand4, o21ai, xor2 and others). Slack-driven repair left such
# cells on the longest legs of the worst paths. With long_wire_slack (ns)
# set, only drivers with less setup slack than that are taken.
proc upsize_long_wire_drivers {limit_um buffer_cell} {
  set db [ord::get_db]
  set long {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getITerms]] < 2} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match *_1 [[$inst getMaster] getName]] || [$inst isFixed] || [$inst isDoNotTouch] ||
        [$net isDoNotTouch] || [net_span $net] <= $limit_um} {
      continue
    }
    # With long_wire_slack, only nets on paths that need the drive
    if {[info exists ::long_wire_slack] &&
        [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] slack_max] >= $::long_wire_slack} {
      continue
    }
    lappend long $net $inst
  }

  set swapped 0
  set buffered 0
  foreach {net inst} $long {
    regsub {_1$} [[$inst getMaster] getName] {_2} twin
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [lsearch -glob $::dont_use $twin] < 0} {
      $inst swapMaster $master
      incr swapped
    } else {
      set box [$inst getBBox]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
        -location [list [to_um [$box xMax]] [to_um [$box yMin]]] -buffer_name long_wire -net_name long_wire
      incr buffered
    }
  }
  puts "sizing: nets over $limit_um um driven at drive 1: $swapped cells swapped for drive 2, $buffered buffered"
  return [expr {$swapped + $buffered}]
}
