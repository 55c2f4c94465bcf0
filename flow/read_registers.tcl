# ------------------------------------------------------------------
# read_registers.tcl : cell store read registers at their macro pins
# ------------------------------------------------------------------

# Each A_DOUT pin of a cell store macro drives one read register. The
# registers are put in the rows below the macro's south edge, each as
# close to its pin as the rows allow, and held there (FIRM) through the
# later stages. Their nets take no buffer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_step [um $site_width]
set row_step [um $row_height]

set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

set placed_registers 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $read_register_master} {
    continue
  }
  set box [$macro getBBox]

  set loads {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set others {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend others $other
      }
    }
    if {[llength $others] != 1 || [[$others getMTerm] getName] ne "D" || [llength [$net getBTerms]]} {
      error "read registers: [$net getName] drives [llength $others] pins, not one register's D"
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] > [$box yMin] + [um 1.0]} {
      error "read registers: [$macro getName]/[[$iterm getMTerm] getName] is not on the macro's south edge"
    }
    lappend loads [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$others getInst]]
    set_dont_touch [get_nets [$net getName]]
  }

  # Rows below the halo, nearest first; each register goes to the first
  # row that is free at its pin, or else where a row ends soonest
  set first_row [expr {[$core yMin] + (([$box yMin] - [um $macro_halo] - [$core yMin]) / $row_step - 1) * $row_step}]
  set row_ends [lrepeat $read_register_rows [$core xMin]]
  foreach load [lsort -integer -index 0 $loads] {
    lassign $load pin_x register
    set width [[$register getMaster] getWidth]
    set x [expr {[$core xMin] + (max(0, $pin_x - $width / 2 - [$core xMin]) / $site_step) * $site_step}]
    set row -1
    for {set index 0} {$index < $read_register_rows} {incr index} {
      if {[lindex $row_ends $index] <= $x} {
        set row $index
        break
      }
    }
    if {$row < 0} {
      set row [lsearch -exact $row_ends [tcl::mathfunc::min {*}$row_ends]]
      set x [lindex $row_ends $row]
    }
    set y [expr {$first_row - $row * $row_step}]
    $register setOrient [dict get $row_orients $y]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lset row_ends $row [expr {$x + $width}]
    incr placed_registers
  }
}
puts "read registers: $placed_registers placed at their macro pins"
