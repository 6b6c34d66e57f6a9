# ===========================================================================
# estimate_spef.tcl  Flow's wire estimates on a routed layout
# ===========================================================================

source flow/lib/common.tcl
set_thread_count 2
source flow/$level/setup.tcl
load_stage 6_final
set out $::env(OUT_DIR)

# Clocks are defined only so that clock nets take the clock wire values, and
# their periods do not enter the estimates.
set clk_period 909
set fab_period 1250
source constraints/$level/clocks.sdc
set_propagated_clock [all_clocks]

# ---- Placement estimate ---------------------------------------------------
estimate_parasitics -placement -spef_file $out/${level}_place.spef

# ---- Global-route estimate ------------------------------------------------
# Routed again from the final placement with the flow's settings, since the
# database keeps no global routes.
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing -spef_file $out/${level}_grt.spef
puts "estimates written to $out"
