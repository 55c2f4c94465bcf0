# ------------------------------------------------------------------
# balance.tcl : clock balance edits after routing
# ------------------------------------------------------------------

# Pins of each net with their cells' masters and places, to find the
# nets that an edit touched
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc changed_nets {before} {
  set touched {}
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched [[ord::get_db_block] findNet $name]
    }
  }
  return $touched
}

# A buffer of the clk_cfg delay chain taken out, its loads moved to its
# input net
proc remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  unset_dont_touch [sta::db_inst_to_sta $inst]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc center_um {inst} {
  set box [$inst getBBox]
  list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_um {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean late arrival of a clock's rising edge over all its sinks, flops,
# latches and SRAM clock pins alike, as the clock report counts it
proc sink_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {$clock in [lmap found [get_property $pin clocks] {get_full_name $found}]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$total / $count}
}

# Delay buffers ahead of early SRAM clock pins, and more or fewer in the
# clk_cfg chain; returns the number of edits
proc balance_clocks {} {
  global cfg_balance_buffer cfg_balance_step sram_balance_tolerance sram_balance_exempt sram_delay_at_pin
  set edits 0
  set clock_mean [sink_mean clk]

  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $sram_balance_exempt} {
      continue
    }
    set early [expr {$clock_mean - [get_property $pin arrival_max_rise]}]
    if {$early <= $sram_balance_tolerance} {
      continue
    }
    set count [expr {max(1, int(round($early / $cfg_balance_step)))}]
    set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]_clock_delay
    set location [center_um $inst]
    if {[info exists sram_delay_at_pin] && $sram_delay_at_pin} {
      set location [pin_um $pin]
    }
    for {set index 0} {$index < $count} {incr index} {
      set_dont_touch [insert_buffer -buffer_cell $cfg_balance_buffer -load_pins [list $pin] \
        -location $location -buffer_name $name -net_name $name]
    }
    puts [format "balance: [$inst getName] %.3f ns early, %d delay buffers" $early $count]
    incr edits $count
  }

  set cfg_late [expr {[sink_mean clk_cfg] - $clock_mean}]
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_cfg_delay* [$inst getName]]} {
      lappend chain $inst
    }
  }
  set count [expr {int(round(abs($cfg_late) / $cfg_balance_step))}]
  if {$cfg_late > 0} {
    set count [expr {min($count, [llength $chain])}]
    foreach inst [lrange $chain 0 [expr {$count - 1}]] {
      remove_delay_buffer $inst
    }
  } else {
    set root [get_pins -of_objects [get_nets clk_cfg] -filter "direction == input"]
    set location [center_um [sta::sta_to_db_inst [get_cells -of_objects $root]]]
    for {set index 0} {$index < $count} {incr index} {
      set_dont_touch [insert_buffer -buffer_cell $cfg_balance_buffer -net clk_cfg -location $location \
        -buffer_name clk_cfg_delay -net_name clk_cfg_delay]
    }
  }
  puts [format "balance: clk_cfg %+.3f ns from clk, %s %d delay buffers" $cfg_late \
    [expr {$cfg_late > 0 ? "removed" : "added"}] $count]
  incr edits $count
  return $edits
}

# Clock pins of a macro's read registers, grouped by their clock net,
# and the macro's own clock pin
proc read_register_clocks {macro} {
  set groups {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set register [$other getInst]
      if {$register eq $macro} {
        continue
      }
      set clock [$register findITerm CLK]
      dict lappend groups [[$clock getNet] getName] [sta::db_inst_to_sta $register]
    }
  }
  return $groups
}

# Read registers clocked before their macro get delay buffers on their
# clock pins, leaf net by leaf net, so that the macro's read keeps its
# share of the period; returns the number of buffers
proc delay_read_registers {master} {
  global cfg_balance_buffer cfg_balance_step
  set edits 0
  foreach macro [[ord::get_db_block] getInsts] {
    if {[[$macro getMaster] getName] ne $master} {
      continue
    }
    set macro_pin [get_pins [$macro getName]/A_CLK]
    set macro_arrival [get_property $macro_pin arrival_max_rise]
    set index 0
    dict for {net registers} [read_register_clocks $macro] {
      set pins [get_pins -of_objects $registers -filter "is_clock"]
      set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
      set count [expr {int(round(($macro_arrival - $latest) / $cfg_balance_step))}]
      if {$count <= 0} {
        continue
      }
      set name [string map {\\ {} . _ [ _ ] _} [$macro getName]]_read_delay_[incr index]
      set location [center_um [sta::sta_to_db_inst [lindex $registers 0]]]
      for {set step 0} {$step < $count} {incr step} {
        set_dont_touch [insert_buffer -buffer_cell $cfg_balance_buffer -load_pins $pins \
          -location $location -buffer_name $name -net_name $name]
      }
      puts [format "balance: [$macro getName] read registers on %s %.3f ns early, %d delay buffers" \
        $net [expr {$macro_arrival - $latest}] $count]
      incr edits $count
    }
  }
  return $edits
}
