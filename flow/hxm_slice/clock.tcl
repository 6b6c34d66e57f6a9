# ===========================================================================
# clock.tcl  Slice clock tree and SRAM clock pins
# ===========================================================================

source flow/lib/common.tcl
source flow/hxm_slice/setup.tcl
source flow/lib/clocks.tcl
load_stage 3_place
read_constraints

# ---- Macro clock pins -----------------------------------------------------
# The SRAM clock pins are taken off the net before the tree is built. Left
# on, the builder gives them a tree of their own that clocks them well ahead
# of the flops around them.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend macros $inst
  }
}

# ---- Clock gates ----------------------------------------------------------
clone_clock_gates ICGx1_* 32
detailed_placement

# ---- Tree -----------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -sink_clustering_enable

# ---- Macro clock pins onto the tree ---------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement
hang_macro_clocks $macros clk BUFx4_ASAP7_75t_L 40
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
