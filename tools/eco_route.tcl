# ------------------------------------------------------------------
# eco_route.tcl : routing of a metal-only change's touched nets
# ------------------------------------------------------------------

# Sourced by the layout script of revision 2 (eco/r2/eco.tcl) in laypnr.
# set_net_routing holds the touched nets to the change's layers without
# lowering the design's top layer, which would route every net with
# TopMetal1 wire anew. -no_timing keeps the router from curing an
# antenna with a repeater, and -bridge_antennas cures it with metal
# alone, since either cell would be new on the base layers.
proc route_touched_nets {nets layers drc_report} {
  set_net_routing -layers $layers [get_nets $nets]
  global_route -end_incremental
  detailed_route \
    -output_drc $drc_report \
    -no_timing \
    -bridge_antennas \
    -verbose 1
}
