# ------------------------------------------------------------------
# clock_report.tcl : clock insertion delay and skew at one corner
# ------------------------------------------------------------------

# Run in the layout tool from the project's root, one corner a session,
# with CLOCK_DEF, CLOCK_CORNER and CLOCK_REPORT set, and CLOCK_RULES for
# the corner's extraction rules; exits 1 on a failure. Insertion delay
# is the latest arrival of the clock's rising edge at a sink (flop,
# latch or SRAM clock pin) and skew the spread of those arrivals, both
# on late timing. The limits hold at every corner.

source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set def_file      $::env(CLOCK_DEF)
set corner        $::env(CLOCK_CORNER)
set report_file   $::env(CLOCK_REPORT)
set max_insertion [setting CLOCK_MAX_INSERTION 3.0]
set max_skew      [setting CLOCK_MAX_SKEW 0.6]
set corner_rules  [setting CLOCK_RULES $rc_rules]

# ------------------------------------------------------------------
# Design at the corner
# ------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_cells $corner].lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $corner_srams $corner].lib
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $design_sdc
source $rc_script
set_propagated_clock [all_clocks]

# Routed nets are extracted, placed ones estimated
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $corner_rules
  set spef_file [file rootname $report_file].spef
  write_spef $spef_file
  read_spef $spef_file
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# ------------------------------------------------------------------
# Tree structure
# ------------------------------------------------------------------

# At every corner a clock net over the leaf limit, a tree cell that is
# not one of the clock buffers, or a sink without a clock fails
set allowed_cells $cts_buffers
set findings {}
set visited {}

# Walk from a sink's net up to the port, checking each net once
proc check_net {net} {
  global visited findings allowed_cells cts_cluster_size
  while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
    dict set visited [$net getName] 1
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > $cts_cluster_size} {
      lappend findings "net [$net getName] drives $loads clock pins, over $cts_cluster_size"
    }
    if {$driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {[string match *gcp* $master] || [string match *lgcp* $master]} {
      set net $next
      continue
    }
    if {$master ni $allowed_cells} {
      lappend findings "tree cell [$driver getName] is $master, not one of $allowed_cells"
    }
    set net $next
  }
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

set sinks {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {![llength $clocks]} {
    lappend findings "sink $name has no clock"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    lappend findings "sink $name has no clock arrival"
    continue
  }
  set inst [get_cells -of_objects $pin]
  set db_inst [sta::sta_to_db_inst $inst]
  set macro [[$db_inst getMaster] isBlock]
  foreach clock $clocks {
    dict lappend sinks $clock $arrival
    if {$macro} {
      lappend srams [list $clock [get_full_name $inst] $arrival]
    }
  }
  check_net [[$db_inst findITerm [get_property $pin name]] getNet]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set failed [expr {[llength $findings] > 0}]
set lines {}
lappend lines [format "clock report of %s at the %s corner, parasitics %s" $def_file $corner $parasitics]
if {$parasitics eq "extracted"} {
  lappend lines "extraction rules: $corner_rules"
}
lappend lines [format "limits at every corner: insertion %.3f ns, skew %.3f ns" $max_insertion $max_skew]
lappend lines ""
lappend lines [format "%-8s %-8s %6s %9s %9s %9s %9s  %s" clock corner sinks early_ns mean_ns insert_ns skew_ns result]

set means {}
foreach clock [dict keys $sinks] {
  set times [dict get $sinks $clock]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  set skew [expr {$latest - $earliest}]
  set result pass
  if {$latest > $max_insertion || $skew > $max_skew} {
    set result FAIL
    set failed 1
  }
  lappend lines [format "%-8s %-8s %6d %9.3f %9.3f %9.3f %9.3f  %s" \
    $clock $corner [llength $times] $earliest $mean $latest $skew $result]
}

lappend lines ""
lappend lines [format "%-8s %-62s %9s %9s" clock sram arrival_ns from_mean]
foreach entry [lsort -index 1 $srams] {
  lassign $entry clock name arrival
  lappend lines [format "%-8s %-62s %9.3f %+9.3f" $clock $name $arrival [expr {$arrival - [dict get $means $clock]}]]
}

lappend lines ""
lappend lines "clock nets checked: [dict size $visited]"
foreach finding [lrange $findings 0 19] {
  lappend lines "FAIL $finding"
}
if {[llength $findings] > 20} {
  lappend lines "FAIL and [expr {[llength $findings] - 20}] more"
}
lappend lines [expr {$failed ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

exit $failed
