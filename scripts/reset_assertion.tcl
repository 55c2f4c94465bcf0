# ------------------------------------------------------------------
# reset_assertion.tcl : synchronous reset assertion into other logic
# ------------------------------------------------------------------

# One corner a session, from the project's root. Each reset is launched
# at its synchronizer's stage2 clock pin and followed through its reset
# tree's clear pins and the clear-to-output arcs of the registers they
# clear. Endpoints that the same reset clears are held by their own
# clear and are left out; every other endpoint is timed for setup and
# hold with the sign-off constraints of the functional mode.

source flow/settings.tcl
source flow/checks.tcl
source scripts/reset_trees.tcl

set netlist     $::env(ASSERTION_NETLIST)
set spef        $::env(ASSERTION_SPEF)
set corner      $::env(ASSERTION_CORNER)
set report_file $::env(ASSERTION_REPORT)
set check       [expr {[info exists ::env(ASSERTION_CHECK)] && $::env(ASSERTION_CHECK) eq "1"}]

if {$corner ni [dict keys $corner_cells]} {
  error "reset assertion: no corner '$corner'"
}
# An empty FULMAR_GRADE is release 1.0's settings; an unset one is a
# call from outside make, whose settings are unknown
if {![info exists ::env(FULMAR_GRADE)]} {
  error "reset assertion: FULMAR_GRADE is not set"
}
set grade [expr {$::env(FULMAR_GRADE) eq "" ? "of release 1.0" : $::env(FULMAR_GRADE)}]

set_thread_count $thread_count

# ------------------------------------------------------------------
# Routed netlist, parasitics and constraints
# ------------------------------------------------------------------

read_views $netlist $corner

# Read as worst_paths.tcl reads them, the SPEF again after the
# constraints' loads
read_spef $spef
unset -nocomplain ::env(SDC_FREE_PORTS)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc_strict $design_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# The sign-off constraints leave the clear arcs out of data paths. They
# are enabled here, after the constraints, so that a reset's fall passes
# from a register's RESET_B to its Q.
set sta_preset_clear_arcs_enabled 1

# ------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------

find_reset_trees

# The check's planted fault (ASSERTION_PLANT=1): clk's late source
# latency raised by 12 ns, so that the core reset leaves its second stage
# too late for the endpoints of either clock
if {[info exists ::env(ASSERTION_PLANT)] && $::env(ASSERTION_PLANT) eq "1"} {
  set_clock_latency -source -late 12.0 [get_clocks clk]
  puts "reset assertion: planted 12 ns of late source latency on clk"
}

set channel [open $report_file w]
puts $channel "Reset assertion through the reset trees, corner $corner"
puts $channel "Netlist $netlist"
puts $channel "SPEF    $spef"
puts $channel "Constraints $design_sdc, mode func, grade $grade"
puts $channel "Clear arcs: sta_preset_clear_arcs_enabled set to $sta_preset_clear_arcs_enabled after the constraints"
puts $channel ""
puts $channel "Clear pins by root (through buffers):"
foreach line [clear_inventory] {
  puts $channel $line
}
puts $channel ""

# ------------------------------------------------------------------
# Paths of each reset
# ------------------------------------------------------------------

