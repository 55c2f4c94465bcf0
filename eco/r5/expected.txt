# ------------------------------------------------------------------
# expected.txt : revision 5's expected register-level difference
# ------------------------------------------------------------------
# Written from the RTL change (rtl.patch) before the difference finder
# was first run on release 1.0's and revision 5's synthesized netlists.
# One item a line, with its reason after the hash. The finder compares
# with the old netlist's reset views read as the synchronizers beside
# them (u_core_reset_view.stage2 as u_core_reset_sync.stage2 and
# u_control_reset_view.stage2 as u_cfg_reset_sync.stage2), so the
# views' readers are not listed.

# Reset views removed
removed u_control.u_core_reset_view.stage1      # view of rst_n in clk_cfg, replaced by core_rst_n
removed u_control.u_core_reset_view.stage2      # view of rst_n in clk_cfg, replaced by core_rst_n
removed u_control.u_control_reset_view.stage1   # view of rst_cfg_n in clk, replaced by cfg_rst_n
removed u_control.u_control_reset_view.stage2   # view of rst_cfg_n in clk, replaced by cfg_rst_n

# Synchronizers lose their asynchronous clear
clear u_control.u_core_reset_sync.stage1 rst_n low -> tied off      # always_ff without negedge rst_n
clear u_control.u_core_reset_sync.stage2 rst_n low -> tied off      # always_ff without negedge rst_n
clear u_control.u_cfg_reset_sync.stage1 rst_cfg_n low -> tied off   # always_ff without negedge rst_n
clear u_control.u_cfg_reset_sync.stage2 rst_cfg_n low -> tied off   # always_ff without negedge rst_n

# Next states
next u_control.u_core_reset_sync.stage1     # D was constant 1, now the pin rst_n
next u_control.u_cfg_reset_sync.stage1      # D was constant 1, now the pin rst_cfg_n
next u_control.u_axi_lite.cfg_rdata[2]      # ID register 0x464D0001 -> 0x464D0005, bit 2 of the read data
