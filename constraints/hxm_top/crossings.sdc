# ===========================================================================
# crossings.sdc  Bounds between the asynchronous clocks and resets
# ===========================================================================

# ---- Fabric to core -------------------------------------------------------
# The configuration FIFO's write pointer (Gray), the clear handshake and the
# reset request cross here through two-stage synchronizers, and the FIFO words
# are read only once that pointer shows them. One core period bounds the
# skew between pointer bits and the age of a word.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]

# ---- Core to fabric -------------------------------------------------------
# The read pointer (Gray), the clear request and the core reset request cross
# here through two-stage synchronizers, bounded to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]

# ---- Resets ---------------------------------------------------------------
# rst_n is asynchronous and reaches only reset synchronizers, whose release
# is timed from their own clock. Its arrival is bounded to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
# fab_rst_n likewise reaches only reset synchronizers.
set_max_delay 909 -ignore_clock_latency -from [get_ports fab_rst_n]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports fab_rst_n]
