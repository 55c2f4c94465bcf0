# ------------------------------------------------------------------
# fulmar_compact_r4.limits.toml : compact derivative, revision 4 limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000            # ceiling: twice the planned 32,000 instances

[limits]
ir_drop_pct = 3.0        # static drop on each rail

[routing]
top_layer        = "TopMetal1"   # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.696     # reset inputs to their synchronizers

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.696               # 115 MHz
uncertainty_ns = [0.05, 0.261]       # hold 50 ps, setup 3%

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["func"]
period_ns      = 17.392              # 57.5 MHz, clk divided by two
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name           = ["clk", "clk_cfg"]
modes          = ["shift"]
period_ns      = 40.0                # 25 MHz scan shift
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name   = ["clk", "clk_cfg"]
driver = "sg13g2_buf_8"

[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name      = ["pix_*", "det_*"]       # west edge, adjacent DMA
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.9]

[[timing.port]]
name      = ["cfg_*", "irq"]         # south edge, distant fabric
modes     = ["func"]
input_ns  = [0.0, 8.7]
output_ns = [0.0, 7.8]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name    = ["pix_*", "det_*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

[[goal]]
figure = "bench_window_cycles"       # FIGURE window_cycles, no early reject
max    = 16.0

[[goal]]
figure = "bench_decision_latency"    # FIGURE decision_latency, no stalls
max    = 21.0

[[goal]]
figure = "die_area_um2"              # release 1.2's outline, kept by the ECO
max    = 3120000.0

[[goal]]
figure = "die_aspect"                # long side east-west, 1.4:1 core
value  = "die_width_um / die_height_um"
min    = 1.37
max    = 1.42

[[goal]]
figure = "power_mw"                  # workload at typical, revision 3's bar held
max    = 50.3
