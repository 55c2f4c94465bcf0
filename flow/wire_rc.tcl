# ------------------------------------------------------------------
# wire_rc.tcl : wire values for estimates ahead of extraction
# ------------------------------------------------------------------

# The platform's layer values, with the capacitance of Metal1 to Metal5
# scaled as the extraction rules of the settings scale it
proc scale_wire_cap {scale args} {
  foreach line [split [read [open $::rc_script]] \n] {
    if {[regexp {^set_layer_rc -layer (Metal[1-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
      set_layer_rc {*}$args -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
      set_wire_rc {*}$args $kind -resistance $res -capacitance [expr {$cap * $scale}]
    }
  }
}

source $rc_script

# With wire_cap_corner_scale, each corner takes the factor of sign-off's
# extraction at that corner; a stage with the slow corner alone takes
# the slow factor
if {[info exists wire_cap_corner_scale]} {
  if {[info exists stage_corners]} {
    foreach corner $stage_corners {
      scale_wire_cap [dict get $wire_cap_corner_scale $corner] -corner $corner
    }
  } else {
    scale_wire_cap [dict get $wire_cap_corner_scale slow]
  }
} elseif {$wire_cap_scale != 1.0} {
  scale_wire_cap $wire_cap_scale
}
