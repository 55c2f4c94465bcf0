# ------------------------------------------------------------------
# reset_window.tcl : window of the core reset at the status registers
# ------------------------------------------------------------------

# One corner a session, from the project's root, on a release's views.
# busy, aborted, done and irq take core_released as data, and it falls
# with rst_n at once. A fall of rst_n that reaches any of their D pins
# inside its setup or hold window can leave them disagreeing. The window
# is given around the clk_cfg edge at the block's pin: rst_n is launched
# at a clk_cfg edge with no delay, with the sign-off constraints' reset
# exceptions left out, and each register's setup and hold slack place
# the two ends of its window.

source flow/settings.tcl

set netlist     $::env(WINDOW_NETLIST)
set spef        $::env(WINDOW_SPEF)
set corner      $::env(WINDOW_CORNER)
set report_file $::env(WINDOW_REPORT)

set registers {
  u_control.u_registers.busy$_DFF_PP0_
  u_control.u_registers.aborted$_DFF_PP0_
  u_control.u_registers.done$_DFF_PP0_
  u_control.u_registers.irq$_DFF_PP0_
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib
foreach master $sram_masters {
  read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $corner_srams $corner].lib
}
read_verilog $netlist
link_design $design_top
read_spef $spef

# ------------------------------------------------------------------
# Clocks and the reset's launch
# ------------------------------------------------------------------

create_clock -name clk     -period 8.696  [get_ports clk]
create_clock -name clk_cfg -period 17.392 [get_ports clk_cfg]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# The reset to output arc of the view flop carries the fall to core_released
set sta_preset_clear_arcs_enabled 1
set_input_delay 0 -clock clk_cfg [get_ports rst_n]
set period [get_property [get_clocks clk_cfg] period]

# ------------------------------------------------------------------
# Window of each register
# ------------------------------------------------------------------

set channel [open $report_file w]
set first  1e9
set last  -1e9
foreach register $registers {
  set pin [get_pins "$register/D"]
  if {$pin eq ""} {
    error "reset window: no register $register"
  }

  # Each search frees the paths of the one before
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths -from [get_ports rst_n] -to $pin -path_delay $side]
    if {![llength $paths]} {
      error "reset window: no $side path from rst_n to $register/D"
    }
    lappend slacks [get_property [lindex $paths 0] slack]
  }
  lassign $slacks setup hold
  set opens  [expr {$setup - $period}]
  set closes [expr {-$hold}]
  set first [expr {min($first, $opens)}]
  set last  [expr {max($last, $closes)}]
  set line [format "window %-6s %-40s from %7.3f to %7.3f ns" $corner $register $opens $closes]
  puts $line
  puts $channel $line
}
set line [format "window %-6s all registers: rst_n falling from %.3f to %.3f ns around the clk_cfg edge, %.3f ns wide" \
  $corner $first $last [expr {$last - $first}]]
puts $line
puts $channel $line
close $channel
