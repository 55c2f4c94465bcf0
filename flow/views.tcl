# ------------------------------------------------------------------
# views.tcl : hand-off views of a routed block, one session each
# ------------------------------------------------------------------

# VIEW_DB names the routed database and VIEW_DIR the folder of the
# views. With VIEW_CORNER set (slow, typical or fast), the session
# extracts the wires with VIEW_RULES and writes that corner's SPEF and
# timing view. With VIEW_MODE set (func or shift), it writes the mode's
# constraints as the sign-off command reads them. With neither, it
# writes the abstract and the netlist.
#
# One corner a session: with several loaded, a fast view takes the slow
# corner's clock-to-output delays and hides hold misses at the top.

source flow/settings.tcl

set view_dir $::env(VIEW_DIR)
set view_db  $::env(VIEW_DB)
file mkdir $view_dir

if {[info exists ::env(VIEW_CORNER)]} {
  set view_corner $::env(VIEW_CORNER)
  set stage_corners [list $view_corner]
}
source flow/setup.tcl

read_db $view_db
set ::clock_tree_built 1

if {[info exists ::env(VIEW_CORNER)]} {
  # ----------------------------------------------------------------
  # Parasitics and timing view of one corner
  # ----------------------------------------------------------------

  # The chip's timer adds its own drivers and loads: the constraints of
  # the view set none on the ports, or every arc would carry them
  set ::env(SDC_FREE_PORTS) 1
  read_sdc_strict $design_sdc
  set_propagated_clock [all_clocks]
  unset ::env(SDC_FREE_PORTS)

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $view_dir/fulmar_$view_corner.spef
  read_spef $view_dir/fulmar_$view_corner.spef

  write_timing_model -library_name fulmar_$view_corner -corner $view_corner \
    $view_dir/fulmar_$view_corner.lib
  report_checks -path_delay max -format end -group_path_count 1
  report_checks -path_delay min -format end -group_path_count 1

} elseif {[info exists ::env(VIEW_MODE)]} {
  # ----------------------------------------------------------------
  # Constraints of one mode
  # ----------------------------------------------------------------

  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
  read_sdc_strict $design_sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $view_dir/fulmar_$::env(VIEW_MODE).sdc

} else {
  # ----------------------------------------------------------------
  # Abstract and netlist
  # ----------------------------------------------------------------

  # Obstructions over every routing layer the block uses, up to
  # TopMetal1; TopMetal2 stays free for the chip's power straps
  write_abstract_lef -bloat_occupied_layers $view_dir/fulmar.lef

  # Fill cells have no function and no pins, so the netlist leaves them
  # out. Antenna diodes stay: they load their nets, and the SPEF names
  # their pins.
  write_verilog -remove_cells $fill_cells $view_dir/fulmar.v
}
