# ------------------------------------------------------------------
# fulmar_compact_r3.toml : sign-off configuration of revision 3
# ------------------------------------------------------------------

# Revision 3 of the compact derivative: a new layout on every layer, for
# power, of revision 2's RTL with the clock-gating patch of eco/r3 (make
# REVISION=3), in release 1.2's outline and pin places. The design file
# names the patched copies.
include = ["signoff/fulmar_compact_r3.limits.toml", "signoff/drc_$drc_rules.toml",
           "signoff/power_feeds_compact.toml"]
design  = "eco/r3/design.json"

# clk_cfg is clk divided by two outside the block, rising together
related_clocks = [["clk", "clk_cfg"]]

# Sign-off tools run long at this size
patience = 2

# The DRC rule set: "release" (main rules) or "extra", the layout judged
# and the netlist that equiv compares it with (-D synth=... gives
# revision 2's, to prove the clock gates against revision 2's function)
[vars]
drc_rules = "release"
layout    = "build/compact_r3/flow/6_final"
synth     = "build/compact_r3/synth/fulmar.v"

[files]
synth = "$synth"
def   = "$layout.def"
gds   = "$layout.gds"

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Extraction rules with the kit update's wire capacitance, under the
# kit's file name, as the kit-update ECO has them
[[corner]]
name = "slow_1p08V_125C"
rcx  = "build/compact_r3/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx  = "build/compact_r3/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx  = "build/compact_r3/kit/IHP_rcx_patterns.rules"

# ------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------

# Release 1.2's ports, pin shapes and places, pin order and outline, so
# that revision 3 drops into the chip in place of release 1.3
[frozen]
start  = "build/grade_compact/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "revision 3 is laid out anew on every layer but keeps release 1.2's outline and pins, so that the chip's wiring to it is unchanged"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# One SDC serves both; it reads the mode's name from sign-off, and the
# derivative's periods (release 1.0's) from the mode's variables
[[mode]]
name = "func"
sdc  = ["constraints/fulmar.sdc"]
vars = { FULMAR_GRADE = "compact" }

[[mode]]
name = "shift"
sdc  = ["constraints/fulmar.sdc"]
vars = { FULMAR_GRADE = "compact" }

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Views from the kit's SRAM folder, as in the flow. The flow platform's
# Liberty of the 512x64 and 256x64 macros gives A_DOUT a capacitance
# limit of 6.4e-14 pF, which no load meets.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["*.g_latch*.u_latch"]
reason = "each SRAM wrapper holds the macro's inputs in latches that open while clk is low, to move input changes to the falling edge for the macro's hold time"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL leaves scan_in unread and ties scan_out low"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_cfg_n"]
to     = ["u_control.u_core_reset_sync.*", "u_control.u_cfg_reset_sync.*"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_cfg_n"]
to     = ["u_control.u_core_reset_view.*", "u_control.u_control_reset_view.*"]
modes  = ["func"]
reason = "each domain sees the other domain's reset through a two-stage synchronizer of that reset in its own clock, and qualifies the other domain's signals with it"

[[crossing]]
scheme = "other"
from   = ["rst_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in test the reset pins drive the registers' clears directly"
