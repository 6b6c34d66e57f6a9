# ===========================================================================
# handoff_check.tcl  Times a level from its hand-off files alone
# ===========================================================================

set level  $::env(LEVEL)
set corner $::env(CORNER)
set mode   $::env(MODE)
set folder $::env(HANDOFF_DIR)
source $::env(TECH_DIR)/kit.tcl

# The kit's Liberty puts timing groups on output pins, one warning per cell
suppress_msg 1212

# ---- Views ----------------------------------------------------------------
# The SRAMs have one typical view, which serves every corner.
foreach lib $libs($corner) {
  read_liberty $lib
}
foreach macro [lsort [array names macro_lib]] {
  read_liberty $macro_lib($macro)
}
if {$level eq "hxm_top"} {
  read_liberty $folder/hxm_slice/hxm_slice_$corner.lib
}

# ---- Design ---------------------------------------------------------------
read_verilog $folder/$level/$level.v
link_design $level
read_spef $folder/$level/$level.spef
read_sdc $folder/$level/${level}_${mode}_${corner}.sdc

# ---- Timing ---------------------------------------------------------------
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold  [expr {1e12 * [sta::worst_slack_cmd min]}]
set handle [open $::env(REPORT) w]
puts $handle [format "%-10s %-6s %-8s setup %8.1f ps  hold %8.1f ps" $level $mode $corner $setup $hold]
close $handle
puts [format "%s %s %s: setup %.1f ps, hold %.1f ps" $level $mode $corner $setup $hold]
