# ------------------------------------------------------------------
# revision_5.tcl : settings of revision 5's ECO on the kit update
# ------------------------------------------------------------------

# Sourced when FULMAR_REVISION is 5. Revision 5 is an ECO on the routed
# layouts of releases 1.0 and 1.1, each of which keeps its own settings.
# On release 1.0's kit-update layout (FULMAR_KIT=update) the ECO is timed
# and extracted with the update's rules and wire capacitance, as the
# kit-update ECO was.

if {[info exists ::env(FULMAR_KIT)] && $::env(FULMAR_KIT) eq "update"} {
  set kit_dir        build/eco/kit
  set rc_rules       $kit_dir/IHP_rcx_patterns.rules
  set wire_cap_scale 1.10
  set ban_list       $kit_dir/banned_cells.txt
  if {[file exists $ban_list]} {
    set channel [open $ban_list]
    set dont_use [lsort -unique [concat $dont_use [split [string trim [read $channel]] \n]]]
    close $channel
  }
}
