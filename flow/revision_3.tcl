# ------------------------------------------------------------------
# revision_3.tcl : settings of the compact derivative's revision 3
# ------------------------------------------------------------------

# Sourced after grade_compact.tcl when FULMAR_REVISION is 3. Revision 3
# keeps the derivative's outline, pin places, macro arrangement and
# spare groups; what differs is set here, stage by stage.

# ------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------

set grade_build  build/compact_r3
set limits_file  signoff/fulmar_compact_r3.limits.toml

set kit_dir      $grade_build/kit
set ban_list     $kit_dir/banned_cells.txt
if {[file exists $ban_list]} {
  set channel [open $ban_list]
  set dont_use [lsort -unique [concat $dont_use [split [string trim [read $channel]] \n]]]
  close $channel
}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The clock gates take the place of some 4,000 hold multiplexers, so the
# synthesized cells cover 62.7% of the core in release 1.2's outline
# (R29); the band follows them
set core_utilization_band {0.62 0.63}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Lower than the derivative's 0.72 by the 4.5% of cell area that the
# gates save: at 0.72 the cell window's band packed as tightly as in
# release 1.2 and global route overflowed by one track on two edges
set place_density 0.69

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

# Leaf clusters are driven by drive-2 buffers, the smallest that the kit
# update allows, and the levels above by drive 2 to 16 as the load asks.
# On release 1.2's netlist this took the tree from 16.4 to 12.7 mW
# within the clock slew limit (R29).
set cts_leaf_buffer sg13g2_buf_2
set cts_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# A delay buffer ahead of an early SRAM clock pin stands at the pin, not
# at the macro's centre: legalized below the macro some 200 um from the
# pin, one such buffer behind a drive-2 leaf made the weight store's
# second macro 0.56 ns late (R29)
set sram_delay_at_pin 1

set corner_rules_dir $grade_build/rc

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

# Metal3 keeps 0.25 back, not 0.3: at 0.3 one of its edges over the
# window array overflowed by one track (R29)
set route_adjustments {
  Metal2    0.3
  Metal3    0.25
  Metal4    0.0
  Metal5    0.1
  TopMetal1 0.0
}

# After routing, hold repair adds some 2,400 buffers (the gated branches
# arrive later in shift), and their route can leave antenna faults, 117
# nets in the first routed build of record (R29): they are cured and
# routed again, up to three rounds
set route_antenna_rounds 3

set rc_rules $kit_dir/IHP_rcx_patterns.rules
