# ------------------------------------------------------------------
# settings.tcl : kit paths and layout settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------

set design_top   fulmar
set design_sdc   constraints/fulmar.sdc
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib     $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set rc_script    $platform_dir/setRC.tcl
set cell_gds     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set layout_tech  $platform_dir/sg13g2.lyt
set layer_map    $platform_dir/sg13g2.map

# Line store, cell store and weight store macros
set sram_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Views from the kit's SRAM folder. The flow platform's copies of the
# 512x64 and 256x64 Liberty give the output pins' capacitance limit as
# 6.4e-14 pF, which no load meets, and the platform lacks the 256x32.
set sram_lefs [lmap master $sram_masters {string cat $sram_dir/lef/$master.lef}]
set sram_gds  [lmap master $sram_masters {string cat $sram_dir/gds/$master.gds}]
set sram_libs [lmap master $sram_masters {string cat $sram_dir/lib/${master}_slow_1p08V_125C.lib}]

# Timing corners by role, with the Liberty suffix of the cells and of
# the SRAMs. The kit characterizes the SRAMs' fast corner at -55 C.
set corner_cells {
  slow    slow_1p08V_125C
  typical typ_1p20V_25C
  fast    fast_1p32V_m40C
}
set corner_srams {
  slow    slow_1p08V_125C
  typical typ_1p20V_25C
  fast    fast_1p32V_m55C
}

# The kit update bans the wide AND-OR-invert cells, and pads stay out of
# the core
set dont_use {sg13g2_a22oi_1 sg13g2_a221oi_1 sg13g2_IOPad*}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Standard cells and macros over the core at synthesis, and the most
# that placement may reach, with room left for the tree and repair
set core_utilization      0.52
set place_utilization_max 0.65

# Core width over height, long side east-west
set core_aspect           1.4
set core_margin           10.0
set place_site            CoreSite

# Macro arrangement: L0, C0 and C1 along the north edge, L2, L3 and W0
# along the south edge
set macro_arrangement     north_row

# Macro channels in a row and between stacked rows, and halo
set macro_channel         40.0
set macro_stack_channel   60.0
set macro_halo            10.0

# Gaps between macros narrower than this get a soft blockage, drawn out
# past their open ends by the mouth depth
set channel_blocked_below 160.0
set channel_mouth         30.0
set channel_block_stacked 1
set channel_block_side    1

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set rail_width        0.44
set strap_width       2.2
set strap_pitch       75.6
set strap_offset      13.6
set sram_stripe_width 2.0
set sram_stripe_pitch 20.0

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set min_routing_layer Metal1
set max_routing_layer TopMetal1

# Global routing capacity kept back on each layer, for pin access on
# Metal2 and Metal3. Nets of the north row cross the south row's SRAMs
# through the gaps in their Metal2 and Metal4 obstructions and on
# TopMetal1, where no pins need room, so the upper layers keep little.
set route_adjustments {
  Metal2    0.4
  Metal3    0.3
  Metal4    0.1
  Metal5    0.1
  TopMetal1 0.0
}

# Extraction rules that sign-off uses as well, and the factor on the
# platform's Metal1 to Metal5 capacitance that estimates take to match
# them
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set wire_cap_scale 1.0

# Antenna diodes, with a margin below the kit's ratios
set antenna_cell   sg13g2_antennanp
set antenna_margin 30

# Plain fill alone: the decap cells break the Metal1 spacing rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density 0.55

# Setup repair before the clock tree: off, the tree's repair serves
set place_repair_timing 0

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters
# hold eight sinks at most
set cts_buffers            {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer        sg13g2_buf_16
set cts_cluster_size       8
set cts_cluster_diameter   60.0
set cts_max_skew           0.25

# Delay buffers that bring clk_cfg and early SRAM clock pins to the
# mean arrival of clk; one adds about 0.13 ns at the slow corner
set cfg_balance_buffer     sg13g2_buf_4
set cfg_balance_step       0.13
set cfg_balance_most       24

# SRAM clock pins may arrive this much before the mean of clk's sinks
set sram_balance_tolerance 0.08

# Masters whose clock pins may arrive early without limit
set sram_balance_exempt    {}

# Setup endpoints with less slack than this are listed after placement
# and global route, to be sorted by unit
set near_endpoint_limit    1.0

# Corners that repair looks at
set repair_corners         {slow fast}

# The SRAMs' inputs want about 0.1 ns of hold beyond the timer's figure
set setup_margin           0.0
set hold_margin            0.1

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chains 8
set scan_lockup sg13g2_dllrq_1
set scan_pairs {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# First stages of the reset synchronizers, each followed in its chain
# by its second stage
set scan_sync_first {*.stage1 *.stage1$*}

# ------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------

# FULMAR_GRADE names a speed grade, whose settings stand in a file of
# their own and replace some of the above, stage by stage. Unset, the
# settings are those of release 1.0.
if {[info exists ::env(FULMAR_GRADE)] && $::env(FULMAR_GRADE) ne ""} {
  source flow/grade_$::env(FULMAR_GRADE).tcl
}

# FULMAR_REVISION names a revision of the compact derivative that is laid
# out anew, with settings that replace some of the derivative's
if {[info exists ::env(FULMAR_REVISION)] && $::env(FULMAR_REVISION) ne ""} {
  source flow/revision_$::env(FULMAR_REVISION).tcl
}

# A run that judges a setting names a file of trial settings, read last
# (FULMAR_TRIAL); builds of record leave it unset
if {[info exists ::env(FULMAR_TRIAL)] && $::env(FULMAR_TRIAL) ne ""} {
  source $::env(FULMAR_TRIAL)
}
