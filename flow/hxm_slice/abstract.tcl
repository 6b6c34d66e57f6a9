# ===========================================================================
# abstract.tcl  Slice LEF and one corner's timing model
# ===========================================================================

source flow/lib/common.tcl
set corner $::env(VIEW_CORNER)
set stage  $::env(ABSTRACT_STAGE)
load_stage $stage $corner

# Once the slice has its tree, the model is written on the built tree, so
# that its clock pin carries the slice's insertion delay.
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "6_final"} {
  read_spef $block_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name hxm_slice_$corner -cell_name hxm_slice $block_dir/hxm_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $block_dir/hxm_slice.lef
}
