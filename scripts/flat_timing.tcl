# ===========================================================================
# flat_timing.tcl  Cluster timed flat through every slice netlist
# ===========================================================================

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set views     $::env(FLAT_VIEWS)
set slice_dir $::env(FLAT_SLICE)
set top_dir   $::env(FLAT_TOP)
set out_dir   $::env(FLAT_OUT)
set slices    {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set digits    1

file mkdir $out_dir
set results [open $out_dir/result.tsv w]

proc result {key value} {
  puts $::results "$key\t$value"
  flush $::results
}

set started [clock seconds]
proc stage {name} {
  set memory ?
  catch {regexp {VmRSS:\s+(\d+)} [exec cat /proc/[pid]/status] -> memory}
  puts [format "%5d s %9s kB  %s" [expr {[clock seconds] - $::started}] $memory $name]
}

proc need {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty: $file"
  }
  return $file
}

# The kit's Liberty puts timing groups on output pins, one warning per cell
suppress_msg 1212

# Tap cells have no Liberty view and no signal pin. The link makes a black
# box of each, and the unlinked count below judges them instead.
suppress_msg 198

# ---- Clock gate views ------------------------------------------------------
# In shift, test_mode holds every clock gate open. The condition on the ICG's
# falling-only GCLK arc is then true, and the timer disables the gate's
# unconditional arc because of it, so no rising edge reaches the gated flops
# and they go untimed. Each session reads a run-time copy of the sequential
# views with that one condition removed.
proc gate_view {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} {
    return $lib
  }
  file mkdir $::out_dir/liberty
  set copy $::out_dir/liberty/[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

set failed [catch {

  # ---- Inputs -------------------------------------------------------------
  source [need $::env(TECH_DIR)/kit.tcl]
  if {![info exists libs($views)]} {
    error "kit has no $views Liberty for corner $corner"
  }
  set slice_netlist [need $slice_dir/layout/final.v]
  set top_netlist   [need $top_dir/layout/final.v]
  set slice_spef    [need $slice_dir/parasitics/$corner.spef]
  set top_spef      [need $top_dir/parasitics/$corner.spef]
  set mode_sdc      [need constraints/hxm_top/$mode.sdc]
  result mode   $mode
  result corner $corner
  result views  $views

  # ---- Liberty ------------------------------------------------------------
  stage "liberty"
  # A session holds one corner, so the macros' single typical view is read
  # as it stands and no renamed copy is needed.
  foreach lib $libs($views) {
    read_liberty [gate_view [need $lib]]
  }
  foreach macro [lsort [array names macro_lib]] {
    read_liberty [need $macro_lib($macro)]
  }

  # ---- Netlists -----------------------------------------------------------
  stage "netlists"
  # No slice Liberty is read, so every u_slice instance links to the slice's
  # own netlist.
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design hxm_top

  foreach slice $slices {
    set instance [get_cells $slice]
    if {[$instance is_leaf] || [get_name [$instance cell]] ne "hxm_slice"} {
      error "$slice is not linked to the hxm_slice netlist"
    }
  }
  set copies [get_cells -quiet -hierarchical -filter "ref_name == hxm_slice"]
  if {[llength $copies] != [llength $slices]} {
    error "[llength $copies] hxm_slice instances, [llength $slices] expected"
  }

  # ---- Cells --------------------------------------------------------------
  stage "cells"
  # A cell with neither Liberty nor netlist is unlinked when any of its pins
  # is connected. Physical cells without pins (taps) are only counted.
  set unlinked  {}
  set physical  0
  set leaves    0
  foreach slice $slices {
    set inside($slice) 0
  }
  set iterator [sta::leaf_instance_iterator]
  while {[$iterator has_next]} {
    set instance [$iterator next]
    incr leaves
    if {[regexp {^(u_slice\d+)/} [get_full_name $instance] -> slice] && [info exists inside($slice)]} {
      incr inside($slice)
    }
    if {[[$instance cell] liberty_cell] ne "NULL"} {
      continue
    }
    set connected 0
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] net] ne "NULL"} {
        set connected 1
      }
    }
    $pins finish
    if {$connected} {
      lappend unlinked "[get_full_name $instance] ([get_full_name [$instance cell]])"
    } else {
      incr physical
    }
  }
  $iterator finish
  result leaf_cells     $leaves
  result physical_cells $physical
  result slice_cells    $inside(u_slice0)
  foreach slice $slices {
    if {$inside($slice) == 0 || $inside($slice) != $inside(u_slice0)} {
      error "$slice holds $inside($slice) cells, u_slice0 $inside(u_slice0)"
    }
  }
  set unlinked_count [llength $unlinked]
  result unlinked_cells $unlinked_count
  foreach name [lrange $unlinked 0 19] {
    puts "unlinked: $name"
  }

  # ---- Parasitics ---------------------------------------------------------
  stage "parasitics"
  # The reader splits names at the file's own divider, which is not always
  # the netlist's slash.
  proc read_parasitics {file args} {
    set handle [open $file]
    set divider /
    while {[gets $handle line] >= 0 && ![string match "\*NAME_MAP*" $line] && ![string match "\*D_NET*" $line]} {
      regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $handle
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
  }

  read_parasitics $top_spef
  foreach slice $slices {
    read_parasitics $slice_spef -path $slice
  }

  # ---- Constraints --------------------------------------------------------
  stage "constraints"
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # The slice's derates give the SRAM macros inside every slice the 10% of a
  # typical-only view. They go ahead of the mode SDC, whose global derates
  # leave them in place, because a derate read after the port references
  # are found would time the whole cluster a second time.
  source constraints/hxm_slice/derates.sdc

  # The top's mode SDC picks its port references from the built tree.
  set ::clock_tree_built 1
  source $mode_sdc
  set_propagated_clock [all_clocks]

  # ---- Annotation ---------------------------------------------------------
  stage "annotation"
  # A driver without loads (clock tree dummy loads, unused macro outputs and
  # inputs) has no routed net and is left out. A driver held at a constant
  # has no transition to time and is counted apart.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found \d+ } $text] != 2} {
    error "report_parasitic_annotation could not be read"
  }
  set unannotated {}
  set constant    0
  set unloaded    0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set kind [expr {$partial eq "" ? "whole" : "partial"}]
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::find_pin [string map {\\ {}} $name]]
    }
    if {$pin eq "NULL"} {
      error "annotation report names an unknown pin: $name"
    }
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
    if {$loads == 0 && $kind eq "whole"} {
      incr unloaded
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr constant
    } else {
      lappend unannotated "$name ($kind)"
    }
  }
  result unannotated_nets [llength $unannotated]
  result constant_nets    $constant
  result unloaded_drivers $unloaded
  set handle [open $out_dir/unannotated.txt w]
  foreach name $unannotated {
    puts $handle $name
  }
  close $handle
  foreach name [lrange $unannotated 0 19] {
    puts "unannotated: $name"
  }

  # ---- Clocks -------------------------------------------------------------
  stage "clocks"
  check_setup -verbose -no_clock > $out_dir/unclocked.txt
  check_setup -verbose -unconstrained_endpoints > $out_dir/unconstrained.txt
  foreach {name file} {unclocked unclocked.txt unconstrained unconstrained.txt} {
    set handle [open $out_dir/$file]
    set text [read $handle]
    close $handle
    set count($name) 0
    regexp {There (?:is|are) (\d+) } $text -> count($name)
  }
  result unclocked_registers    $count(unclocked)
  result unconstrained_endpoints $count(unconstrained)

  # ---- Slack --------------------------------------------------------------
  set report $out_dir/report.txt
  set handle [open $report w]
  puts $handle "hxm_top flat, mode $mode, corner $corner ($views Liberty), slack in ps\n"
  foreach {side check} {max setup min hold} {
    stage "$check slack"
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violations [sta::endpoint_violation_count $side]
    result ${check}_wns        [format %.${digits}f $worst]
    result ${check}_tns        [format %.${digits}f $total]
    result ${check}_violations $violations
    puts $handle [format "%-6s worst %10.${digits}f   total %12.${digits}f   violating endpoints %d" \
                    $check $worst $total $violations]
  }

  # Port references, chosen over every register of the flat netlist
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock name
    set arrival [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
    set latency unknown
    if {[dict exists $arrival $clock]} {
      set latency [format "%.${digits}f ps" [sta::time_sta_ui [lindex [dict get $arrival $clock] 1]]]
    }
    result reference_$clock "$name ($latency)"
    puts $handle "port reference of $clock at $name, $latency"
  }
  puts $handle "\nunlinked cells $unlinked_count, unannotated nets [llength $unannotated], unclocked registers $count(unclocked), unconstrained endpoints $count(unconstrained)"
  puts $handle ""
  close $handle

  foreach {side check} {max setup min hold} {
    stage "$check paths"
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap input_pin fanout} \
      -digits $digits >> $report
    report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0 -format end -digits $digits > $out_dir/${check}_violators.txt
  }
  result seconds [expr {[clock seconds] - $started}]

} message]

if {$failed} {
  puts "FLAT-ERROR $message"
  result error $message
  close $results
  exit 1
}
result complete 1
close $results
