# ------------------------------------------------------------------
# pins.tcl : port sides and ranges from the macro placement
# ------------------------------------------------------------------

# Signal pins of a routed DEF: name, layer, centre and size in um
proc def_signal_pins {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    error "pins: $path gives no distance units"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pins: $path has no PINS section"
  }
  set pins {}
  foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline \
      {\n\s+- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $section] {
    lappend pins [list $name $layer \
      [expr {double($x + ($x0 + $x1) / 2.0) / $units}] [expr {double($y + ($y0 + $y1) / 2.0) / $units}] \
      [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
  }
  return $pins
}

# A fixed pin plan (pins_from_def, a routed DEF) puts every signal pin
# where that layout has it, on its layer and with its size. Every port
# of the design must be found there.
if {[info exists pins_from_def]} {
  set placed 0
  set block [ord::get_db_block]
  foreach pin [def_signal_pins $pins_from_def] {
    lassign $pin name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name of $pins_from_def is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$placed != $ports} {
    error "pins: $pins_from_def places $placed pins, the design has $ports signal ports"
  }
  puts "pins: $placed pins placed as in $pins_from_def"
  return
}

proc edge_of {inst side} {
  set box [$inst getBBox]
  to_um [$box $side]
}

# Pins in order (pins_in_order, a routed DEF with its die at the origin,
# as here): each signal pin on the edge that DEF gives it, at the same
# depth, in its order along that edge, on its layer and
# with its size, spread evenly over the spans that the macros leave. On
# the south edge, the clocks and resets keep the middle and the pins on
# either side of them keep their side.
proc spread_pins {pins low high axis} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set pitch [expr {($high - $low) / $count}]
  set track [expr {$axis eq "x" ? 0.48 : 0.42}]
  set index 0
  foreach pin $pins {
    lassign $pin name layer x y width height
    set along [expr {round(($low + ($index + 0.5) * $pitch) / $track) * $track}]
    if {$axis eq "x"} {
      place_pin -pin_name $name -layer $layer -location [list $along $y] -pin_size [list $width $height]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $x $along] -pin_size [list $width $height]
    }
    incr index
  }
}

if {[info exists pins_in_order]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x0 [to_um [$die xMin]]
  set die_y0 [to_um [$die yMin]]
  set die_middle [expr {([to_um [$die xMin]] + [to_um [$die xMax]]) / 2}]
  set reference [def_signal_pins $pins_in_order]
  set west_x [tcl::mathfunc::min {*}[lmap pin $reference {lindex $pin 2}]]
  set south_y [tcl::mathfunc::min {*}[lmap pin $reference {lindex $pin 3}]]
  set west {}
  set south {}
  foreach pin $reference {
    lassign $pin name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name of $pins_in_order is not a port of the design"
    }
    if {abs($x - $west_x) < 1.0} {
      lappend west [list $name $layer [expr {$die_x0 + $x}] $y $width $height]
    } elseif {abs($y - $south_y) < 1.0} {
      lappend south [list $name $layer $x [expr {$die_y0 + $y}] $width $height]
    } else {
      error "pins: $name of $pins_in_order is on neither the west nor the south edge"
    }
  }
  set west [lsort -real -index 3 $west]
  set south [lsort -real -index 2 $south]

  # The south edge in three runs: before the clocks, the clocks and
  # resets, after them
  set runs {{} {} {}}
  set run 0
  foreach pin $south {
    set middle [expr {[lindex $pin 0] in {clk clk_cfg rst_n rst_cfg_n}}]
    if {$middle && $run == 0} {
      set run 1
    } elseif {!$middle && $run == 1} {
      set run 2
    } elseif {$middle && $run == 2} {
      error "pins: the clocks and resets of $pins_in_order are not together on the south edge"
    }
    lset runs $run [concat [lindex $runs $run] [list $pin]]
  }

  # West pins between L0 and C2, or between L2 and L1
  if {$macro_arrangement eq "west_column"} {
    set west_low  [expr {[edge_of $line0 yMax] + $macro_channel}]
    set west_high [expr {[edge_of $cell2 yMin] - $macro_channel}]
  } else {
    set west_low  [expr {[edge_of $line2 yMax] + $macro_channel}]
    set west_high [expr {[edge_of $line1 yMin] - $macro_channel}]
  }
  set south_low  [expr {[edge_of $line3 xMax] + $macro_channel}]
  set south_high [expr {[edge_of $weight0 xMin] - $macro_channel}]
  set clock_low  [expr {$die_middle - 20.0}]
  set clock_high [expr {$die_middle + 20.0}]
  if {$clock_low < $south_low || $clock_high > $south_high} {
    error "pins: the middle of the south edge is not free of macros"
  }

  spread_pins $west $west_low $west_high y
  spread_pins [lindex $runs 0] $south_low [expr {$clock_low - 2.0}] x
  spread_pins [lindex $runs 1] $clock_low $clock_high x
  spread_pins [lindex $runs 2] [expr {$clock_high + 2.0}] $south_high x

  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {[llength $reference] != $ports} {
    error "pins: $pins_in_order has [llength $reference] pins, the design has $ports signal ports"
  }
  puts "pins: [llength $west] west and [llength $south] south pins placed in the order of $pins_in_order"
  return
}


set die [[ord::get_db_block] getDieArea]
set die_middle [expr {([to_um [$die xMin]] + [to_um [$die xMax]]) / 2}]

# West edge, between the line store macros of the north-west and the
# south-west, for the pixel and detection streams
set west_low  [expr {[edge_of $line2 yMax] + $macro_channel}]
set west_high [expr {[edge_of $line1 yMin] - $macro_channel}]

# South edge, between L3 and W0. Clocks and resets take its middle,
# the AXI4-Lite port the part west of them, interrupt and scan the east.
set south_low  [expr {[edge_of $line3 xMax] + $macro_channel}]
set south_high [expr {[edge_of $weight0 xMin] - $macro_channel}]
set clock_low  [expr {$die_middle - 20.0}]
set clock_high [expr {$die_middle + 20.0}]

if {$clock_low < $south_low || $clock_high > $south_high} {
  error "pins: the middle of the south edge is not free of macros"
}

set_io_pin_constraint -region left:$west_low-$west_high \
  -pin_names {pix_tdata* pix_tvalid pix_tready pix_tlast pix_tuser det_tdata* det_tvalid det_tready det_tlast}
set_io_pin_constraint -region bottom:$clock_low-$clock_high \
  -pin_names {clk clk_cfg rst_n rst_cfg_n}
set_io_pin_constraint -region bottom:$south_low-[expr {$clock_low - 2.0}] \
  -pin_names {cfg_*}
set_io_pin_constraint -region bottom:[expr {$clock_high + 2.0}]-$south_high \
  -pin_names {irq scan_*}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
