# ------------------------------------------------------------------
# sizing.tcl : drive strength on long wires
# ------------------------------------------------------------------

# Cells of drive 1 driving a net whose pins span more than a limit are
# swapped for their drive-2 twin, where the library has one. Repair
# sizes by slack, and left such cells on the longest legs of the worst
# paths.
proc upsize_long_wire_drivers {limit_um} {
  set db [ord::get_db]
  set swapped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver NULL
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$driver eq "NULL" || [to_um [expr {$x1 - $x0 + $y1 - $y0}]] <= $limit_um} {
      continue
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[$inst isFixed] || [$inst isDoNotTouch] || ![regsub {_1$} $name {_2} twin]} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL" || [lsearch -glob $::dont_use $twin] >= 0} {
      continue
    }
    $inst swapMaster $master
    incr swapped
  }
  puts "sizing: $swapped drive-1 cells on nets longer than $limit_um um swapped for drive 2"
  return $swapped
}
