# ------------------------------------------------------------------
# wire_rc.tcl : wire values for estimates ahead of extraction
# ------------------------------------------------------------------

# The platform's layer values, with the capacitance of Metal1 to Metal5
# scaled as the extraction rules of the settings scale it
source $rc_script
if {$wire_cap_scale != 1.0} {
  foreach line [split [read [open $rc_script]] \n] {
    if {[regexp {^set_layer_rc -layer (Metal[1-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
      set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $wire_cap_scale}]
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
      set_wire_rc $kind -resistance $res -capacitance [expr {$cap * $wire_cap_scale}]
    }
  }
}
