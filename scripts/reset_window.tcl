# ------------------------------------------------------------------
# reset_window.tcl : windows of the reset ports' asynchronous fall
# ------------------------------------------------------------------

# One corner a session, from the project's root, on a release's views.
# A fall of rst_n or rst_cfg_n reaches other logic as data through the
# clear-to-output arcs of the registers it clears. Where it reaches a
# data pin inside its setup or hold window, that endpoint may take the
# reset in one cycle and its neighbours in the next. Each port is
# launched with no delay at an edge of each capture clock in turn, with
# the sign-off constraints' reset exceptions left out, and the setup
# and hold slack of an endpoint place the two ends of its window around
# that clock's edge. Endpoints that the same reset clears are left out.
# A synchronizer's first stage is expected to have a window.

source flow/settings.tcl
source scripts/reset_trees.tcl

set netlist     $::env(WINDOW_NETLIST)
set spef        $::env(WINDOW_SPEF)
set corner      $::env(WINDOW_CORNER)
set report_file $::env(WINDOW_REPORT)
set check       [expr {[info exists ::env(WINDOW_CHECK)] && $::env(WINDOW_CHECK) eq "1"}]

if {$corner ni [dict keys $corner_cells]} {
  error "reset window: no corner '$corner'"
}

# The check passes an empty result only when the same script has found
# windows on a release known to have them
if {$check} {
  if {![info exists ::env(WINDOW_REFERENCE)] || ![file readable $::env(WINDOW_REFERENCE)]} {
    error "reset window: the check needs WINDOW_REFERENCE, a report with windows"
  }
  set reference_channel [open $::env(WINDOW_REFERENCE)]
  set reference_windows 0
  foreach line [split [read $reference_channel] \n] {
    if {[regexp "^window $corner +\\S+ +\\S+ .* from +\\S+ to +\\S+ ns" $line]} {
      incr reference_windows
    }
  }
  close $reference_channel
  if {!$reference_windows} {
    error "reset window: no $corner window in $::env(WINDOW_REFERENCE)"
  }
}

set_thread_count $thread_count

read_views $netlist $corner
read_spef $spef

# ------------------------------------------------------------------
# Clocks and the clear arcs
# ------------------------------------------------------------------

create_clock -name clk     -period 8.696  [get_ports clk]
create_clock -name clk_cfg -period 17.392 [get_ports clk_cfg]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The fall reaches data pins only through the clear-to-output arcs
set sta_preset_clear_arcs_enabled 1

find_reset_trees

# ------------------------------------------------------------------
# Window of each endpoint
# ------------------------------------------------------------------

# Enough paths for every endpoint of a clock group; a full group is
# taken as a truncated search
set path_limit 200000

set windows {}
dict for {reset domain} $reset_domains {
  set port [get_ports [dict get $domain port]]
  foreach clock {clk clk_cfg} {
    set period [get_property [get_clocks $clock] period]

    # Output ports are taken by an ideal receiver on the same clock
    set_input_delay 0 -clock $clock $port
    set_output_delay 0 -clock $clock [all_outputs]

    set slacks [dict create]
    foreach side {max min} {
      set paths [find_timing_paths -from $port -path_delay $side \
        -group_path_count $path_limit -endpoint_path_count 1]
      if {[llength $paths] >= $path_limit} {
        error "reset window: [dict get $domain port] $side search stopped at $path_limit paths"
      }
      foreach path $paths {
        if {[get_name [get_property $path endpoint_clock]] ne $clock} {
          continue
        }
        set pin [get_full_name [get_property $path endpoint]]
        set class [endpoint_class $pin $reset $clock]
        if {$class ne ""} {
          dict set slacks $pin class $class
          dict set slacks $pin $side [get_property $path slack]
        }
      }
    }

    unset_input_delay -clock $clock $port
    unset_output_delay -clock $clock [all_outputs]

    # An endpoint without a hold path is held by nothing, an endpoint
    # without a setup path misses nothing; both ends are needed
    dict for {pin values} $slacks {
      if {![dict exists $values max] || ![dict exists $values min]} {
        error "reset window: [dict get $domain port] reaches $pin on one side only"
      }
      set opens  [expr {[dict get $values max] - $period}]
      set closes [expr {-[dict get $values min]}]
      set first_stage [regexp {^u_control\.u_\w+_reset_(sync|view)\.stage1[^/]*/} $pin]
      lappend windows [list [dict get $domain port] $clock [dict get $values class] $pin $opens $closes $first_stage]
    }
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set channel [open $report_file w]
puts $channel "Windows of the reset ports' fall, corner $corner"
puts $channel "Netlist $netlist"
puts $channel "SPEF    $spef"
puts $channel "Clear arcs: sta_preset_clear_arcs_enabled set to $sta_preset_clear_arcs_enabled"
puts $channel "Ports launched with set_input_delay 0 on the capture clock; outputs with set_output_delay 0"
puts $channel ""
puts $channel "Clear pins by root (through buffers):"
foreach line [clear_inventory] {
  puts $channel $line
}
puts $channel ""

# Scan data pins are timed as well, though scan_en held at 0 selects D
set others 0
foreach window [lsort -real -index 4 $windows] {
  lassign $window port clock class pin opens closes first_stage
  set notes ""
  if {$first_stage} {
    append notes "  first stage"
  }
  if {[string match */SCD $pin]} {
    append notes "  scan data"
  }
  set line [format "window %-6s %-9s %-7s %-12s %-60s from %7.3f to %7.3f ns%s" \
    $corner $port $clock $class $pin $opens $closes $notes]
  puts $line
  puts $channel $line
  if {!$first_stage} {
    incr others
  }
}

# Union of each port and clock, apart and with the output ports
foreach port {rst_n rst_cfg_n} {
  foreach clock {clk clk_cfg} {
    set first  1e9
    set last  -1e9
    set count 0
    foreach window $windows {
      lassign $window window_port window_clock class pin opens closes first_stage
      if {$window_port ne $port || $window_clock ne $clock || $class eq "output port"} {
        continue
      }
      set first [expr {min($first, $opens)}]
      set last  [expr {max($last, $closes)}]
      incr count
    }
    if {$count} {
      set line [format "window %-6s all registers: %s falling from %.3f to %.3f ns around the %s edge, %.3f ns wide, %d endpoints" \
        $corner $port $first $last $clock [expr {$last - $first}] $count]
    } else {
      set line [format "window %-6s all registers: %s falling reaches no endpoint on %s" $corner $port $clock]
    }
    puts $line
    puts $channel $line
  }
}

set verdict [expr {$others ? "fail, $others endpoints other than first stages have a window" : "pass, only first stages have a window"}]
puts $channel "verdict $corner: $verdict"
close $channel
puts "verdict $corner: $verdict"
if {$check && $others} {
  exit 1
}
