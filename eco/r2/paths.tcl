# ------------------------------------------------------------------
# paths.tcl : worst paths into the registers that an ECO changes
# ------------------------------------------------------------------

# Whether a D pin is driven from a reset pin through buffers alone, as a
# reset synchronizer's first stage is; the constraints time such a pin
# for setup only
proc reset_pin_data {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 16} {incr depth} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      set ports [get_ports -quiet -of_objects $net]
      return [expr {[llength $ports] == 1 && [get_name $ports] in {rst_n rst_cfg_n}}]
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
      return 0
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return 0
}

# Setup and hold slack of the worst path into each register, a line
# each, and the full paths
proc report_registers {stage registers} {
  global results
  set channel [open $results/reports/${stage}_paths.rpt w]
  foreach register $registers {
    set pin [get_pins "$register/D"]
    foreach {side name} {max setup min hold} {
      set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0 && $side eq "min" && [reset_pin_data $pin]} {
        set line [format "eco_path %-10s %-5s %8s  a reset pin -> %s/D, not timed for hold" $stage $name - $register]
        puts $line
        puts $channel $line
        continue
      }
      if {[llength $paths] == 0} {
        error "eco: no $name path ends at $register/D"
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set line [format "eco_path %-10s %-5s %8.3f  %s -> %s/D" $stage $name $slack $start $register]
      puts $line
      puts $channel $line
    }
    report_checks -to $pin -path_delay max -fields {slew cap fanout} >> $results/reports/${stage}_paths_full.rpt
    report_checks -to $pin -path_delay min >> $results/reports/${stage}_paths_full.rpt
  }
  close $channel
}
