# ===========================================================================
# crossings.sdc  Bounds between the asynchronous clocks and resets
# ===========================================================================

# ---- Fabric to core -------------------------------------------------------
# The FIFO write pointer (Gray) and the fabric's clear request and
# acknowledgement cross here through two-flop synchronizers, and the FIFO
# words are read on clk only once that pointer shows them. One core period
# bounds the skew between pointer bits and settles a word long before it is
# read.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]

# ---- Core to fabric -------------------------------------------------------
# The read pointer (Gray), the core's clear request, its write hold and the
# synchronized core reset cross here through two-flop synchronizers, bounded
# to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]

# ---- Resets ---------------------------------------------------------------
# rst_n is asynchronous and reaches only its reset synchronizer, whose
# release is timed on clk. Its arrival is bounded to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
# fab_rst_n likewise reaches its reset synchronizer, released on fab_clk.
# The synchronizer's asynchronous clear also stops the configuration FIFO's
# pointer publication at once, and that path is held to the same bound.
set_max_delay 909 -ignore_clock_latency -from [get_ports fab_rst_n]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports fab_rst_n]
