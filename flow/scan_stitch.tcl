# ------------------------------------------------------------------
# scan_stitch.tcl : scan chains by placement, with lockup latches
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_pairs]

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm isInputSignal] && [$mterm getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------
# Scan flip-flops, their domains and the synchronizer pairs
# ------------------------------------------------------------------

# Spare flops stay out of the order and the cut, and join the chains
# afterwards
set flops {}
set spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    if {[info exists spare_prefix] && [string match ${spare_prefix}_* [$inst getName]]} {
      lappend spares $inst
    } else {
      lappend flops $inst
    }
    set domain($inst) [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain($inst) eq ""} {
      error "scan: no clock port found behind [$inst getName]"
    }
  }
}

# A synchronizer's first stage is followed directly by its second
# stage, so that it feeds that flop and nothing else
set second_stage {}
foreach inst $flops {
  foreach pattern $scan_sync_first {
    if {[string match $pattern [$inst getName]]} {
      set readers {}
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set reader [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [[$reader getMaster] getName] in $scan_masters} {
          lappend readers $reader
        }
      }
      if {[llength $readers] != 1} {
        error "scan: synchronizer stage [$inst getName] feeds [llength $readers] flip-flops"
      }
      dict set second_stage $inst [lindex $readers 0]
    }
  }
}
set followers [dict values $second_stage]

# ------------------------------------------------------------------
# Order by place and cut into chains
# ------------------------------------------------------------------

# Serpentine over horizontal strips, two for each chain. A first stage
# and its second stage travel as one unit.
set core [$block getCoreArea]
set strips [expr {2 * $scan_chains}]
set strip_height [expr {([$core yMax] - [$core yMin]) / $strips + 1}]
set keyed {}
foreach inst $flops {
  if {$inst in $followers} {
    continue
  }
  lassign [center_of $inst] x y
  set strip [expr {($y - [$core yMin]) / $strip_height}]
  set along [expr {$strip % 2 ? -$x : $x}]
  set unit [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend unit [dict get $second_stage $inst]
  }
  lappend keyed [list $strip $along $unit]
}
set units [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

set total [llength $flops]
set chains {}
set chain {}
set filled 0
foreach unit $units {
  lappend chain {*}$unit
  incr filled [llength $unit]
  if {$filled * $scan_chains >= $total * ([llength $chains] + 1) && [llength $chains] < $scan_chains - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

# ------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------

# Every chain takes the same number of spares. The nearest spare and
# chain go together first, a chain's distance being that of its nearest
# flop; the spare then follows the chain's nearest flop of its clock
# that does not start a synchronizer, so no pair is split.
if {[llength $spares]} {
  set room [expr {[llength $spares] / $scan_chains}]
  if {$room * $scan_chains != [llength $spares]} {
    error "scan: [llength $spares] spare flip-flops do not split evenly into $scan_chains chains"
  }
  set pairs {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set places {}
    foreach inst [lindex $chains $index] {
      lappend places $inst {*}[center_of $inst]
    }
    foreach spare $spares {
      lassign [center_of $spare] spare_x spare_y
      set nearest Inf
      set host ""
      set host_distance Inf
      foreach {inst x y} $places {
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        set nearest [expr {min($nearest, $distance)}]
        if {$distance < $host_distance && $domain($inst) eq $domain($spare) &&
            ![dict exists $second_stage $inst]} {
          set host $inst
          set host_distance $distance
        }
      }
      if {$host eq ""} {
        error "scan: chain $index has no flop on $domain($spare) for [$spare getName] to follow"
      }
      lappend pairs [list $nearest $spare $index $host $host_distance]
    }
  }

  set taken [lrepeat [llength $chains] 0]
  set joined {}
  set after {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair nearest spare index host host_distance
    if {[dict exists $joined $spare] || [lindex $taken $index] >= $room} {
      continue
    }
    dict set joined $spare $host_distance
    lset taken $index [expr {[lindex $taken $index] + 1}]
    dict lappend after $host [list $host_distance $spare]
  }

  set chains [lmap chain $chains {
    set grown {}
    foreach inst $chain {
      lappend grown $inst
      if {[dict exists $after $inst]} {
        foreach entry [lsort -real -index 0 [dict get $after $inst]] {
          lappend grown [lindex $entry 1]
        }
      }
    }
    set grown
  }]
  puts [format "scan: %d spare flip-flops, %d to a chain, at most %.1f um from the flop they follow at global placement" \
    [llength $spares] $room [to_um [tcl::mathfunc::max {*}[dict values $joined]]]]
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

set tie_high [$db findMaster sg13g2_tiehi]
set lockup_master [$db findMaster $scan_lockup]
set lockups 0

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# Drivers that nothing reads any more, back to the tie cells
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

proc place_beside {inst neighbour} {
  lassign [center_of $neighbour] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report [open $results/reports/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  # One domain after the other: at most one lockup latch a chain
  set grouped {}
  set chain [lindex $chains $index]
  foreach domain_name [lsort -unique [lmap inst $chain {set domain($inst)}]] {
    foreach inst $chain {
      if {$domain($inst) eq $domain_name} {
        lappend grouped $inst
      }
    }
  }
  set chain $grouped

  set scan_input [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_input connect $net
  }
  set previous ""
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      set name "scan_lockup_$index"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      place_beside $latch $previous
      place_beside $tie $previous
      puts $report "chain $index lockup $name $domain($previous) $domain($inst)"
      incr lockups
    }
    $scan_data connect $net
    puts $report "chain $index flop [$inst getName] $domain($inst)"
    set net [net_of $inst Q]
    set previous $inst
  }

  # The output port leaves its constant for the chain's last flop
  set scan_output [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_output getNet]
  $scan_output disconnect
  if {$old ne "NULL"} {
    remove_unread $old
  }
  $scan_output connect $net
  puts $report "chain $index length [llength $chain]"
}
close $report
puts "scan: [llength $chains] chains of [llength $flops] flip-flops, $lockups lockup latches"
