# ===========================================================================
# groute.tcl  Global routing and repair on routed estimates
# ===========================================================================

source flow/lib/common.tcl
source flow/$level/setup.tcl
load_stage 4_cts {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ---- Global routing -------------------------------------------------------
# A level's setup may add options to every global route that routes nets
# (global_route_args); the cluster routes its long nets resistance-aware.
if {![info exists global_route_args]} {
  set global_route_args {}
}
set routing_adjustment 0.25
set_global_routing_layer_adjustment M2-$top_signal_layer $routing_adjustment
global_route -congestion_iterations 100 -allow_congestion -verbose {*}$global_route_args \
  -congestion_report_file $block_dir/5_1_grt.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---- Repair ---------------------------------------------------------------
# Routed slew on the slice's long core_psum_data wires came out 15% above this
# stage's estimate (0.367 ns against the 0.32 ns limit), so repair keeps 20%.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$global_route_args -congestion_report_file $block_dir/5_1_grt.congestion_design.rpt
estimate_parasitics -global_routing

# Routed hold came out 10 to 16 ps below this stage's (slice-route-02: -4.1
# ps here, -13.8 to -20.4 ps extracted), so hold is repaired to 10 ps.
set hold_margin_grt_ps 10
repair_timing -setup -setup_margin $setup_margin_grt_ps
repair_timing -hold -hold_margin $hold_margin_grt_ps -max_buffer_percent $hold_buffer_pct
set ::stage_margin_ps $setup_margin_grt_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$global_route_args -congestion_report_file $block_dir/5_1_grt.congestion_timing.rpt
global_connect
check_placement
estimate_parasitics -global_routing

# ---- Checks ---------------------------------------------------------------
# The incremental rounds above are routed without -allow_congestion, so any
# overflow left after repair has already stopped the run.
check_constrained
check_supplies

report_stage 5_1_grt
write_guides $block_dir/5_1_grt.guide
save_stage 5_1_grt
