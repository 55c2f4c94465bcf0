# ------------------------------------------------------------------
# paths.tcl : worst paths into the registers that revision 2 changes
# ------------------------------------------------------------------

# Setup and hold slack of the worst path into each register, a line
# each, and the full paths
proc report_registers {stage registers} {
  global results
  set channel [open $results/reports/${stage}_paths.rpt w]
  foreach register $registers {
    set pin [get_pins "$register/D"]
    foreach {side name} {max setup min hold} {
      set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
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
