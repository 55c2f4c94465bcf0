# ------------------------------------------------------------------
# fulmar_eco.toml : sign-off configuration of the kit-update ECO
# ------------------------------------------------------------------

# Revision 5 of release 1.0 on the kit update: the change of fulmar.toml
# made on the kit-update ECO's routed layout (make REVISION=5
# R5_KIT=update)

# The DRC rules follow drc_rules ("release", or "extra" for make
# drc-extra), and the power sources are generated (make power-feeds)
include = ["signoff/fulmar.limits.toml", "signoff/drc_$drc_rules.toml",
           "signoff/power_feeds.toml"]
design  = "eco/r5/design.json"

# clk_cfg is clk divided by two outside the block, rising together
related_clocks = [["clk", "clk_cfg"]]

# Sign-off tools run long at this size
patience = 2

# The DRC rule set: "release" (main rules) or "extra"
[vars]
drc_rules = "release"

# Revision 5's synthesized netlist is the reference of the equivalence
# check, as the kit update keeps the function
[files]
synth = "build/r5/synth/fulmar.v"
def   = "build/r5/update/7_eco.def"
gds   = "build/r5/update/7_eco.gds"

# The change list that the ECO stage applied is the committed one
[[rebuilt]]
committed = "eco/r5/changes_update.txt"
built     = "build/r5/update/changes.txt"

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Extraction rules with the kit update's wire capacitance, under the
# kit's file name, which keeps sign-off's slow and fast spread on them
[[corner]]
name = "slow_1p08V_125C"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

# ------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------

# The kit-update layout's ports, pins, pin order, outline and placement,
# which keep release 1.0's pins; revision 5 removes the four view flops
# and adds one cell for the ID bit
[frozen]
start  = "build/eco/7_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_control.u_core_reset_view.*", "u_control.u_control_reset_view.*"]
reason = "revision 5 is a functional ECO on the kit-update layout, whose cell swaps and repairs kept release 1.0's outline, pins and macro placement"

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

# The ECO check counts banned instances and compares macro placement
# with the frozen layout. It passes on the clean copy, and each planted
# fault must make it fail.
[[fault]]
name    = "eco_banned_cell"
build   = "python3 eco/check_eco.py --eco build/r5/update/7_eco.def --plant banned"
command = "python3 eco/check_eco.py --eco build/r5/update/7_eco.def"
says    = "banned sg13g2_buf_1"
needs   = ["build/r5/update/7_eco.def", "build/flow/6_final.def", "build/eco/kit/banned_cells.txt"]

[[fault]]
name    = "eco_moved_macro"
build   = "python3 eco/check_eco.py --eco build/r5/update/7_eco.def --plant macro"
command = "python3 eco/check_eco.py --eco build/r5/update/7_eco.def"
says    = "moved"
needs   = ["build/r5/update/7_eco.def", "build/flow/6_final.def", "build/eco/kit/banned_cells.txt"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# One SDC serves both; it reads the mode's name from sign-off
[[mode]]
name = "func"
sdc  = ["constraints/fulmar.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fulmar.sdc"]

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
