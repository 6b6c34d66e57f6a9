# ===========================================================================
# abstract.tcl  Cluster LEF and one corner's timing model
# ===========================================================================

source flow/lib/common.tcl
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
load_stage 6_final $corner
file mkdir $view_dir

# ---- Clocks ---------------------------------------------------------------
# Only the clocks are read, with no driving cell and no derates, since the
# model would carry the driver into every arc and the chip applies its own
# derates. The slices are timed through their own views of this corner.
set clk_period 909
set fab_period 1250
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ---- Parasitics -----------------------------------------------------------
read_spef $block_dir/6_final.spef

# ---- Views ----------------------------------------------------------------
write_timing_model -library_name hxm_top_$corner -cell_name hxm_top $view_dir/hxm_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/hxm_top.lef
}
