# ===========================================================================
# clock.tcl  Cluster clock trees and clock port buffers
# ===========================================================================

source flow/lib/common.tcl
source flow/hxm_top/setup.tcl
source flow/lib/clocks.tcl
load_stage 3_place
read_constraints

# ---- Clock ports and gates ------------------------------------------------
buffer_clock_port clk     $clock_root 80
buffer_clock_port fab_clk $clock_root 80
clone_clock_gates ICGx1_* 32
detailed_placement

# ---- Trees ----------------------------------------------------------------
# The slice clock pins are sinks of the clk tree. Their insertion delay comes
# from the slice timing model, so the slices are reached early by as much as
# their own tree takes.
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -sink_clustering_enable

# ---- Slice clock pins -----------------------------------------------------
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  }
}
delay_block_clocks $slices clk [view_insertion [lindex $::env(EXTRA_LIBS) 0]] BUFx4_ASAP7_75t_L
detailed_placement

# ---- Tree report ----------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_connect
save_stage 4_1_cts
