# ------------------------------------------------------------------
# reports.tcl : timing and size figures of a stage
# ------------------------------------------------------------------

# Worst and total slack, setup and hold, at each corner of the stage,
# then cell count, area and utilization
proc report_stage {stage} {
  global results
  set channel [open $results/reports/${stage}_figures.rpt w]
  foreach scene [sta::scenes] {
    foreach {side name} {max setup min hold} {
      set worst [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      set line [format "%-8s %-6s %-5s wns %8.3f tns %10.3f" $stage [$scene name] $name $worst $total]
      puts $line
      puts $channel $line
    }
  }

  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *fill* [$master getName]]} {
      continue
    }
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
  set line [format "%-8s cells %d cell_area %.0f um2 utilization %.1f %%" $stage $cells $cell_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $line
  puts $channel $line
  close $channel
}

# Setup endpoints of every path group with slack below a limit, written
# or appended to a file, one line each with the clock and edge at both ends and the startpoint, as
# the worst-path tables read them (scripts/endpoint_classes.py sorts
# them by unit). The launching edge is read from the path's tag, as the
# path ends give no other access to it.
proc write_near_endpoints {file limit {access w}} {
  set lines {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    set launch "- -"
    if {[regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [[[$path_end path] start_path] tag] match clock edge]} {
      set launch "$clock [expr {$edge eq "^" ? "rise" : "fall"}]"
    }
    set capture "- -"
    set clock [get_property $path_end endpoint_clock]
    if {$clock ni {"" NULL}} {
      set edge [[$path_end target_clk_edge] transition]
      set capture "[get_name $clock] [expr {$edge eq "^" ? "rise" : "fall"}]"
    }
    lappend lines [format "near %s %.3f %s %s %s %s" \
      [get_full_name [get_property $path_end endpoint]] \
      [sta::time_sta_ui [$path_end slack]] $launch $capture \
      [string map {" " _} [$path_end check_role]] \
      [get_full_name [get_property $path_end startpoint]]]
  }
  set channel [open $file $access]
  foreach clock [all_clocks] {
    puts $channel [format "period %s %.3f" [get_name $clock] [get_property $clock period]]
  }
  puts $channel "near limit [format %.3f $limit] endpoints [llength $lines]"
  puts $channel [join $lines \n]
  close $channel
}
