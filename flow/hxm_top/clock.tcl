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

# The spine's roots sit at the taps (taps) or at the trunk's first split
# behind a copy of the slices' branch (split, a trial: Specification,
# section 4.3).
set with_roots [expr {$spine_roots eq "taps"}]
set tap_roots {}
set index 0
foreach tap $taps tap_net $tap_nets {
  lappend tap_roots [hang_tap_loads clk $index $tap $tap_net $trunk_y_um $clock_root $with_roots]
  incr index
}
if {$with_roots} {
  set tree_nets [split_spine_sinks clk $taps $tap_roots]
} else {
  set tree_nets [move_spine_sinks clk [hang_spine_roots clk $clock_root $trunk_cell]]
}
detailed_placement

# The kit's width tables on M2 to M7 allow only the minimum width and five
# times it, so a double-width trunk rule left 36 "Rect Only" markers on M5.
# The rule keeps double spacing, which holds the coupling of the estimate.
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
# balanced to each slice pin plus the slice's mean. The spine is set 10 ps
# later for the hold of the core inputs, taken from the 60 ps that the
# cluster's core budgets leave for the wire to the slice pins.
set spine_offset_ps 10
attach_far_sinks 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slice_arrival [view_arrival [lindex $::env(EXTRA_LIBS) 0]]
if {$with_roots} {
  balance_tap_roots clk $taps $slice_arrival $spine_offset_ps $clock_root
} else {
  set spine_target [slice_target $taps $slice_arrival $spine_offset_ps]
  balance_spine_roots clk $spine_target $clock_root
  pad_early_gates clk $spine_target 15 BUFx4_ASAP7_75t_L
}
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
