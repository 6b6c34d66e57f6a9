# ===========================================================================
# clocks.sdc  Cluster core and fabric clocks
# ===========================================================================

# ---- Core clock -----------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ---- Fabric clock ---------------------------------------------------------
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]

set_clock_uncertainty -setup 25 [get_clocks fab_clk]
set_clock_uncertainty -hold   8 [get_clocks fab_clk]
