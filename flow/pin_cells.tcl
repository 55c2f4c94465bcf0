# ------------------------------------------------------------------
# pin_cells.tcl : registers and latches at the pins of macros
# ------------------------------------------------------------------

# For each macro of pin_cell_masters, the one cell on the far end of
# each signal pin's net (a read register on A_DOUT, an input latch or
# register on the other pins) is put in the rows beside the macro's pin
# edge, as close to its pin as the rows allow, and held there (FIRM).
# Nets with other loads, ports or tie cells are left to placement.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_step [um $site_width]
set row_step [um $row_height]

set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

set placed_pin_cells 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ni $pin_cell_masters} {
    continue
  }
  set box [$macro getBBox]
  # R0 has its pins on the south edge, MX on the north edge
  set north [expr {[$macro getOrient] eq "MX"}]

  set cells {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend others $other
      }
    }
    if {[llength $others] != 1} {
      continue
    }
    set cell [$others getInst]
    if {[[$cell getMaster] isBlock] || [string match sg13g2_tie* [[$cell getMaster] getName]] ||
        [$cell getPlacementStatus] in {FIRM FIXED LOCKED}} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend cells [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $cell]
  }

  # Rows beyond the halo, nearest first; each cell goes to the first row
  # that is free at its pin, or else where a row ends soonest
  if {$north} {
    set first_row [expr {[$core yMin] + (([$box yMax] + [um $macro_halo] - [$core yMin] + $row_step - 1) / $row_step) * $row_step}]
    set row_step_signed $row_step
  } else {
    set first_row [expr {[$core yMin] + (([$box yMin] - [um $macro_halo] - [$core yMin]) / $row_step - 1) * $row_step}]
    set row_step_signed [expr {-$row_step}]
  }
  set row_ends [lrepeat $pin_cell_rows [$box xMin]]
  foreach entry [lsort -integer -index 0 $cells] {
    lassign $entry pin_x cell
    set width [[$cell getMaster] getWidth]
    set x [expr {[$core xMin] + (max(0, $pin_x - $width / 2 - [$core xMin]) / $site_step) * $site_step}]
    set row -1
    for {set index 0} {$index < $pin_cell_rows} {incr index} {
      if {[lindex $row_ends $index] <= $x} {
        set row $index
        break
      }
    }
    if {$row < 0} {
      set row [lsearch -exact $row_ends [tcl::mathfunc::min {*}$row_ends]]
      set x [lindex $row_ends $row]
    }
    if {$x + $width > [$core xMax]} {
      error "pin cells: no room beside [$macro getName] for [$cell getName]"
    }
    set y [expr {$first_row + $row * $row_step_signed}]
    $cell setOrient [dict get $row_orients $y]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    lset row_ends $row [expr {$x + $width}]
    incr placed_pin_cells
  }
}
puts "pin cells: $placed_pin_cells placed at their macro pins"
