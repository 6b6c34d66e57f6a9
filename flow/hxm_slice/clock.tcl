# ===========================================================================
# clock.tcl  Slice clock tree and repair on the built tree
# ===========================================================================

source flow/lib/common.tcl
source flow/hxm_slice/setup.tcl
source flow/lib/clocks.tcl
load_stage 3_place
read_constraints

# ---- Macro clock pins -----------------------------------------------------
# The SRAM clock pins are taken off the net before the tree is built and hung
# on a register leaf afterwards. Left on, the builder gives them a tree of
# their own that clocks them well ahead of the flops around them.
set block  [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macros [list $inst [$iterm getNet]]
    $iterm disconnect
  }
}

# ---- Clock gates ----------------------------------------------------------
clone_clock_gates ICGx1_* 32
detailed_placement

# ---- Tree -----------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -sink_clustering_enable

# ---- Macro clock pins onto leaves -----------------------------------------
foreach item $macros {
  lassign $item inst root
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  [$inst findITerm clk] connect [[$best findITerm CLK] getNet]
  puts [format "%s clock from the leaf of %s, %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ---- Timing on the built tree ---------------------------------------------
# The SDC is read again so that the port budgets count from the mean arrival
# of the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin $setup_margin_cts_ps
set ::stage_margin_ps $setup_margin_cts_ps
repair_timing -hold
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
