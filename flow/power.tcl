# ------------------------------------------------------------------
# power.tcl : supply connections and power grid
# ------------------------------------------------------------------

# Standard cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAM periphery and array supplies share the core supply
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins; TopMetal2 is left
# to the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# The Metal1 rails join the straps by via stacks. Metal5 stripes in the
# core would run beside the rails and leave them unjoined (PDN-0179), so
# Metal5 carries supply only over the macros.
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------

# The macros' supply pins run north-south on Metal4. Metal5 stripes
# cross them close enough to reach the short VDD! pins at the periphery
# edge, and the TopMetal1 straps pass over them.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch \
  -offset [expr {$sram_stripe_pitch / 4}]

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
