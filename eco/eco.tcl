# ------------------------------------------------------------------
# eco.tcl : kit-update ECO on the frozen routed block
# ------------------------------------------------------------------

source flow/settings.tcl
set stage_corners $repair_corners
source flow/setup.tcl
source flow/reports.tcl
source flow/balance.tcl

set kit_dir     $results/kit
set eco_rules   $kit_dir/IHP_rcx_patterns.rules
set frozen_db   [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/flow/6_final.odb"}]
set cap_scale   1.10

set banned {}
foreach line [split [string trim [read [open $kit_dir/banned_cells.txt]]] \n] {
  lappend banned [string trim $line]
}

# Same-pin replacements. The delay cells are hold buffers; the hold
# repair below puts back what a plain buffer does not give.
set swap_masters {
  sg13g2_buf_1          sg13g2_buf_2
  sg13g2_inv_1          sg13g2_inv_2
  sg13g2_dlygate4sd1_1  sg13g2_buf_2
  sg13g2_dlygate4sd2_1  sg13g2_buf_2
  sg13g2_dlygate4sd3_1  sg13g2_buf_2
}

read_db $frozen_db
set ::clock_tree_built 1
read_sdc_strict $design_sdc
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use $banned]

# ------------------------------------------------------------------
# Wire RC at the raised capacitance
# ------------------------------------------------------------------

# Estimates take the platform's layer values with Metal1 to Metal5
# raised as in the derived extraction rules
source $rc_script
foreach line [split [read [open $rc_script]] \n] {
  if {[regexp {^set_layer_rc -layer (Metal[1-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
    set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $cap_scale}]
  } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
    set_wire_rc $kind -resistance $res -capacitance [expr {$cap * $cap_scale}]
  }
}

# Timing reads the extracted wires through a SPEF file
define_process_corner -ext_model_index 0 X
proc extract_wires {name} {
  global eco_rules results
  extract_parasitics -ext_model_file $eco_rules
  write_spef $results/$name.spef
  read_spef  $results/$name.spef
}

proc count_banned {label} {
  global banned
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $banned} {
      dict incr counts $master
    }
  }
  set total 0
  foreach master $banned {
    set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    puts [format "eco: %-6s %-22s %6d" $label $master $count]
    incr total $count
  }
  puts [format "eco: %-6s %-22s %6d" $label total $total]
  return $total
}

extract_wires 6_final_raised
report_stage frozen_raised
count_banned before

# ------------------------------------------------------------------
# Swap of the banned cells
# ------------------------------------------------------------------

remove_fillers
set block [ord::get_db_block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set before [net_signatures]
global_route -start_incremental

proc new_instance {master_name name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc pin_net {inst pin} {
  [$inst findITerm $pin] getNet
}

# Y = !((A1*A2) + (B1*B2)) as a21oi(B1, B2, and2(A1, A2)), and
# Y = !((A1*A2) + (B1*B2) + C1) as a21oi(B1, B2, a21o(A1, A2, C1))
proc split_aoi {inst} {
  set name [$inst getName]
  set location [$inst getLocation]
  set master [[$inst getMaster] getName]
  set nets {}
  foreach pin {A1 A2 B1 B2 C1 Y} {
    if {[$inst findITerm $pin] ne "NULL"} {
      dict set nets $pin [pin_net $inst $pin]
    }
  }
  unset_dont_touch [sta::db_inst_to_sta $inst]
  odb::dbInst_destroy $inst

  set inner [new_net ${name}_eco_net]
  if {$master eq "sg13g2_a22oi_1"} {
    set first [new_instance sg13g2_and2_1 ${name}_eco_and $location]
    [$first findITerm A] connect [dict get $nets A1]
    [$first findITerm B] connect [dict get $nets A2]
  } else {
    set first [new_instance sg13g2_a21o_1 ${name}_eco_ao $location]
    [$first findITerm A1] connect [dict get $nets A1]
    [$first findITerm A2] connect [dict get $nets A2]
    [$first findITerm B1] connect [dict get $nets C1]
  }
  [$first findITerm X] connect $inner
  set second [new_instance sg13g2_a21oi_1 $name $location]
  [$second findITerm A1] connect [dict get $nets B1]
  [$second findITerm A2] connect [dict get $nets B2]
  [$second findITerm B1] connect $inner
  [$second findITerm Y] connect [dict get $nets Y]
  global_connect
}

set swapped 0
set split 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} {
    continue
  }
  if {[dict exists $swap_masters $master]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $swap_masters $master]]
    incr swapped
  } elseif {$master in {sg13g2_a22oi_1 sg13g2_a221oi_1}} {
    split_aoi $inst
    incr split
  } else {
    error "eco: no replacement for banned $master ([$inst getName])"
  }
}
puts "eco: $swapped cells swapped, $split AND-OR-invert cells split"

# Cells that kept their master stay where they are while the others
# are legalized around them
proc legalize_changed {masters_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: [llength $locked] cells locked during legalization"
}

legalize_changed $masters_before
report_stage swapped

# ------------------------------------------------------------------
# Repair at the raised capacitance
# ------------------------------------------------------------------

repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
legalize_changed $masters_before
global_route -end_incremental
report_stage repaired

# ------------------------------------------------------------------
# Detailed route of the touched nets
# ------------------------------------------------------------------

set touched [changed_nets $before]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets routed again"
detailed_route \
  -output_drc $results/reports/eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1

check_antennas -report_file $results/reports/eco_antennas.rpt

# ------------------------------------------------------------------
# Fill and results
# ------------------------------------------------------------------

# The netlist goes without the fill cells, which have no function
write_verilog $results/7_eco.v

filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies

# Written ahead of extraction, which drops the router's patches
write_db  $results/7_eco.odb
write_def $results/7_eco.def
write_sdc $results/7_eco.sdc

extract_wires 7_eco
report_stage eco
count_banned after
report_checks -path_delay max -group_path_count 10 -format summary > $results/reports/eco_summary.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 5 > $results/reports/eco_hold.rpt
