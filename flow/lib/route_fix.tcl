# ===========================================================================
# route_fix.tcl  Reroute at the last markers, then filler cells
# ===========================================================================

# The router can end with a few markers that its own iterations no longer
# move. The nets of markers between two nets lose their wires and are routed
# again from the global routes, in one round. A marker against a cell or
# macro obstruction is left to the report, since the router has already
# tried every access it has to that pin.
source flow/lib/common.tcl
source flow/$level/setup.tcl
load_stage 5_2_route {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_guides $block_dir/5_1_grt.guide

proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    set sources [split [string trim $sources] " "]
    if {[lsearch -glob $sources inst:*] >= 0 || [lsearch -glob $sources obs:*] >= 0} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        lappend nets $name
      }
    }
  }
  close $handle
  return [lsort -unique $nets]
}

set block  [ord::get_db_block]
set report $block_dir/5_2_route.drc.rpt
for {set round 1} {$round <= 1} {incr round} {
  set nets [marker_nets $report]
  puts "round $round: [llength $nets] nets at markers: $nets"
  if {[llength $nets] == 0} {
    break
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      flow_error "marker names $name, which is no routable net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set report $block_dir/5_3_fix.drc$round.rpt
  detailed_route -output_drc $report -droute_end_iter 8 -verbose 1
  puts "router violations: [detailed_route_num_drvs]"
}

if {![design_is_routed]} {
  flow_error "nets left unrouted"
}

# ---- Fill -----------------------------------------------------------------
# Plain fillers of every threshold, since rows take the implant of their
# neighbours; decap cells placed after routing can break spacing to wires.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
global_connect
check_placement
check_supplies

# The routed figures come from extraction in the final stage, so this stage
# reports on placement estimates only.
estimate_parasitics -placement
report_stage 5_3_fix
save_stage 5_3_fix
