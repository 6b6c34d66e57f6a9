# ===========================================================================
# eco_figures.tcl  Slack and slew figures of the ECO stage, at each corner
# ===========================================================================

# Read by route_eco.tcl (figures before the edits) and eco_droute.tcl
# (figures after the route), which both set ::corners.
proc slew_violators {corner} {
  set report $::block_dir/5_4_eco.slew_$corner.rpt
  report_check_types -max_slew -violators -scenes $corner > $report
  set handle [open $report]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      lappend pins [list $pin $slew]
    }
  }
  close $handle
  return $pins
}

proc corner_figures {} {
  set figures {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    lappend figures $corner \
      [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]] \
      [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]] \
      [llength [slew_violators $corner]]
  }
  return $figures
}
