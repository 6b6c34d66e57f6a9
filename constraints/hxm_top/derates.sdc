# ===========================================================================
# derates.sdc  On-chip variation derates of the cluster
# ===========================================================================

# ---- Cells and nets -------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---- Slice views ------------------------------------------------------------
# The slice's timing view holds one clock-to-output delay per arc, that of
# the slice's late (max) path, and the cluster's hold checks read it as the
# early delay too. Within one corner the slice's early path to the same
# output is shorter through the same cells: after the slice's clock tree,
# on its placement estimate, the early arrival at an output is 0.910 to
# 0.957 of the late one at every corner (median 0.936; the smallest at
# dtk_out_seg[2], 398.2 against 437.6 ps at SS; xo_data[230] 336.9 against
# 363.5 ps). So the cluster's hold checks on slice outputs were optimistic
# by that spread, and the flat timing of the cluster, which times the
# slice's own netlist, read the spine's source hold registers about 20 ps
# worse than the cluster's sign-off on the views did. The slice's arcs
# therefore take the cluster's early derate times the smallest ratio,
# 0.95 x 0.910, rounded down to 0.86. The view's other arcs are timing
# checks, not delays, so only the early launch from the slice moves. The
# flat netlist has no slice view, and the derate is then not set.
#
# The view's timing checks at the slice's inputs hold the slice's clock
# latency and data delay with no derate as well, while the slice's own
# timing, and the flat timing, derate the capture clock late and the data
# early (setup: the data late and the clock early). Against the slice's own
# derated timing, on the slice after global routing with the views'
# constraints, one session a corner, the view's hold checks are 14.1 to
# 24.7 ps short at SS (median 19.1), 11.4 to 18.9 at TT and 9.8 to 15.6 at
# FF, and its setup checks 15.6 to 31.6 ps at SS (median 21.2), 12.6 to
# 24.1 at TT and 10.4 to 19.9 at FF, over all 575 data inputs that reach a
# register (hold: the largest on core_psum_data, at the core port's head and
# spare registers; setup: on core_out_ready). A derate cannot carry that, since it scales
# the check value, which is negative for setup. So the checks that the
# slice's clock pin captures take the cluster's clock uncertainty plus the
# largest gap at any corner, rounded up: 8 + 25 ps for hold and 25 + 32 ps
# for setup. The value set on the pin replaces the clock's, for both checks.
set slice_views [get_lib_cells -quiet */hxm_slice]
if {[llength $slice_views] > 0} {
  set_timing_derate -early 0.86 -cell_delay $slice_views
  set slice_clock_pins [get_pins -of_objects [get_cells -filter ref_name==hxm_slice *] -filter name==clk]
  set_clock_uncertainty -setup 57 $slice_clock_pins
  set_clock_uncertainty -hold  33 $slice_clock_pins
}
