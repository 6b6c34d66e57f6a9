# ===========================================================================
# report.tcl  Stage reports and figures
# ===========================================================================

proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Standard cell area without taps and fill, macros apart, as the utilization
# of the floorplan counts them.
proc area_figures {} {
  set block  [ord::get_db_block]
  set dbu2   [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells  0.0
  set macros 0.0
  set count  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
      continue
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
  return [list $count $cells $macros $core_area]
}

proc report_stage {name} {
  set prefix $::block_dir/$name
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 1 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt

  set wns  [expr {1e12 * [sta::worst_slack_cmd max]}]
  set tns  [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  lassign [area_figures] count cells macros core_area
  set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
  set flops [count_cells SDFH*]
  set slvt  [count_cells *_ASAP7_75t_SL]

  set handle [open $prefix.figures w]
  puts $handle [format "stage          %s"      $name]
  puts $handle [format "wns_ps         %.1f"    $wns]
  puts $handle [format "tns_ps         %.1f"    $tns]
  puts $handle [format "hold_ps        %.1f"    $hold]
  puts $handle [format "cells          %d"      $count]
  puts $handle [format "scan_flops     %d"      $flops]
  puts $handle [format "slvt_pct       %.1f"    [expr {100.0 * $slvt / $count}]]
  puts $handle [format "cell_area_um2  %.1f"    $cells]
  puts $handle [format "macro_area_um2 %.1f"    $macros]
  puts $handle [format "core_area_um2  %.1f"    $core_area]
  puts $handle [format "utilization    %.1f"    $utilization]
  if {[info exists ::stage_margin_ps]} {
    puts $handle [format "margin_ps      %.1f"    $::stage_margin_ps]
    puts $handle [format "wns_less_margin_ps %.1f" [expr {$wns - $::stage_margin_ps}]]
  }
  close $handle

  set handle [open $prefix.figures]
  puts [read $handle]
  close $handle
}
