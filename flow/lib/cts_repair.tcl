# ===========================================================================
# cts_repair.tcl  Setup and hold repair on the built clock tree
# ===========================================================================

# The tree is built in a session with the slow corner only, since the tree
# builder stops on two corners (CTS-0118). Repair here sees both.
source flow/lib/common.tcl
source flow/$level/setup.tcl
load_stage 4_1_cts {slow fast}

# The SDC is read with the tree built, so that the port budgets count from
# the mean arrival of the tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---- Repair ---------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin_cts_ps
set ::stage_margin_ps $setup_margin_cts_ps
repair_timing -hold -max_buffer_percent $hold_buffer_pct
detailed_placement
global_connect
check_placement
estimate_parasitics -placement

# ---- Checks ---------------------------------------------------------------
check_constrained
check_macros $macro_rules
check_supplies

report_stage 4_cts
save_stage 4_cts
