# ------------------------------------------------------------------
# revision_4.tcl : settings of the compact derivative's revision 4
# ------------------------------------------------------------------

# Sourced when FULMAR_REVISION is 4. Revision 4 is an ECO on revision
# 3's routed layout, so it synthesizes, times and is checked with
# revision 3's settings; its folders, kit copy and limits are its own.

source flow/revision_3.tcl

set grade_build  build/compact_r4
set limits_file  signoff/fulmar_compact_r4.limits.toml

set kit_dir      $grade_build/kit
set ban_list     $kit_dir/banned_cells.txt
if {[file exists $ban_list]} {
  set channel [open $ban_list]
  set dont_use [lsort -unique [concat $dont_use [split [string trim [read $channel]] \n]]]
  close $channel
}

set corner_rules_dir $grade_build/rc
set rc_rules         $kit_dir/IHP_rcx_patterns.rules
