# ------------------------------------------------------------------
# fulmar_eco.toml : sign-off configuration of the kit-update ECO
# ------------------------------------------------------------------

include = "signoff/fulmar.limits.toml"
design  = "design.json"

# clk_cfg is clk divided by two outside the block, rising together
related_clocks = [["clk", "clk_cfg"]]

# Sign-off tools run long at this size
patience = 2

# The ECO keeps the function, so the synthesized netlist stays the
# reference of the equivalence check
[files]
synth = "build/synth/fulmar.v"
def   = "build/eco/7_eco.def"
gds   = "build/eco/7_eco.gds"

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

[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update swaps cells and repairs timing inside the frozen outline, pins and macro placement"

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

# The ECO check counts banned instances and compares macro placement
# with the frozen layout. It passes on the clean copy, and each planted
# fault must make it fail.
[[fault]]
name    = "eco_banned_cell"
build   = "python3 eco/check_eco.py --plant banned"
command = "python3 eco/check_eco.py"
says    = "banned sg13g2_buf_1"
needs   = ["build/eco/7_eco.def", "build/flow/6_final.def", "build/eco/kit/banned_cells.txt"]

[[fault]]
name    = "eco_moved_macro"
build   = "python3 eco/check_eco.py --plant macro"
command = "python3 eco/check_eco.py"
says    = "moved"
needs   = ["build/eco/7_eco.def", "build/flow/6_final.def", "build/eco/kit/banned_cells.txt"]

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

# ------------------------------------------------------------------
# Layout decks
# ------------------------------------------------------------------

# Over 10,000 cells the extra rules run at a release only
[decks]
extra_rules = false

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The chip feeds the block from TopMetal2 straps that run east-west over
# it, each net every 150 um: VDD at y = 75 + 150 k um, VSS at
# y = 150 + 150 k um. A source stands wherever such a strap crosses a
# TopMetal1 strap of its own net (every 75.6 um in x from the power grid).
[power]
sources.VDD = [
  ["TopMetal1", 61.48, 75.0], ["TopMetal1", 61.48, 225.0], ["TopMetal1", 61.48, 375.0], ["TopMetal1", 61.48, 525.0],
  ["TopMetal1", 61.48, 675.0], ["TopMetal1", 61.48, 825.0], ["TopMetal1", 61.48, 975.0], ["TopMetal1", 61.48, 1125.0],
  ["TopMetal1", 61.48, 1275.0], ["TopMetal1", 61.48, 1425.0], ["TopMetal1", 61.48, 1575.0], ["TopMetal1", 137.08, 75.0],
  ["TopMetal1", 137.08, 225.0], ["TopMetal1", 137.08, 375.0], ["TopMetal1", 137.08, 525.0], ["TopMetal1", 137.08, 675.0],
  ["TopMetal1", 137.08, 825.0], ["TopMetal1", 137.08, 975.0], ["TopMetal1", 137.08, 1125.0], ["TopMetal1", 137.08, 1275.0],
  ["TopMetal1", 137.08, 1425.0], ["TopMetal1", 137.08, 1575.0], ["TopMetal1", 212.68, 75.0], ["TopMetal1", 212.68, 225.0],
  ["TopMetal1", 212.68, 375.0], ["TopMetal1", 212.68, 525.0], ["TopMetal1", 212.68, 675.0], ["TopMetal1", 212.68, 825.0],
  ["TopMetal1", 212.68, 975.0], ["TopMetal1", 212.68, 1125.0], ["TopMetal1", 212.68, 1275.0], ["TopMetal1", 212.68, 1425.0],
  ["TopMetal1", 212.68, 1575.0], ["TopMetal1", 288.28, 75.0], ["TopMetal1", 288.28, 225.0], ["TopMetal1", 288.28, 375.0],
  ["TopMetal1", 288.28, 525.0], ["TopMetal1", 288.28, 675.0], ["TopMetal1", 288.28, 825.0], ["TopMetal1", 288.28, 975.0],
  ["TopMetal1", 288.28, 1125.0], ["TopMetal1", 288.28, 1275.0], ["TopMetal1", 288.28, 1425.0], ["TopMetal1", 288.28, 1575.0],
  ["TopMetal1", 363.88, 75.0], ["TopMetal1", 363.88, 225.0], ["TopMetal1", 363.88, 375.0], ["TopMetal1", 363.88, 525.0],
  ["TopMetal1", 363.88, 675.0], ["TopMetal1", 363.88, 825.0], ["TopMetal1", 363.88, 975.0], ["TopMetal1", 363.88, 1125.0],
  ["TopMetal1", 363.88, 1275.0], ["TopMetal1", 363.88, 1425.0], ["TopMetal1", 363.88, 1575.0], ["TopMetal1", 439.48, 75.0],
  ["TopMetal1", 439.48, 225.0], ["TopMetal1", 439.48, 375.0], ["TopMetal1", 439.48, 525.0], ["TopMetal1", 439.48, 675.0],
  ["TopMetal1", 439.48, 825.0], ["TopMetal1", 439.48, 975.0], ["TopMetal1", 439.48, 1125.0], ["TopMetal1", 439.48, 1275.0],
  ["TopMetal1", 439.48, 1425.0], ["TopMetal1", 439.48, 1575.0], ["TopMetal1", 515.08, 75.0], ["TopMetal1", 515.08, 225.0],
  ["TopMetal1", 515.08, 375.0], ["TopMetal1", 515.08, 525.0], ["TopMetal1", 515.08, 675.0], ["TopMetal1", 515.08, 825.0],
  ["TopMetal1", 515.08, 975.0], ["TopMetal1", 515.08, 1125.0], ["TopMetal1", 515.08, 1275.0], ["TopMetal1", 515.08, 1425.0],
  ["TopMetal1", 515.08, 1575.0], ["TopMetal1", 590.68, 75.0], ["TopMetal1", 590.68, 225.0], ["TopMetal1", 590.68, 375.0],
  ["TopMetal1", 590.68, 525.0], ["TopMetal1", 590.68, 675.0], ["TopMetal1", 590.68, 825.0], ["TopMetal1", 590.68, 975.0],
  ["TopMetal1", 590.68, 1125.0], ["TopMetal1", 590.68, 1275.0], ["TopMetal1", 590.68, 1425.0], ["TopMetal1", 590.68, 1575.0],
  ["TopMetal1", 666.28, 75.0], ["TopMetal1", 666.28, 225.0], ["TopMetal1", 666.28, 375.0], ["TopMetal1", 666.28, 525.0],
  ["TopMetal1", 666.28, 675.0], ["TopMetal1", 666.28, 825.0], ["TopMetal1", 666.28, 975.0], ["TopMetal1", 666.28, 1125.0],
  ["TopMetal1", 666.28, 1275.0], ["TopMetal1", 666.28, 1425.0], ["TopMetal1", 666.28, 1575.0], ["TopMetal1", 741.88, 75.0],
  ["TopMetal1", 741.88, 225.0], ["TopMetal1", 741.88, 375.0], ["TopMetal1", 741.88, 525.0], ["TopMetal1", 741.88, 675.0],
  ["TopMetal1", 741.88, 825.0], ["TopMetal1", 741.88, 975.0], ["TopMetal1", 741.88, 1125.0], ["TopMetal1", 741.88, 1275.0],
  ["TopMetal1", 741.88, 1425.0], ["TopMetal1", 741.88, 1575.0], ["TopMetal1", 817.48, 75.0], ["TopMetal1", 817.48, 225.0],
  ["TopMetal1", 817.48, 375.0], ["TopMetal1", 817.48, 525.0], ["TopMetal1", 817.48, 675.0], ["TopMetal1", 817.48, 825.0],
  ["TopMetal1", 817.48, 975.0], ["TopMetal1", 817.48, 1125.0], ["TopMetal1", 817.48, 1275.0], ["TopMetal1", 817.48, 1425.0],
  ["TopMetal1", 817.48, 1575.0], ["TopMetal1", 893.08, 75.0], ["TopMetal1", 893.08, 225.0], ["TopMetal1", 893.08, 375.0],
  ["TopMetal1", 893.08, 525.0], ["TopMetal1", 893.08, 675.0], ["TopMetal1", 893.08, 825.0], ["TopMetal1", 893.08, 975.0],
  ["TopMetal1", 893.08, 1125.0], ["TopMetal1", 893.08, 1275.0], ["TopMetal1", 893.08, 1425.0], ["TopMetal1", 893.08, 1575.0],
  ["TopMetal1", 968.68, 75.0], ["TopMetal1", 968.68, 225.0], ["TopMetal1", 968.68, 375.0], ["TopMetal1", 968.68, 525.0],
  ["TopMetal1", 968.68, 675.0], ["TopMetal1", 968.68, 825.0], ["TopMetal1", 968.68, 975.0], ["TopMetal1", 968.68, 1125.0],
  ["TopMetal1", 968.68, 1275.0], ["TopMetal1", 968.68, 1425.0], ["TopMetal1", 968.68, 1575.0], ["TopMetal1", 1044.28, 75.0],
  ["TopMetal1", 1044.28, 225.0], ["TopMetal1", 1044.28, 375.0], ["TopMetal1", 1044.28, 525.0], ["TopMetal1", 1044.28, 675.0],
  ["TopMetal1", 1044.28, 825.0], ["TopMetal1", 1044.28, 975.0], ["TopMetal1", 1044.28, 1125.0], ["TopMetal1", 1044.28, 1275.0],
  ["TopMetal1", 1044.28, 1425.0], ["TopMetal1", 1044.28, 1575.0], ["TopMetal1", 1119.88, 75.0], ["TopMetal1", 1119.88, 225.0],
  ["TopMetal1", 1119.88, 375.0], ["TopMetal1", 1119.88, 525.0], ["TopMetal1", 1119.88, 675.0], ["TopMetal1", 1119.88, 825.0],
  ["TopMetal1", 1119.88, 975.0], ["TopMetal1", 1119.88, 1125.0], ["TopMetal1", 1119.88, 1275.0], ["TopMetal1", 1119.88, 1425.0],
  ["TopMetal1", 1119.88, 1575.0], ["TopMetal1", 1195.48, 75.0], ["TopMetal1", 1195.48, 225.0], ["TopMetal1", 1195.48, 375.0],
  ["TopMetal1", 1195.48, 525.0], ["TopMetal1", 1195.48, 675.0], ["TopMetal1", 1195.48, 825.0], ["TopMetal1", 1195.48, 975.0],
  ["TopMetal1", 1195.48, 1125.0], ["TopMetal1", 1195.48, 1275.0], ["TopMetal1", 1195.48, 1425.0], ["TopMetal1", 1195.48, 1575.0],
  ["TopMetal1", 1271.08, 75.0], ["TopMetal1", 1271.08, 225.0], ["TopMetal1", 1271.08, 375.0], ["TopMetal1", 1271.08, 525.0],
  ["TopMetal1", 1271.08, 675.0], ["TopMetal1", 1271.08, 825.0], ["TopMetal1", 1271.08, 975.0], ["TopMetal1", 1271.08, 1125.0],
  ["TopMetal1", 1271.08, 1275.0], ["TopMetal1", 1271.08, 1425.0], ["TopMetal1", 1271.08, 1575.0], ["TopMetal1", 1346.68, 75.0],
  ["TopMetal1", 1346.68, 225.0], ["TopMetal1", 1346.68, 375.0], ["TopMetal1", 1346.68, 525.0], ["TopMetal1", 1346.68, 675.0],
  ["TopMetal1", 1346.68, 825.0], ["TopMetal1", 1346.68, 975.0], ["TopMetal1", 1346.68, 1125.0], ["TopMetal1", 1346.68, 1275.0],
  ["TopMetal1", 1346.68, 1425.0], ["TopMetal1", 1346.68, 1575.0], ["TopMetal1", 1422.28, 75.0], ["TopMetal1", 1422.28, 225.0],
  ["TopMetal1", 1422.28, 375.0], ["TopMetal1", 1422.28, 525.0], ["TopMetal1", 1422.28, 675.0], ["TopMetal1", 1422.28, 825.0],
  ["TopMetal1", 1422.28, 975.0], ["TopMetal1", 1422.28, 1125.0], ["TopMetal1", 1422.28, 1275.0], ["TopMetal1", 1422.28, 1425.0],
  ["TopMetal1", 1422.28, 1575.0], ["TopMetal1", 1497.88, 75.0], ["TopMetal1", 1497.88, 225.0], ["TopMetal1", 1497.88, 375.0],
  ["TopMetal1", 1497.88, 525.0], ["TopMetal1", 1497.88, 675.0], ["TopMetal1", 1497.88, 825.0], ["TopMetal1", 1497.88, 975.0],
  ["TopMetal1", 1497.88, 1125.0], ["TopMetal1", 1497.88, 1275.0], ["TopMetal1", 1497.88, 1425.0], ["TopMetal1", 1497.88, 1575.0],
  ["TopMetal1", 1573.48, 75.0], ["TopMetal1", 1573.48, 225.0], ["TopMetal1", 1573.48, 375.0], ["TopMetal1", 1573.48, 525.0],
  ["TopMetal1", 1573.48, 675.0], ["TopMetal1", 1573.48, 825.0], ["TopMetal1", 1573.48, 975.0], ["TopMetal1", 1573.48, 1125.0],
  ["TopMetal1", 1573.48, 1275.0], ["TopMetal1", 1573.48, 1425.0], ["TopMetal1", 1573.48, 1575.0], ["TopMetal1", 1649.08, 75.0],
  ["TopMetal1", 1649.08, 225.0], ["TopMetal1", 1649.08, 375.0], ["TopMetal1", 1649.08, 525.0], ["TopMetal1", 1649.08, 675.0],
  ["TopMetal1", 1649.08, 825.0], ["TopMetal1", 1649.08, 975.0], ["TopMetal1", 1649.08, 1125.0], ["TopMetal1", 1649.08, 1275.0],
  ["TopMetal1", 1649.08, 1425.0], ["TopMetal1", 1649.08, 1575.0], ["TopMetal1", 1724.68, 75.0], ["TopMetal1", 1724.68, 225.0],
  ["TopMetal1", 1724.68, 375.0], ["TopMetal1", 1724.68, 525.0], ["TopMetal1", 1724.68, 675.0], ["TopMetal1", 1724.68, 825.0],
  ["TopMetal1", 1724.68, 975.0], ["TopMetal1", 1724.68, 1125.0], ["TopMetal1", 1724.68, 1275.0], ["TopMetal1", 1724.68, 1425.0],
  ["TopMetal1", 1724.68, 1575.0], ["TopMetal1", 1800.28, 75.0], ["TopMetal1", 1800.28, 225.0], ["TopMetal1", 1800.28, 375.0],
  ["TopMetal1", 1800.28, 525.0], ["TopMetal1", 1800.28, 675.0], ["TopMetal1", 1800.28, 825.0], ["TopMetal1", 1800.28, 975.0],
  ["TopMetal1", 1800.28, 1125.0], ["TopMetal1", 1800.28, 1275.0], ["TopMetal1", 1800.28, 1425.0], ["TopMetal1", 1800.28, 1575.0],
  ["TopMetal1", 1875.88, 75.0], ["TopMetal1", 1875.88, 225.0], ["TopMetal1", 1875.88, 375.0], ["TopMetal1", 1875.88, 525.0],
  ["TopMetal1", 1875.88, 675.0], ["TopMetal1", 1875.88, 825.0], ["TopMetal1", 1875.88, 975.0], ["TopMetal1", 1875.88, 1125.0],
  ["TopMetal1", 1875.88, 1275.0], ["TopMetal1", 1875.88, 1425.0], ["TopMetal1", 1875.88, 1575.0], ["TopMetal1", 1951.48, 75.0],
  ["TopMetal1", 1951.48, 225.0], ["TopMetal1", 1951.48, 375.0], ["TopMetal1", 1951.48, 525.0], ["TopMetal1", 1951.48, 675.0],
  ["TopMetal1", 1951.48, 825.0], ["TopMetal1", 1951.48, 975.0], ["TopMetal1", 1951.48, 1125.0], ["TopMetal1", 1951.48, 1275.0],
  ["TopMetal1", 1951.48, 1425.0], ["TopMetal1", 1951.48, 1575.0], ["TopMetal1", 2027.08, 75.0], ["TopMetal1", 2027.08, 225.0],
  ["TopMetal1", 2027.08, 375.0], ["TopMetal1", 2027.08, 525.0], ["TopMetal1", 2027.08, 675.0], ["TopMetal1", 2027.08, 825.0],
  ["TopMetal1", 2027.08, 975.0], ["TopMetal1", 2027.08, 1125.0], ["TopMetal1", 2027.08, 1275.0], ["TopMetal1", 2027.08, 1425.0],
  ["TopMetal1", 2027.08, 1575.0], ["TopMetal1", 2102.68, 75.0], ["TopMetal1", 2102.68, 225.0], ["TopMetal1", 2102.68, 375.0],
  ["TopMetal1", 2102.68, 525.0], ["TopMetal1", 2102.68, 675.0], ["TopMetal1", 2102.68, 825.0], ["TopMetal1", 2102.68, 975.0],
  ["TopMetal1", 2102.68, 1125.0], ["TopMetal1", 2102.68, 1275.0], ["TopMetal1", 2102.68, 1425.0], ["TopMetal1", 2102.68, 1575.0],
  ["TopMetal1", 2178.28, 75.0], ["TopMetal1", 2178.28, 225.0], ["TopMetal1", 2178.28, 375.0], ["TopMetal1", 2178.28, 525.0],
  ["TopMetal1", 2178.28, 675.0], ["TopMetal1", 2178.28, 825.0], ["TopMetal1", 2178.28, 975.0], ["TopMetal1", 2178.28, 1125.0],
  ["TopMetal1", 2178.28, 1275.0], ["TopMetal1", 2178.28, 1425.0], ["TopMetal1", 2178.28, 1575.0], ["TopMetal1", 2253.88, 75.0],
  ["TopMetal1", 2253.88, 225.0], ["TopMetal1", 2253.88, 375.0], ["TopMetal1", 2253.88, 525.0], ["TopMetal1", 2253.88, 675.0],
  ["TopMetal1", 2253.88, 825.0], ["TopMetal1", 2253.88, 975.0], ["TopMetal1", 2253.88, 1125.0], ["TopMetal1", 2253.88, 1275.0],
  ["TopMetal1", 2253.88, 1425.0], ["TopMetal1", 2253.88, 1575.0],
]
sources.VSS = [
  ["TopMetal1", 23.68, 150.0], ["TopMetal1", 23.68, 300.0], ["TopMetal1", 23.68, 450.0], ["TopMetal1", 23.68, 600.0],
  ["TopMetal1", 23.68, 750.0], ["TopMetal1", 23.68, 900.0], ["TopMetal1", 23.68, 1050.0], ["TopMetal1", 23.68, 1200.0],
  ["TopMetal1", 23.68, 1350.0], ["TopMetal1", 23.68, 1500.0], ["TopMetal1", 23.68, 1650.0], ["TopMetal1", 99.28, 150.0],
  ["TopMetal1", 99.28, 300.0], ["TopMetal1", 99.28, 450.0], ["TopMetal1", 99.28, 600.0], ["TopMetal1", 99.28, 750.0],
  ["TopMetal1", 99.28, 900.0], ["TopMetal1", 99.28, 1050.0], ["TopMetal1", 99.28, 1200.0], ["TopMetal1", 99.28, 1350.0],
  ["TopMetal1", 99.28, 1500.0], ["TopMetal1", 99.28, 1650.0], ["TopMetal1", 174.88, 150.0], ["TopMetal1", 174.88, 300.0],
  ["TopMetal1", 174.88, 450.0], ["TopMetal1", 174.88, 600.0], ["TopMetal1", 174.88, 750.0], ["TopMetal1", 174.88, 900.0],
  ["TopMetal1", 174.88, 1050.0], ["TopMetal1", 174.88, 1200.0], ["TopMetal1", 174.88, 1350.0], ["TopMetal1", 174.88, 1500.0],
  ["TopMetal1", 174.88, 1650.0], ["TopMetal1", 250.48, 150.0], ["TopMetal1", 250.48, 300.0], ["TopMetal1", 250.48, 450.0],
  ["TopMetal1", 250.48, 600.0], ["TopMetal1", 250.48, 750.0], ["TopMetal1", 250.48, 900.0], ["TopMetal1", 250.48, 1050.0],
  ["TopMetal1", 250.48, 1200.0], ["TopMetal1", 250.48, 1350.0], ["TopMetal1", 250.48, 1500.0], ["TopMetal1", 250.48, 1650.0],
  ["TopMetal1", 326.08, 150.0], ["TopMetal1", 326.08, 300.0], ["TopMetal1", 326.08, 450.0], ["TopMetal1", 326.08, 600.0],
  ["TopMetal1", 326.08, 750.0], ["TopMetal1", 326.08, 900.0], ["TopMetal1", 326.08, 1050.0], ["TopMetal1", 326.08, 1200.0],
  ["TopMetal1", 326.08, 1350.0], ["TopMetal1", 326.08, 1500.0], ["TopMetal1", 326.08, 1650.0], ["TopMetal1", 401.68, 150.0],
  ["TopMetal1", 401.68, 300.0], ["TopMetal1", 401.68, 450.0], ["TopMetal1", 401.68, 600.0], ["TopMetal1", 401.68, 750.0],
  ["TopMetal1", 401.68, 900.0], ["TopMetal1", 401.68, 1050.0], ["TopMetal1", 401.68, 1200.0], ["TopMetal1", 401.68, 1350.0],
  ["TopMetal1", 401.68, 1500.0], ["TopMetal1", 401.68, 1650.0], ["TopMetal1", 477.28, 150.0], ["TopMetal1", 477.28, 300.0],
  ["TopMetal1", 477.28, 450.0], ["TopMetal1", 477.28, 600.0], ["TopMetal1", 477.28, 750.0], ["TopMetal1", 477.28, 900.0],
  ["TopMetal1", 477.28, 1050.0], ["TopMetal1", 477.28, 1200.0], ["TopMetal1", 477.28, 1350.0], ["TopMetal1", 477.28, 1500.0],
  ["TopMetal1", 477.28, 1650.0], ["TopMetal1", 552.88, 150.0], ["TopMetal1", 552.88, 300.0], ["TopMetal1", 552.88, 450.0],
  ["TopMetal1", 552.88, 600.0], ["TopMetal1", 552.88, 750.0], ["TopMetal1", 552.88, 900.0], ["TopMetal1", 552.88, 1050.0],
  ["TopMetal1", 552.88, 1200.0], ["TopMetal1", 552.88, 1350.0], ["TopMetal1", 552.88, 1500.0], ["TopMetal1", 552.88, 1650.0],
  ["TopMetal1", 628.48, 150.0], ["TopMetal1", 628.48, 300.0], ["TopMetal1", 628.48, 450.0], ["TopMetal1", 628.48, 600.0],
  ["TopMetal1", 628.48, 750.0], ["TopMetal1", 628.48, 900.0], ["TopMetal1", 628.48, 1050.0], ["TopMetal1", 628.48, 1200.0],
  ["TopMetal1", 628.48, 1350.0], ["TopMetal1", 628.48, 1500.0], ["TopMetal1", 628.48, 1650.0], ["TopMetal1", 704.08, 150.0],
  ["TopMetal1", 704.08, 300.0], ["TopMetal1", 704.08, 450.0], ["TopMetal1", 704.08, 600.0], ["TopMetal1", 704.08, 750.0],
  ["TopMetal1", 704.08, 900.0], ["TopMetal1", 704.08, 1050.0], ["TopMetal1", 704.08, 1200.0], ["TopMetal1", 704.08, 1350.0],
  ["TopMetal1", 704.08, 1500.0], ["TopMetal1", 704.08, 1650.0], ["TopMetal1", 779.68, 150.0], ["TopMetal1", 779.68, 300.0],
  ["TopMetal1", 779.68, 450.0], ["TopMetal1", 779.68, 600.0], ["TopMetal1", 779.68, 750.0], ["TopMetal1", 779.68, 900.0],
  ["TopMetal1", 779.68, 1050.0], ["TopMetal1", 779.68, 1200.0], ["TopMetal1", 779.68, 1350.0], ["TopMetal1", 779.68, 1500.0],
  ["TopMetal1", 779.68, 1650.0], ["TopMetal1", 855.28, 150.0], ["TopMetal1", 855.28, 300.0], ["TopMetal1", 855.28, 450.0],
  ["TopMetal1", 855.28, 600.0], ["TopMetal1", 855.28, 750.0], ["TopMetal1", 855.28, 900.0], ["TopMetal1", 855.28, 1050.0],
  ["TopMetal1", 855.28, 1200.0], ["TopMetal1", 855.28, 1350.0], ["TopMetal1", 855.28, 1500.0], ["TopMetal1", 855.28, 1650.0],
  ["TopMetal1", 930.88, 150.0], ["TopMetal1", 930.88, 300.0], ["TopMetal1", 930.88, 450.0], ["TopMetal1", 930.88, 600.0],
  ["TopMetal1", 930.88, 750.0], ["TopMetal1", 930.88, 900.0], ["TopMetal1", 930.88, 1050.0], ["TopMetal1", 930.88, 1200.0],
  ["TopMetal1", 930.88, 1350.0], ["TopMetal1", 930.88, 1500.0], ["TopMetal1", 930.88, 1650.0], ["TopMetal1", 1006.48, 150.0],
  ["TopMetal1", 1006.48, 300.0], ["TopMetal1", 1006.48, 450.0], ["TopMetal1", 1006.48, 600.0], ["TopMetal1", 1006.48, 750.0],
  ["TopMetal1", 1006.48, 900.0], ["TopMetal1", 1006.48, 1050.0], ["TopMetal1", 1006.48, 1200.0], ["TopMetal1", 1006.48, 1350.0],
  ["TopMetal1", 1006.48, 1500.0], ["TopMetal1", 1006.48, 1650.0], ["TopMetal1", 1082.08, 150.0], ["TopMetal1", 1082.08, 300.0],
  ["TopMetal1", 1082.08, 450.0], ["TopMetal1", 1082.08, 600.0], ["TopMetal1", 1082.08, 750.0], ["TopMetal1", 1082.08, 900.0],
  ["TopMetal1", 1082.08, 1050.0], ["TopMetal1", 1082.08, 1200.0], ["TopMetal1", 1082.08, 1350.0], ["TopMetal1", 1082.08, 1500.0],
  ["TopMetal1", 1082.08, 1650.0], ["TopMetal1", 1157.68, 150.0], ["TopMetal1", 1157.68, 300.0], ["TopMetal1", 1157.68, 450.0],
  ["TopMetal1", 1157.68, 600.0], ["TopMetal1", 1157.68, 750.0], ["TopMetal1", 1157.68, 900.0], ["TopMetal1", 1157.68, 1050.0],
  ["TopMetal1", 1157.68, 1200.0], ["TopMetal1", 1157.68, 1350.0], ["TopMetal1", 1157.68, 1500.0], ["TopMetal1", 1157.68, 1650.0],
  ["TopMetal1", 1233.28, 150.0], ["TopMetal1", 1233.28, 300.0], ["TopMetal1", 1233.28, 450.0], ["TopMetal1", 1233.28, 600.0],
  ["TopMetal1", 1233.28, 750.0], ["TopMetal1", 1233.28, 900.0], ["TopMetal1", 1233.28, 1050.0], ["TopMetal1", 1233.28, 1200.0],
  ["TopMetal1", 1233.28, 1350.0], ["TopMetal1", 1233.28, 1500.0], ["TopMetal1", 1233.28, 1650.0], ["TopMetal1", 1308.88, 150.0],
  ["TopMetal1", 1308.88, 300.0], ["TopMetal1", 1308.88, 450.0], ["TopMetal1", 1308.88, 600.0], ["TopMetal1", 1308.88, 750.0],
  ["TopMetal1", 1308.88, 900.0], ["TopMetal1", 1308.88, 1050.0], ["TopMetal1", 1308.88, 1200.0], ["TopMetal1", 1308.88, 1350.0],
  ["TopMetal1", 1308.88, 1500.0], ["TopMetal1", 1308.88, 1650.0], ["TopMetal1", 1384.48, 150.0], ["TopMetal1", 1384.48, 300.0],
  ["TopMetal1", 1384.48, 450.0], ["TopMetal1", 1384.48, 600.0], ["TopMetal1", 1384.48, 750.0], ["TopMetal1", 1384.48, 900.0],
  ["TopMetal1", 1384.48, 1050.0], ["TopMetal1", 1384.48, 1200.0], ["TopMetal1", 1384.48, 1350.0], ["TopMetal1", 1384.48, 1500.0],
  ["TopMetal1", 1384.48, 1650.0], ["TopMetal1", 1460.08, 150.0], ["TopMetal1", 1460.08, 300.0], ["TopMetal1", 1460.08, 450.0],
  ["TopMetal1", 1460.08, 600.0], ["TopMetal1", 1460.08, 750.0], ["TopMetal1", 1460.08, 900.0], ["TopMetal1", 1460.08, 1050.0],
  ["TopMetal1", 1460.08, 1200.0], ["TopMetal1", 1460.08, 1350.0], ["TopMetal1", 1460.08, 1500.0], ["TopMetal1", 1460.08, 1650.0],
  ["TopMetal1", 1535.68, 150.0], ["TopMetal1", 1535.68, 300.0], ["TopMetal1", 1535.68, 450.0], ["TopMetal1", 1535.68, 600.0],
  ["TopMetal1", 1535.68, 750.0], ["TopMetal1", 1535.68, 900.0], ["TopMetal1", 1535.68, 1050.0], ["TopMetal1", 1535.68, 1200.0],
  ["TopMetal1", 1535.68, 1350.0], ["TopMetal1", 1535.68, 1500.0], ["TopMetal1", 1535.68, 1650.0], ["TopMetal1", 1611.28, 150.0],
  ["TopMetal1", 1611.28, 300.0], ["TopMetal1", 1611.28, 450.0], ["TopMetal1", 1611.28, 600.0], ["TopMetal1", 1611.28, 750.0],
  ["TopMetal1", 1611.28, 900.0], ["TopMetal1", 1611.28, 1050.0], ["TopMetal1", 1611.28, 1200.0], ["TopMetal1", 1611.28, 1350.0],
  ["TopMetal1", 1611.28, 1500.0], ["TopMetal1", 1611.28, 1650.0], ["TopMetal1", 1686.88, 150.0], ["TopMetal1", 1686.88, 300.0],
  ["TopMetal1", 1686.88, 450.0], ["TopMetal1", 1686.88, 600.0], ["TopMetal1", 1686.88, 750.0], ["TopMetal1", 1686.88, 900.0],
  ["TopMetal1", 1686.88, 1050.0], ["TopMetal1", 1686.88, 1200.0], ["TopMetal1", 1686.88, 1350.0], ["TopMetal1", 1686.88, 1500.0],
  ["TopMetal1", 1686.88, 1650.0], ["TopMetal1", 1762.48, 150.0], ["TopMetal1", 1762.48, 300.0], ["TopMetal1", 1762.48, 450.0],
  ["TopMetal1", 1762.48, 600.0], ["TopMetal1", 1762.48, 750.0], ["TopMetal1", 1762.48, 900.0], ["TopMetal1", 1762.48, 1050.0],
  ["TopMetal1", 1762.48, 1200.0], ["TopMetal1", 1762.48, 1350.0], ["TopMetal1", 1762.48, 1500.0], ["TopMetal1", 1762.48, 1650.0],
  ["TopMetal1", 1838.08, 150.0], ["TopMetal1", 1838.08, 300.0], ["TopMetal1", 1838.08, 450.0], ["TopMetal1", 1838.08, 600.0],
  ["TopMetal1", 1838.08, 750.0], ["TopMetal1", 1838.08, 900.0], ["TopMetal1", 1838.08, 1050.0], ["TopMetal1", 1838.08, 1200.0],
  ["TopMetal1", 1838.08, 1350.0], ["TopMetal1", 1838.08, 1500.0], ["TopMetal1", 1838.08, 1650.0], ["TopMetal1", 1913.68, 150.0],
  ["TopMetal1", 1913.68, 300.0], ["TopMetal1", 1913.68, 450.0], ["TopMetal1", 1913.68, 600.0], ["TopMetal1", 1913.68, 750.0],
  ["TopMetal1", 1913.68, 900.0], ["TopMetal1", 1913.68, 1050.0], ["TopMetal1", 1913.68, 1200.0], ["TopMetal1", 1913.68, 1350.0],
  ["TopMetal1", 1913.68, 1500.0], ["TopMetal1", 1913.68, 1650.0], ["TopMetal1", 1989.28, 150.0], ["TopMetal1", 1989.28, 300.0],
  ["TopMetal1", 1989.28, 450.0], ["TopMetal1", 1989.28, 600.0], ["TopMetal1", 1989.28, 750.0], ["TopMetal1", 1989.28, 900.0],
  ["TopMetal1", 1989.28, 1050.0], ["TopMetal1", 1989.28, 1200.0], ["TopMetal1", 1989.28, 1350.0], ["TopMetal1", 1989.28, 1500.0],
  ["TopMetal1", 1989.28, 1650.0], ["TopMetal1", 2064.88, 150.0], ["TopMetal1", 2064.88, 300.0], ["TopMetal1", 2064.88, 450.0],
  ["TopMetal1", 2064.88, 600.0], ["TopMetal1", 2064.88, 750.0], ["TopMetal1", 2064.88, 900.0], ["TopMetal1", 2064.88, 1050.0],
  ["TopMetal1", 2064.88, 1200.0], ["TopMetal1", 2064.88, 1350.0], ["TopMetal1", 2064.88, 1500.0], ["TopMetal1", 2064.88, 1650.0],
  ["TopMetal1", 2140.48, 150.0], ["TopMetal1", 2140.48, 300.0], ["TopMetal1", 2140.48, 450.0], ["TopMetal1", 2140.48, 600.0],
  ["TopMetal1", 2140.48, 750.0], ["TopMetal1", 2140.48, 900.0], ["TopMetal1", 2140.48, 1050.0], ["TopMetal1", 2140.48, 1200.0],
  ["TopMetal1", 2140.48, 1350.0], ["TopMetal1", 2140.48, 1500.0], ["TopMetal1", 2140.48, 1650.0], ["TopMetal1", 2216.08, 150.0],
  ["TopMetal1", 2216.08, 300.0], ["TopMetal1", 2216.08, 450.0], ["TopMetal1", 2216.08, 600.0], ["TopMetal1", 2216.08, 750.0],
  ["TopMetal1", 2216.08, 900.0], ["TopMetal1", 2216.08, 1050.0], ["TopMetal1", 2216.08, 1200.0], ["TopMetal1", 2216.08, 1350.0],
  ["TopMetal1", 2216.08, 1500.0], ["TopMetal1", 2216.08, 1650.0], ["TopMetal1", 2291.68, 150.0], ["TopMetal1", 2291.68, 300.0],
  ["TopMetal1", 2291.68, 450.0], ["TopMetal1", 2291.68, 600.0], ["TopMetal1", 2291.68, 750.0], ["TopMetal1", 2291.68, 900.0],
  ["TopMetal1", 2291.68, 1050.0], ["TopMetal1", 2291.68, 1200.0], ["TopMetal1", 2291.68, 1350.0], ["TopMetal1", 2291.68, 1500.0],
  ["TopMetal1", 2291.68, 1650.0],
]
