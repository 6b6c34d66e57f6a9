# ===========================================================================
# eco_droute.tcl  Detailed route, fill and record of the ECO stage
# ===========================================================================

# Reads the database that route_eco.tcl left (5_4_eco_edit.odb), with the
# changed nets' wires destroyed and the guides of the incremental global
# route. The level's reroute mode (below) chooses what the router routes:
#   all   every signal wire is destroyed, and the whole block is routed again
#         from the guides;
#   keep  only the changed nets lose their wires; every other wire stays as
#         the routed layout had it.
# The router ends its session on DRT-1231 (a pin without an access point),
# on nets that the ECO did not touch, instead of returning the error. The
# session is then started again by eco_droute.sh, and the nets of the pins
# listed in 5_4_eco.retry_pins lose their wires too.

source flow/lib/common.tcl
source flow/$level/setup.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
# Both levels route the whole block again in the first round. The slice:
# that is how every signed-off slice ECO was routed, and a trial that kept
# the unchanged wires stopped on DRT-1231 an hour in (tenth-pass run record,
# section 5). The cluster kept its unchanged wires in one run (top-eco-06,
# sixteenth-pass run record, section 5), against its whole reroute's move of
# an untouched switch path from -9.8 to -84.7 ps (Design Review, R35); with
# its 4,630 changed nets that route left more violations after its first
# iteration than a whole route does, and stopped on DRT-1231 in the third
# iteration in each of three sessions of about 90 minutes. A second round,
# which keeps the unchanged wires, is to repair what the whole reroute
# moves.
set reroute_modes {hxm_slice all hxm_top all}
if {![dict exists $reroute_modes $level]} {
  flow_error "no reroute mode for the level $level"
}
set eco_reroute [dict get $reroute_modes $level]
set corners {slow typical fast}
set started [clock seconds]
load_stage 5_4_eco_edit $corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/lib/eco_figures.tcl

set edits $block_dir/5_4_eco.edits
if {![file exists $edits]} {
  flow_error "missing $edits"
}
source $edits
foreach name {eco_before_figures eco_added eco_resized eco_moved eco_changed_nets eco_edit_seconds} {
  if {![info exists $name]} {
    flow_error "$edits does not set $name"
  }
}
set block [ord::get_db_block]

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# ---- Nets of the pins on which an earlier session stopped -----------------
set retry_nets {}
set retry_file $block_dir/5_4_eco.retry_pins
if {[file exists $retry_file]} {
  set handle [open $retry_file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  foreach pin $lines {
    if {$pin eq ""} {
      continue
    }
    set slash [string last / $pin]
    if {$slash < 0} {
      flow_error "unparsed pin in $retry_file: $pin"
    }
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      flow_error "no cell for the pin $pin in $retry_file"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      flow_error "no net on the pin $pin in $retry_file"
    }
    lappend retry_nets [$iterm getNet]
    puts "retry: the wires of [[$iterm getNet] getName] are destroyed (pin $pin)"
  }
}
set retry_nets [lsort -unique $retry_nets]

# ---- Wires to route --------------------------------------------------------
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend signal_nets $net
  }
}
set changed {}
foreach name $eco_changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    flow_error "no net $name of 5_4_eco.edits"
  }
  if {[$net getWire] ne "NULL"} {
    flow_error "changed net $name still has its wire"
  }
  lappend changed $net
}
if {$eco_reroute eq "all"} {
  set rerouted {}
  foreach net $signal_nets {
    if {[$net getWire] ne "NULL"} {
      lappend rerouted $net
    }
  }
  destroy_wires $rerouted
  set rerouted [lsort -unique [concat $rerouted $changed]]
} else {
  destroy_wires $retry_nets
  set rerouted [lsort -unique [concat $changed $retry_nets]]
}

# Every net the router is to route needs guides, which the saved database
# carries from the incremental global route.
set unguided {}
foreach net $rerouted {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  flow_error "[llength $unguided] nets to route have no guides: [lrange $unguided 0 9]"
}
set kept 0
foreach net $signal_nets {
  if {[$net getWire] ne "NULL"} {
    incr kept
  }
}
puts [format "reroute %s: %d nets to route (%d changed, %d retried), %d wires kept" \
  $eco_reroute [llength $rerouted] [llength $changed] [llength $retry_nets] $kept]

detailed_route -output_drc $block_dir/5_4_eco.drc.rpt -droute_end_iter 20 -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"
if {![design_is_routed]} {
  flow_error "nets left unrouted"
}

# ---- Fill -----------------------------------------------------------------
filler_placement [concat {*}[lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
global_connect
check_placement
check_supplies
save_stage 5_4_eco

# ---- Routed timing --------------------------------------------------------
# Extraction comes after the database is written, because it drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $block_dir/5_4_eco.spef
foreach corner $corners {
  read_spef -corner $corner $block_dir/5_4_eco.spef
}
set after_figures [corner_figures]
report_stage 5_4_eco

# ---- Record ---------------------------------------------------------------
set handle [open $block_dir/5_4_eco.changes w]
puts $handle [format "%-10s %10s %10s %10s %10s %10s %10s" corner setup_ps setup_ps hold_ps hold_ps slew slew]
puts $handle [format "%-10s %10s %10s %10s %10s %10s %10s" "" before after before after before after]
foreach {corner setup hold slew} $eco_before_figures {corner_after setup_after hold_after slew_after} $after_figures {
  puts $handle [format "%-10s %10s %10s %10s %10s %10s %10s" $corner $setup $setup_after $hold $hold_after $slew $slew_after]
}
puts $handle ""
puts $handle "router violations [format %d $violations], edits [format %d $eco_edit_seconds] s, route [expr {[clock seconds] - $started}] s"
puts $handle "reroute $eco_reroute: [llength $rerouted] nets routed, [llength $retry_nets] of them after DRT-1231, $kept wires kept"
foreach {title items} [list "cells added" $eco_added "cells resized" $eco_resized "cells moved" $eco_moved] {
  puts $handle "\n$title [llength $items]"
  foreach item [lsort $items] {
    puts $handle "  $item"
  }
}
puts $handle "\nsignal nets changed by the ECO [llength $changed]"
foreach name [lsort $eco_changed_nets] {
  puts $handle "  $name"
}
if {[llength $retry_nets] > 0} {
  puts $handle "\nnets rerouted after DRT-1231 [llength $retry_nets]"
  foreach net $retry_nets {
    puts $handle "  [$net getName]"
  }
}
close $handle
puts "changes written to $block_dir/5_4_eco.changes"
