# ===========================================================================
# clocks.sdc  Slice core clock and uncertainty
# ===========================================================================

# ---- Core clock -----------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 25 [get_clocks clk]

# Hold carries 10 ps over the cluster's 8 ps, because hold inside the slice
# reads a few picoseconds worse when the cluster is timed flat.
set_clock_uncertainty -hold  18 [get_clocks clk]