# A gate whose clock reaches an SRAM or a latch keeps one cycle, since a
# runt pulse there could change a stored word
proc gate_feeds_memory {pin_name} {
  set block [ord::get_db_block]
  set instance [escape_indices [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  set queue [list [[[$block findInst $instance] findITerm GCLK] getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match RM_IHPSG13_* $master] || [string match sg13g2_dll* $master]} {
        return 1
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)_} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

# Enough paths for every endpoint of a clock group; a full group is
# taken as a truncated search
set path_limit 200000

set failed 0
set rows {}
set worst_paths {}
dict for {reset domain} $reset_domains {
  set stage2     $tree_stage2($reset)
  set launch     [timer_pins $stage2/CLK]
  set clear_pins [timer_pins $tree_pins($reset)]
  if {![llength $clear_pins]} {
    error "reset assertion: no clear pin on the $reset reset tree"
  }
  puts $channel [format "%s reset: launch %s/CLK, tree root %s, %d clear pins" \
    $reset $stage2 $tree_root($reset) [llength $clear_pins]]

  # Worst path to every endpoint, setup then hold
  set worst [dict create]
  set single [dict create]
  set failing_clears($reset) [dict create]
  set failing_count($reset) [dict create]
  set found 0
  foreach side {max min} {
    set paths [find_timing_paths -from $launch -through $clear_pins -path_delay $side \
      -group_path_count $path_limit -endpoint_path_count 1]
    set found [expr {$found + [llength $paths]}]
    if {[llength $paths] >= $path_limit} {
      error "reset assertion: $reset $side search stopped at $path_limit paths"
    }
    foreach path $paths {
      set pin   [get_full_name [get_property $path endpoint]]
      set clock [get_name [get_property $path endpoint_clock]]
      set class [endpoint_class $pin $reset $clock]
      if {$class eq ""} {
        continue
      }
      set key [list $class $clock]
      set slack [get_property $path slack]
      dict set single $key $side $pin $slack

      # Registers without a clear and gate enables of the reset's own
      # domain have two cycles: their contents are unused until the domain
      # leaves reset, at least six cycles after it enters
      if {$side eq "max" && $class in {"no clear" "gate enable"} && $clock eq [dict get $domain clock] &&
          !($class eq "gate enable" && [gate_feeds_memory $pin])} {
        set slack [expr {$slack + [get_property [get_clocks $clock] period]}]
      }
      dict set worst $key $side $pin $slack

      # The register whose clear starts each failing path
      if {$slack < 0} {
        foreach point [get_property $path points] {
          set point_pin [get_property $point pin]
          if {[get_name $point_pin] eq "RESET_B" || [string match */RESET_B [get_full_name $point_pin]]} {
            dict incr failing_clears($reset) [get_full_name $point_pin]
            break
          }
        }
        dict incr failing_count($reset) "$class $clock $side"
      }
    }
  }
  if {!$found} {
    error "reset assertion: no path from $stage2/CLK through the $reset reset tree"
  }
  if {![dict size $worst]} {
    error "reset assertion: no endpoint outside the $reset reset's own registers"
  }

  # Endpoint count and worst slack of each class
  foreach class $endpoint_classes {
    foreach clock {clk clk_cfg} {
      set key [list $class $clock]
      if {![dict exists $worst $key]} {
        continue
      }
      set row [list $reset $class $clock]
      set endpoints {}
      foreach side {max min} {
        set pins {}
        if {[dict exists $worst $key $side]} {
          set pins [dict get $worst $key $side]
        }
        set endpoints [lsort -unique [concat $endpoints [dict keys $pins]]]
        set slack ""
        set pin ""
        dict for {name value} $pins {
          if {$slack eq "" || $value < $slack} {
            set slack $value
            set pin $name
          }
        }
        if {$slack ne "" && $slack < 0} {
          set failed 1
        }
        lappend row $slack $pin
        if {$pin ne ""} {
          lappend worst_paths [list $reset $class $clock $side $launch $clear_pins $pin]
        }
      }
      set one_cycle ""
      if {[dict exists $single $key max]} {
        dict for {name value} [dict get $single $key max] {
          if {$one_cycle eq "" || $value < $one_cycle} {
            set one_cycle $value
          }
        }
      }
      lappend row $one_cycle
      lappend rows [linsert $row 3 [llength $endpoints]]
    }
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts $channel ""
puts $channel "Endpoints not cleared by the reset, worst setup and hold slack (ns):"
puts $channel "Registers without a clear and gate enables of the reset's own domain are given two"
puts $channel "cycles; 'one cycle' is their setup slack against the first edge."
puts $channel [format "%-8s %-12s %-8s %6s %8s %8s %9s  %s" reset class clock count setup hold "one cycle" "worst setup / worst hold endpoint"]
foreach row $rows {
  lassign $row reset class clock count setup setup_pin hold hold_pin one_cycle
  set setup_text [expr {$setup eq "" ? "-" : [format %.3f $setup]}]
  set hold_text  [expr {$hold eq "" ? "-" : [format %.3f $hold]}]
  set one_text   [expr {$one_cycle eq "" ? "-" : [format %.3f $one_cycle]}]
  set line [format "%-8s %-12s %-8s %6d %8s %8s %9s  %s / %s" $reset $class $clock $count $setup_text $hold_text $one_text $setup_pin $hold_pin]
  puts $channel $line
  puts "assertion $corner $line"
}
close $channel

foreach entry $worst_paths {
  lassign $entry reset class clock side launch clear_pins pin
  set file [open $report_file a]
  puts $file "\nWorst [expr {$side eq "max" ? "setup" : "hold"}] path, $reset reset, $class, $clock"
  close $file
  report_checks -from $launch -through $clear_pins -to [timer_pins [list $pin]] -path_delay $side \
    -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3 >> $report_file
}

# Failing endpoints by class, and the clears their paths pass
set file [open $report_file a]
foreach reset [dict keys $reset_domains] {
  dict for {key count} $failing_count($reset) {
    puts $file "failing $reset $key: $count endpoints"
  }
  dict for {pin count} $failing_clears($reset) {
    puts $file "failing $reset through $pin: $count endpoints"
  }
}
close $file

set verdict [expr {$failed ? "negative slack" : "no negative slack"}]
set file [open $report_file a]
puts $file "\nassertion $corner: $verdict"
close $file
puts "assertion $corner: $verdict"
if {$check && $failed} {
  exit 1
}
