# ------------------------------------------------------------------
# fulmar_130.toml : sign-off configuration of the 130 MHz grade
# ------------------------------------------------------------------

# Revision 5 of the grade: its routed layout of the frozen RTL on the
# updated kit with the change of fulmar.toml (make GRADE=130
# REVISION=5).
# The DRC rules follow drc_rules ("release", or "extra"), and the power
# sources are generated (make power-feeds); the grade keeps release
# 1.0's power grid, so the same feeds serve it.
include = ["signoff/fulmar_130.limits.toml", "signoff/drc_$drc_rules.toml",
           "signoff/power_feeds.toml"]
design  = "eco/r5/design.json"

# clk_cfg is clk divided by two outside the block, rising together
related_clocks = [["clk", "clk_cfg"]]

# Sign-off tools run long at this size
patience = 2

# The DRC rule set: "release" (main rules) or "extra", and the layout
# judged, which -D layout=... can point at another one for the goals
[vars]
drc_rules = "release"
layout    = "build/grade_130/r5/change/7_eco"

[files]
synth = "build/grade_130/r5/synth/fulmar.v"
def   = "$layout.def"
gds   = "$layout.gds"

# The change list that the ECO stage applied is the committed one
[[rebuilt]]
committed = "eco/r5/changes_130.txt"
built     = "build/grade_130/r5/change/changes.txt"

# The workload runs at the grade's period, as power is judged at the
# signed-off period
[power]
workload = "test=workload +period_ns=7.692"

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Extraction rules with the kit update's wire capacitance, under the
# kit's file name, as the kit-update ECO has them
[[corner]]
name = "slow_1p08V_125C"
rcx  = "build/grade_130/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx  = "build/grade_130/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx  = "build/grade_130/kit/IHP_rcx_patterns.rules"

# ------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------

# The grade's routed layout, whose ports, pins, pin order and outline are
# release 1.0's; revision 5 removes the four view flops and adds one cell
# for the ID bit
[frozen]
start  = "build/grade_130/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_control.u_core_reset_view.*", "u_control.u_control_reset_view.*"]
reason = "revision 5 is a functional ECO on the grade's routed layout, which drops into release 1.0's slot of the chip floorplan with the same outline and pins"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# One SDC serves both; it reads the mode's name from sign-off, and the
# speed grade from the mode's variables
[[mode]]
name = "func"
sdc  = ["constraints/fulmar.sdc"]
vars = { FULMAR_GRADE = "130" }

[[mode]]
name = "shift"
sdc  = ["constraints/fulmar.sdc"]
vars = { FULMAR_GRADE = "130" }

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
reason = "each reset pin is data to a two-stage synchronizer in its own domain, which asserts and releases the domain's reset just after a clock edge"

[[crossing]]
scheme = "other"
from   = ["rst_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in test the reset pins drive the registers' clears directly"
