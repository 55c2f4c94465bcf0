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
