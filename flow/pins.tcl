# ------------------------------------------------------------------
# pins.tcl : port sides and ranges from the macro placement
# ------------------------------------------------------------------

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
