# ===========================================================================
# abstract.tcl  Slice LEF and slow timing model for the cluster
# ===========================================================================

source flow/lib/common.tcl
load_stage $::env(ABSTRACT_STAGE)

# Once the slice has its tree, the model is written on the built tree, so
# that its clock pin carries the slice's insertion delay.
set ::clock_tree_built [expr {$::env(ABSTRACT_STAGE) ne "3_place"}]
read_constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

write_timing_model -library_name hxm_slice_slow -cell_name hxm_slice $block_dir/hxm_slice_slow.lib
write_abstract_lef -bloat_occupied_layers $block_dir/hxm_slice.lef
