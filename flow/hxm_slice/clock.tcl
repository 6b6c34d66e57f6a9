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
# The core port's gates take their enables from the input ports, inside the
# port budget, so their clones are kept small enough to go without a tree.
clone_clock_gates ICGx1_* 16 30.0 {0 x2 4 x3 8 x4 16 x5} u_core_port.*
clone_clock_gates ICGx1_* 32 30.0 {0 x2 4 x3 8 x4 16 x5}
skip_small_gated_nets 16

# The clones share their gate's enable and test nets, whose fanout grows
# with them (the test enable reached 189 pins and 1.4 ns of slew).
estimate_parasitics -placement
repair_design
detailed_placement

# ---- Tree -----------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -sink_clustering_enable \
  -balance_levels

# ---- Macro clock pins onto the tree ---------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement
hang_macro_clocks $macros clk BUFx4_ASAP7_75t_L 20 $macro_clock_advance_ps

# ---- Scan chains by leaf --------------------------------------------------
restitch_chains $scan_chain_ports [scan_flops $scan_exclude] $scan_band_um
estimate_parasitics -placement
repair_design
detailed_placement

# ---- Tree report ----------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---- Macro clock report ---------------------------------------------------
set macro_cells [get_cells -hierarchical -filter "ref_name == $bank_master"]
report_checks -path_delay max -to [get_pins -of_objects $macro_cells -filter "direction == input"] \
  -format end -group_path_count 3
report_checks -path_delay min -from [get_pins -of_objects $macro_cells -filter "direction == output"] \
  -format end -group_path_count 3

global_connect
save_stage 4_1_cts
