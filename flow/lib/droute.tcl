# ===========================================================================
# droute.tcl  Detailed routing
# ===========================================================================

source flow/lib/common.tcl
source flow/$level/setup.tcl
load_stage 5_1_grt {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_guides $block_dir/5_1_grt.guide

# ---- Detailed routing -----------------------------------------------------
# The stage margins end here, so the routed slack is judged bare. The router
# stops after 20 rounds; markers it leaves are rerouted in the next stage.
detailed_route -output_drc $block_dir/5_2_route.drc.rpt -droute_end_iter 20 -verbose 1
puts "router violations: [detailed_route_num_drvs]"
if {![design_is_routed]} {
  flow_error "nets left unrouted"
}
save_stage 5_2_route
