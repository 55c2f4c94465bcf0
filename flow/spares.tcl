# ------------------------------------------------------------------
# spares.tcl : spare cell groups fixed on a grid over the core
# ------------------------------------------------------------------

# Runs after the scan swap. The swap replaces every flop by a new
# instance, so a place given to a spare flop before it would be lost.
set block [ord::get_db_block]
set row_step [um $row_height]
set site_step [um $site_width]

# Members of a group, ties first, named as in the netlist
set spare_suffixes {tiehi tielo}
foreach {kind master count} $spare_cells {
  if {$count == 1} {
    lappend spare_suffixes $kind
  } else {
    for {set index 1} {$index <= $count} {incr index} {
      lappend spare_suffixes ${kind}_$index
    }
  }
}

# ------------------------------------------------------------------
# Grid and obstacles
# ------------------------------------------------------------------

# Grid points at the centres of equal cells of the rows' extent
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set core_x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set core_x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
set core_y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set core_y1 [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 0}]] + $row_step}]
lassign $spare_grid grid_rows grid_columns

# Macros with a band around them: the cell store's read registers take
# the rows below its pin edges, and pin registers take the channels
set keep_out [um [expr {max($macro_stack_channel, $macro_halo)}]]
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
      [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
  } elseif {[$inst isPlaced]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Lower-left corner and orientation of the free stretch of a row, one
# group wide and on its sites, whose centre is nearest to a point
proc nearest_place {rows obstacles width height step px py} {
  set best {}
  set best_distance Inf
  set by_distance [lmap row $rows {linsert $row 0 [expr {abs([lindex $row 0] + $height / 2.0 - $py)}]}]
  foreach row [lsort -real -index 0 $by_distance] {
    lassign $row dy y x0 x1 orient
    if {$dy >= $best_distance} {
      break
    }
    set blocked {}
    foreach box $obstacles {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y + $height && $by1 > $y && $bx0 < $x1 && $bx1 > $x0} {
        lappend blocked [list $bx0 $bx1]
      }
    }
    lappend blocked [list $x1 $x1]
    set start $x0
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span low high
      set first [expr {$x0 + (($start - $x0 + $step - 1) / $step) * $step}]
      set last [expr {$x0 + (($low - $width - $x0) / $step) * $step}]
      if {$last >= $first} {
        set wanted [expr {$x0 + round(($px - $width / 2.0 - $x0) / $step) * $step}]
        set x [expr {min(max($wanted, $first), $last)}]
        set distance [expr {hypot($x + $width / 2.0 - $px, $dy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x $y $orient]
        }
      }
      set start [expr {max($start, $high)}]
    }
  }
  return $best
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

set scan_plain [dict keys $scan_pairs]
set spare_count 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set grid_column 0} {$grid_column < $grid_columns} {incr grid_column} {
    set base ${spare_prefix}_r${grid_row}_c$grid_column
    set members {}
    set width 0
    foreach suffix $spare_suffixes {
      set inst [$block findInst ${base}_$suffix]
      if {$inst eq "NULL"} {
        error "spares: the netlist has no ${base}_$suffix"
      }
      if {[[$inst getMaster] getName] in $scan_plain} {
        error "spares: ${base}_$suffix is not yet a scan flop; the spares are placed after the scan swap"
      }
      lappend members $inst
      incr width [[$inst getMaster] getWidth]
    }

    set px [expr {$core_x0 + ($grid_column + 0.5) * ($core_x1 - $core_x0) / $grid_columns}]
    set py [expr {$core_y0 + ($grid_row + 0.5) * ($core_y1 - $core_y0) / $grid_rows}]
    set place [nearest_place $rows $obstacles $width $row_step $site_step $px $py]
    if {$place eq ""} {
      error "spares: no free stretch of [format %.2f [to_um $width]] um in any row for $base"
    }

    lassign $place x y orient
    set left $x
    foreach inst $members {
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      incr left [[$inst getMaster] getWidth]
      incr spare_count
    }
    lappend obstacles [list $x $y $left [expr {$y + $row_step}]]
    puts [format "spares: %-18s %9.2f %9.2f  %6.1f um from its grid point" $base [to_um $x] [to_um $y] \
      [to_um [expr {hypot($x + $width / 2.0 - $px, $y + $row_step / 2.0 - $py)}]]]
  }
}

# Every spare of the netlist belongs to the grid
set named 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_r*_c*_* [$inst getName]]} {
    incr named
  }
}
if {$named != $spare_count} {
  error "spares: the netlist holds $named spare cells, the grid places $spare_count"
}
puts "spares: $spare_count cells in [expr {$grid_rows * $grid_columns}] groups fixed"
