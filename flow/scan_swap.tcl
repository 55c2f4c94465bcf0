# ------------------------------------------------------------------
# scan_swap.tcl : replace flip-flops by their scan twins
# ------------------------------------------------------------------

# Runs before the power grid is built. Each flop keeps its name and
# connections; its scan enable goes to scan_en and its scan input to
# its own output until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
array set scan_twin $scan_pairs

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists scan_twin($master)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block [$db findMaster $scan_twin($master)] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_q"]
    [$inst findITerm Q] connect $output
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect $output
  incr swapped
}
puts "scan: $swapped flip-flops replaced by scan flip-flops"
