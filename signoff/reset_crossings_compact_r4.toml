# ------------------------------------------------------------------
# reset_crossings_compact_r4.toml : listed reset crossings, revisions 4, 5
# ------------------------------------------------------------------

[[crossing]]
reset  = "rst_n"
to     = ["u_control.u_core_reset_sync.stage1"]
scheme = "synchronizer"
reason = "The core reset pin is sampled as data by the first stage of its two-flop synchronizer in clk, and only the second stage drives the core reset tree."

[[crossing]]
reset  = "rst_cfg_n"
to     = ["u_control.u_cfg_reset_sync.stage1"]
scheme = "synchronizer"
reason = "The control reset pin is sampled as data by the first stage of its two-flop synchronizer in clk_cfg, and only the second stage drives the control reset tree."
