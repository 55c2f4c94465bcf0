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
