# ------------------------------------------------------------------
# fulmar_compact.toml : sign-off configuration of the compact derivative
# ------------------------------------------------------------------

# A new layout of the frozen RTL at 115 MHz on the updated kit, in a
# smaller outline with spare cells (make GRADE=compact). The DRC rules
# follow drc_rules ("release", or "extra"), and the power sources are
# generated for the derivative's outline (make power-feeds).
include = ["signoff/fulmar_compact.limits.toml", "signoff/drc_$drc_rules.toml",
           "signoff/power_feeds_compact.toml"]
design  = "design.json"

# clk_cfg is clk divided by two outside the block, rising together
related_clocks = [["clk", "clk_cfg"]]

# Sign-off tools run long at this size
patience = 2

# The DRC rule set: "release" (main rules) or "extra", and the layout
# judged, which -D layout=... can point at another one for the goals
[vars]
drc_rules = "release"
layout    = "build/grade_compact/flow/6_final"

[files]
synth = "build/grade_compact/synth/fulmar.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Extraction rules with the kit update's wire capacitance, under the
# kit's file name, as the kit-update ECO has them
[[corner]]
name = "slow_1p08V_125C"
rcx  = "build/grade_compact/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx  = "build/grade_compact/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx  = "build/grade_compact/kit/IHP_rcx_patterns.rules"

# ------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------

# The derivative has an outline and pin places of its own, but release
# 1.0's ports, each on release 1.0's edge and in its order along it,
# which are compared with release 1.0's routed layout
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pin_order"]
reason = "the derivative keeps release 1.0's ports, pin edges and pin order, so the chip's wiring to it keeps its order"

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
