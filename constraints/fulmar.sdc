# ------------------------------------------------------------------
# fulmar.sdc : block timing constraints, functional and shift modes
# ------------------------------------------------------------------

# Sign-off names its mode (func or shift). The layout flow names none and
# times the functional clocks with scan_en and scan_mode left free, so
# that the shift paths get hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# clk_cfg is clk divided by two outside the block. Both are defined on
# their ports with aligned rising edges and timed as synchronous clocks.
# The speed grade (FULMAR_GRADE, which the layout flow and sign-off's
# modes set) gives the functional periods and setup uncertainties (3%
# of each period, rounded up to the ps): release 1.0 runs clk at
# 115 MHz, the 130 MHz grade at 130 MHz, and the compact derivative at
# release 1.0's 115 MHz.
set grade 115
if {[info exists ::env(FULMAR_GRADE)] && $::env(FULMAR_GRADE) ne ""} {
  set grade $::env(FULMAR_GRADE)
}
set grades {
  115 {8.696 17.392 0.261 0.522}
  130 {7.692 15.384 0.231 0.462}
  compact {8.696 17.392 0.261 0.522}
}
if {![dict exists $grades $grade]} {
  error "fulmar.sdc: no speed grade $grade"
}
lassign [dict get $grades $grade] func_period func_cfg_period func_setup_unc func_cfg_setup_unc
if {$mode eq "shift"} {
  set core_period    40.0
  set cfg_period     40.0
  set core_setup_unc 1.2
  set cfg_setup_unc  1.2
} else {
  set core_period    $func_period
  set cfg_period     $func_cfg_period
  set core_setup_unc $func_setup_unc
  set cfg_setup_unc  $func_cfg_setup_unc
}
set hold_unc 0.05

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name clk_cfg -period $cfg_period  [get_ports clk_cfg]

set_clock_uncertainty -setup $core_setup_unc [get_clocks clk]
set_clock_uncertainty -hold  $hold_unc       [get_clocks clk]
set_clock_uncertainty -setup $cfg_setup_unc  [get_clocks clk_cfg]
set_clock_uncertainty -hold  $hold_unc       [get_clocks clk_cfg]

# Paths between the domains also carry the skew that the chip may leave
# between the clk and clk_cfg ports. 100 ps is the allowance given to the
# integration: both ports are fed from one source through separately
# balanced trees, and the block's own tree cannot see their difference.
set port_skew 0.100

set_clock_uncertainty -from [get_clocks clk]     -to [get_clocks clk_cfg] -setup [expr {$cfg_setup_unc + $port_skew}]
set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk]     -setup [expr {$core_setup_unc + $port_skew}]
set_clock_uncertainty -from [get_clocks clk]     -to [get_clocks clk_cfg] -hold  [expr {$hold_unc + $port_skew}]
set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk]     -hold  [expr {$hold_unc + $port_skew}]

# ------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------

if {$mode eq "func"} {
  # Functional mode holds the scan enable and the test mode inactive
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode releases resets through their synchronizers
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # Shift mode selects the scan input of every scan flop
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode bypasses the reset synchronizers
  set_case_analysis 1 [get_ports scan_mode]
}

# ------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------

set clock_ports [get_ports {clk clk_cfg}]
set reset_ports [get_ports {rst_n rst_cfg_n}]
set west_in     [get_ports {pix_tdata* pix_tvalid pix_tlast pix_tuser det_tready}]
set west_out    [get_ports {pix_tready det_tdata* det_tvalid det_tlast}]
set cfg_in      [get_ports {cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid cfg_bready cfg_araddr* cfg_arvalid cfg_rready}]
set cfg_out     [get_ports {cfg_awready cfg_wready cfg_bresp* cfg_bvalid cfg_arready cfg_rdata* cfg_rresp* cfg_rvalid irq}]
set scan_in     [get_ports {scan_en scan_mode scan_in*}]
set scan_out    [get_ports {scan_out*}]

# The block's timing views leave drivers and loads to the chip's timer,
# which adds its own (SDC_FREE_PORTS set by the view session)
if {![info exists ::env(SDC_FREE_PORTS)]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [list {*}$reset_ports {*}$west_in {*}$cfg_in {*}$scan_in]

  set_load 0.010 $west_out
  set_load 0.020 [list {*}$cfg_out {*}$scan_out]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------
# clk interfaces
# ------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
set core_edge [at_mean_arrival clk]

if {$mode eq "shift"} {
  set west_in_max  [expr {0.25 * $core_period}]
  set west_out_max [expr {0.25 * $core_period}]
} else {
  set west_in_max  3.5
  set west_out_max 3.9
}

# Pixel and detection streams
set_input_delay  {*}$core_edge -max $west_in_max  $west_in
set_input_delay  {*}$core_edge -min 0.0           $west_in
set_output_delay {*}$core_edge -max $west_out_max $west_out
set_output_delay {*}$core_edge -min 0.0           $west_out

# Scan ports
set scan_budget [expr {0.25 * $core_period}]
set_input_delay  {*}$core_edge -max $scan_budget $scan_in
set_input_delay  {*}$core_edge -min 0.0          $scan_in
set_output_delay {*}$core_edge -max $scan_budget $scan_out
set_output_delay {*}$core_edge -min 0.0          $scan_out

# ------------------------------------------------------------------
# clk_cfg interfaces
# ------------------------------------------------------------------

set cfg_edge [at_mean_arrival clk_cfg]

if {$mode eq "shift"} {
  set cfg_in_max  [expr {0.25 * $cfg_period}]
  set cfg_out_max [expr {0.25 * $cfg_period}]
} else {
  set cfg_in_max  8.7
  set cfg_out_max 7.8
}

# AXI4-Lite port and interrupt
set_input_delay  {*}$cfg_edge -max $cfg_in_max  $cfg_in
set_input_delay  {*}$cfg_edge -min 0.0          $cfg_in
set_output_delay {*}$cfg_edge -max $cfg_out_max $cfg_out
set_output_delay {*}$cfg_edge -min 0.0          $cfg_out

# ------------------------------------------------------------------
# Asynchronous reset inputs
# ------------------------------------------------------------------

# Both resets assert asynchronously and are released through two-stage
# synchronizers, so they carry no port delay. Their delay to every
# register is bounded to one functional clk period instead.
set_max_delay $func_period -ignore_clock_latency -from $reset_ports
# The synchronizers take any release time, so the bound has no hold side
set_false_path -hold -from $reset_ports
