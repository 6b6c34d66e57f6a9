# ===========================================================================
# handoff_latency.tcl  Mean register clock arrival of one mode and corner
# ===========================================================================

source flow/lib/common.tcl
set_thread_count 2
set corner $::env(CORNER)
load_stage 6_final $corner
read_spef $block_dir/6_final.spef

# The mode's own file sets the clocks, case analysis and derates that the
# arrivals depend on.
set ::clock_tree_built 1
read_constraints

# ---- Arrivals -------------------------------------------------------------
# Each clock's port delays count from the register nearest its mean arrival,
# the maximum delays from its late arrival and the minimum from its early.
set handle [open $::env(REPORT) w]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set pin    [lindex [at_mean_arrival $clock] end]
  set vertex [lindex [$pin vertices] 0]
  set early  [expr {1e12 * [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]}]
  set late   [expr {1e12 * [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]}]
  set mean   [mean_clock_arrival $clock]
  puts $handle [format "%-8s %s %.1f %.1f %.1f %s" $clock $corner $early $late $mean [get_full_name $pin]]
  puts [format "clock %s %s: early %.1f, late %.1f, mean of all registers %.1f ps at %s" \
    $clock $corner $early $late $mean [get_full_name $pin]]
}
close $handle
