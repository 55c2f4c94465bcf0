# ------------------------------------------------------------------
# congestion.tcl : global route guides of a stage's DEF
# ------------------------------------------------------------------

# Run in OpenROAD, which cannot read the router's database, so the
# placed DEF is routed again with the flow's layers and adjustments
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
write_guides $::env(CONGESTION_GUIDES)
