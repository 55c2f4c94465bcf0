# ------------------------------------------------------------------
# macros.tcl : SRAM placement from core and macro sizes
# ------------------------------------------------------------------

# Instances of one master, ordered by the indexes in their paths
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    # The wrapper's generate branch names the macro's size; leave it out
    regsub -all {g_[0-9]+x[0-9]+} [$inst getName] {} path
    set key [lmap number [regexp -all -inline {[0-9]+} $path] {format %06d $number}]
    lappend found [list [join $key .] $inst]
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

# Lower-left corner at (x, y) in microns, on the site and row grid of
# the core: rounded towards the core's inside, so that channels derived
# from a neighbour's edge only widen. Returns the box in microns.
proc place_sram {inst x y orient {towards {low low}}} {
  set core [[ord::get_db_block] getCoreArea]
  set steps [list [um $::site_width] [um $::row_height]]
  set origin [list [$core xMin] [$core yMin]]
  set snapped {}
  foreach value [list [um $x] [um $y]] step $steps base $origin side $towards {
    set count [expr {double($value - $base) / $step}]
    set count [expr {$side eq "high" ? ceil($count - 1e-9) : floor($count + 1e-9)}]
    lappend snapped [expr {$base + int($count) * $step}]
  }
  $inst setOrient $orient
  $inst setLocation {*}$snapped
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-60s %-2s %9.2f %9.2f" [$inst getName] $orient [to_um [$box xMin]] [to_um [$box yMin]]]
  list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]
}

