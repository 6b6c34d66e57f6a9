# ===========================================================================
# clock.tcl  Cluster clock trunk, spine trees and clock port buffers
# ===========================================================================

source flow/lib/common.tcl
source flow/hxm_top/setup.tcl
source flow/lib/clocks.tcl
source flow/lib/trunk.tcl
load_stage 3_place
read_constraints

# ---- Fabric clock port and gates ------------------------------------------
set fab_root [buffer_clock_port fab_clk $clock_root 80]
clone_clock_gates ICGx1_* 32

# ---- Core clock trunk -----------------------------------------------------
set trunk_cell       INVx13_ASAP7_75t_L
set trunk_spacing_um 80
set trunk_y_um       [expr {($spine_y0_um + $spine_y1_um) / 2}]

set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  }
}
set taps      [slice_taps $slices clk]
set tap_nets  [build_trunk clk $taps $trunk_y_um $trunk_cell $trunk_spacing_um]

set index 0
foreach tap $taps tap_net $tap_nets {
  hang_tap_loads clk $index $tap $tap_net $trunk_y_um $clock_root
  incr index
}
set spine_roots [hang_spine_roots clk $clock_root $trunk_cell]
set tree_nets   [move_spine_sinks clk $spine_roots]
detailed_placement

# The kit's width tables allow only the minimum width or five times it on
# M2 to M7, so the trunk rule of the third pass (double width) left 36 "Rect
# Only" markers on M5. The rule keeps double spacing alone, which holds the
# coupling of the estimate.
create_ndr -name clock_trunk -spacing {M2:M7 *2}
foreach net [[ord::get_db_block] getNets] {
  if {[string match clk_trunk* [$net getName]] || [string match clk_tap*_loads [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# ---- Spine trees ----------------------------------------------------------
# Only the listed nets get a tree, so the trunk keeps its own buffers. Every
# gated net must be listed too, or its flops hang on the gate unbuffered.
lappend tree_nets [$fab_root getName] {*}[gated_clock_nets]
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -sink_clustering_enable \
  -clk_nets [join $tree_nets " "]

# ---- Far sinks and tree balance -------------------------------------------
# The core ports' budgets count from the spine's mean arrival at the cluster
# and from the slice's mean register arrival inside it, so the spine is
# balanced to the slice pins' mean plus the slice's mean. The spine is set
# 10 ps later for the hold of the core inputs, taken from the 60 ps that the
# cluster's core budgets leave for the wire to the slice pins.
set spine_offset_ps   10
set gate_window_ps    15
attach_far_sinks 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set spine_target [slice_target $taps [view_arrival [lindex $::env(EXTRA_LIBS) 0]] $spine_offset_ps]
balance_spine_roots clk $spine_target $clock_root
pad_early_gates clk $spine_target $gate_window_ps BUFx4_ASAP7_75t_L
detailed_placement

# ---- Scan chains by leaf --------------------------------------------------
# Each chain holds the flops of one clock, told here by the timer because
# the trunk is deeper than the netlist walk of the placement stage.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set flops [scan_flops $scan_exclude]
foreach chain $scan_chain_ports {
  lassign $chain in_port out_port clock
  set domain {}
  foreach inst $flops {
    if {[get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]] eq $clock} {
      lappend domain $inst
    }
  }
  restitch_chains [list [list $in_port $out_port]] $domain $scan_band_um
}
estimate_parasitics -placement
repair_design
detailed_placement

# ---- Tree report ----------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_connect
save_stage 4_1_cts
