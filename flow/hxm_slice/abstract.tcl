# ===========================================================================
# abstract.tcl  Slice LEF and one corner's timing model
# ===========================================================================

source flow/lib/common.tcl
set corner   $::env(VIEW_CORNER)
set stage    $::env(ABSTRACT_STAGE)
set view_dir $::env(VIEW_DIR)
load_stage $stage $corner
file mkdir $view_dir

# Once the slice has its tree, the model is written on the built tree, so
# that its clock pin carries the slice's insertion delay.
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---- Parasitics -----------------------------------------------------------
# The database keeps no global routes, so they are routed again from the
# stage's placement with the stage's settings.
switch $stage {
  6_final {
    read_spef $block_dir/6_final.spef
  }
  5_1_grt {
    set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
    global_route -congestion_iterations 100 -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}

# ---- Mean register arrival ------------------------------------------------
# The slice's port budgets count from its mean register arrival, which the
# model's min and max clock tree paths do not give (the banks lead the
# flops). The cluster balances its spine to the slice pin plus this figure.
if {$::clock_tree_built} {
  source /opt/signoff/sdc.tcl
  set arrival [mean_clock_arrival clk]
  set handle [open $view_dir/hxm_slice_$corner.arrival w]
  puts $handle [format "clk %.2f" $arrival]
  close $handle
  puts [format "mean register arrival at %s: %.1f ps" $corner $arrival]
}

write_timing_model -library_name hxm_slice_$corner -cell_name hxm_slice $view_dir/hxm_slice_$corner.lib
if {$corner eq "slow"} {
  # The routing blockages on the edge strips outside the core are the flow's
  # (floorplan.tcl), not the slice's: the cluster may route over them, so
  # they are left out of the abstract. The database is not saved.
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set strip_blockages {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax]} {
      lappend strip_blockages $obstruction
    }
  }
  foreach obstruction $strip_blockages {
    odb::dbObstruction_destroy $obstruction
  }
  puts "[llength $strip_blockages] edge strip blockages left out of the abstract"
  write_abstract_lef -bloat_occupied_layers $view_dir/hxm_slice.lef
}