set line_store   [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set cell_store   [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set weight_store [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]

if {[llength $line_store] != 4 || [llength $cell_store] != 4 || [llength $weight_store] != 2} {
  error "macros: expected 4 line store, 4 cell store and 2 weight store macros"
}

lassign $line_store   line0 line1 line2 line3
lassign $cell_store   cell0 cell1 cell2 cell3
lassign $weight_store weight0 weight1

set core [[ord::get_db_block] getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]

set line_width    [to_um [[$line0 getMaster] getWidth]]
set line_height   [to_um [[$line0 getMaster] getHeight]]
set cell_width    [to_um [[$cell0 getMaster] getWidth]]
set cell_height   [to_um [[$cell0 getMaster] getHeight]]
set weight_width  [to_um [[$weight0 getMaster] getWidth]]
set weight_height [to_um [[$weight0 getMaster] getHeight]]

if {$macro_arrangement eq "north_row"} {

  # ------------------------------------------------------------------
  # North rows: line store L0 and L1, cell store C0 to C3
  # ------------------------------------------------------------------

  # Row 1 runs from the west edge to the east edge: L0, C0, C1. The width
  # left over widens both channels alike.
  set row_slack [expr {$core_x1 - $core_x0 - $line_width - 2 * $cell_width}]
  if {$row_slack < 2 * $macro_channel} {
    error [format "macros: the north row needs %.1f um, the core is %.1f um wide" \
      [expr {$line_width + 2 * $cell_width + 2 * $macro_channel}] [expr {$core_x1 - $core_x0}]]
  }
  set row_channel [expr {$row_slack / 2}]

  # Pins face south, towards the window array. Each macro's place comes
  # from the edges of the one before it.
  set line0_box [place_sram $line0 $core_x0 [expr {$core_y1 - $line_height}] R0]
  set cell0_box [place_sram $cell0 [expr {[lindex $line0_box 2] + $row_channel}] [expr {$core_y1 - $cell_height}] R0 {high low}]
  set cell1_box [place_sram $cell1 [expr {$core_x1 - $cell_width}] [expr {$core_y1 - $cell_height}] R0]

  set line1_box [place_sram $line1 $core_x0 [expr {[lindex $line0_box 1] - $macro_stack_channel - $line_height}] R0]
  set cell2_box [place_sram $cell2 [lindex $cell0_box 0] [expr {[lindex $cell0_box 1] - $macro_stack_channel - $cell_height}] R0]
  set cell3_box [place_sram $cell3 [lindex $cell1_box 0] [expr {[lindex $cell1_box 1] - $macro_stack_channel - $cell_height}] R0]

  if {[lindex $cell1_box 0] - [lindex $cell0_box 2] < $macro_channel} {
    error "macros: the channel between C0 and C1 is narrower than $macro_channel um"
  }

  # ------------------------------------------------------------------
  # South edge: line store L2 and L3, weight store W0 and W1
  # ------------------------------------------------------------------

  # Mirrored, so that their pins face north
  set line2_box [place_sram $line2 $core_x0 $core_y0 MX]
  set line3_box [place_sram $line3 [expr {[lindex $line2_box 2] + $macro_channel}] $core_y0 MX {high low}]

  set weight0_box [place_sram $weight0 [expr {$core_x1 - $weight_width}] $core_y0 MX]
  set weight1_box [place_sram $weight1 [lindex $weight0_box 0] [expr {[lindex $weight0_box 3] + $macro_stack_channel}] MX {low high}]

} elseif {$macro_arrangement eq "west_column"} {

  # ----------------------------------------------------------------
  # North edge: cell store C0 to C3
  # ----------------------------------------------------------------

  # Two stacks on the north edge, C0 over C2 against the west edge and
  # C1 over C3 against the east edge, whose edges carry no pins. The bay
  # between the stacks carries the pin nets of C0 and C1 past the second
  # row.
  set cell0_box [place_sram $cell0 $core_x0 [expr {$core_y1 - $cell_height}] R0]
  set cell1_box [place_sram $cell1 [expr {$core_x1 - $cell_width}] [expr {$core_y1 - $cell_height}] R0]
  set cell2_box [place_sram $cell2 [lindex $cell0_box 0] [expr {[lindex $cell0_box 1] - $macro_stack_channel - $cell_height}] R0]
  set cell3_box [place_sram $cell3 [lindex $cell1_box 0] [expr {[lindex $cell1_box 1] - $macro_stack_channel - $cell_height}] R0]

  if {[lindex $cell1_box 0] - [lindex $cell0_box 2] < $cell_bay} {
    error [format "macros: %.1f um between the cell store's stacks, at least %.1f" \
      [expr {[lindex $cell1_box 0] - [lindex $cell0_box 2]}] $cell_bay]
  }

  # ----------------------------------------------------------------
  # West column: line store L0 to L3
  # ----------------------------------------------------------------

  # A stack from the south edge, every macro mirrored with its pins to
  # the north: each of L3, L2 and L1 faces the stacked channel below the
  # next, and L0 faces the gap up to C2, which holds the west pins. A strip between
  # the column and the west edge carries the nets from the channels'
  # west ends to the north-west.
  set line3_box [place_sram $line3 $core_x0 $core_y0 MX]
  set line2_box [place_sram $line2 $core_x0 [expr {[lindex $line3_box 3] + $macro_stack_channel}] MX {low high}]
  set line1_box [place_sram $line1 $core_x0 [expr {[lindex $line2_box 3] + $macro_stack_channel}] MX {low high}]
  set line0_box [place_sram $line0 $core_x0 [expr {[lindex $line1_box 3] + $macro_stack_channel}] MX {low high}]

  if {[lindex $cell2_box 1] - [lindex $line0_box 3] < $west_pin_gap} {
    error [format "macros: %.1f um between L0 and C2 for the west pins, at least %.1f" \
      [expr {[lindex $cell2_box 1] - [lindex $line0_box 3]}] $west_pin_gap]
  }

  # ----------------------------------------------------------------
  # South-east corner: weight store W0 and W1
  # ----------------------------------------------------------------

  set weight0_box [place_sram $weight0 [expr {$core_x1 - $weight_width}] $core_y0 MX]
  set weight1_box [place_sram $weight1 [lindex $weight0_box 0] [expr {[lindex $weight0_box 3] + $macro_stack_channel}] MX {low high}]

} else {
  error "macros: no macro arrangement $macro_arrangement"
}

# ------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------

# Narrow gaps between macros get soft blockages, so that global
# placement leaves them and their mouths to wires and buffers and the
# registers at the pins that face them. The settings may leave open the
# channels between stacked rows or those between side-by-side macros.
set block [ord::get_db_block]
set srams [concat $line_store $cell_store $weight_store]
set mouth [um $channel_mouth]
set channels {}
foreach first $srams {
  foreach second $srams {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    if {$x1 > $x0 && $y1 < $y0 && $y0 - $y1 <= [um $channel_blocked_below] && $channel_block_stacked} {
      lappend channels [list [expr {$x0 - $mouth}] $y1 [expr {$x1 + $mouth}] $y0]
    } elseif {$y1 > $y0 && $x1 < $x0 && $x0 - $x1 <= [um $channel_blocked_below] && $channel_block_side} {
      lappend channels [list $x1 [expr {$y0 - $mouth}] $x0 [expr {$y1 + $mouth}]]
    }
  }
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  puts [format "channel %9.2f %9.2f %9.2f %9.2f" [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1]]
}
