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
set slice_views [get_lib_cells -quiet */hxm_slice]
if {[llength $slice_views] > 0} {
  set_timing_derate -early 0.86 -cell_delay $slice_views
}
