# ===========================================================================
# droute.tcl  Detailed routing and filler cells
# ===========================================================================

source flow/lib/common.tcl
source flow/$level/setup.tcl
load_stage 5_1_grt {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_guides $block_dir/5_1_grt.guide

# ---- Detailed routing -----------------------------------------------------
# The stage margins end here, so the routed slack is judged bare.
detailed_route -output_drc $block_dir/5_2_route.drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# ---- Fill -----------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement

# ---- Checks ---------------------------------------------------------------
check_supplies
if {![design_is_routed]} {
  flow_error "nets left unrouted"
}
estimate_parasitics -global_routing
report_stage 5_2_route
save_stage 5_2_route
