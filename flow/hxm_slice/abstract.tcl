# ===========================================================================
# abstract.tcl  Slice LEF and slow timing model for the cluster
# ===========================================================================

source flow/lib/common.tcl
load_stage 3_place
read_constraints
estimate_parasitics -placement

write_timing_model -library_name hxm_slice_slow -cell_name hxm_slice $block_dir/hxm_slice_slow.lib
write_abstract_lef -bloat_occupied_layers $block_dir/hxm_slice.lef
