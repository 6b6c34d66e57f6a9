# ===========================================================================
# eco_round.tcl  A further ECO round on a routed, extracted ECO layout
# ===========================================================================

# The first round repairs on the parasitics of the filled layout, but the
# cells it adds are judged on estimated wires. On the slice of this RTL
# (slice-eco-15) its hold repair put two buffers of a core input path in the
# middle of the slice, so a BUFx2 port buffer drove 37 fF (251 ps of slew)
# and the path that repair had read at +16 ps read -26.2 ps once routed.
# A further round starts from the round before, routed and extracted, so
# every wire it judges is extracted, and its edits are few:
#   - late port registers: their clock drivers sized up; early ones behind
#     a clock buffer of their own;
#   - slew repair and setup repair on the extracted wires;
#   - hold: a delay cell in front of each endpoint pin within the hold
#     margin, placed beside the pin (at most hold_cells_per_pin), and no
#     hold repair elsewhere on the path;
#   - only the new and resized cells move; only the nets of changed cells
#     lose their wires, and the router keeps every other wire.
# The slice runs a second round (5_4_eco to 5_5_eco), the cluster one on
# request (make eco-top-round2). The slice also runs a third (5_5_eco to
# 5_6_eco), since the second round's route moved paths
# that it had not touched (slice-eco2-01: u_scoreboard.read_ptr[1] to
# u_readout.chan[7] from -1.8 to -20.2 ps).
# The router ends its session on DRT-1231 (a pin without an access point),
# on nets that the round did not touch (slice-eco-15's round stopped so at
# u_requant.partial_seg[2]/SE). drt_retry.sh then starts the round again
# from its input, and the nets of the pins listed in the output stage's
# .retry_pins file lose their wires too; the edits repeat exactly.

source flow/lib/common.tcl
source flow/$level/setup.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
# The round's input and output stages: 5_4_eco to 5_5_eco by default, and a
# third round, 5_5_eco to 5_6_eco, where the level's final stage reads it.
set input   [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_4_eco"}]
set output  [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_5_eco"}]
if {![dict exists {5_5_eco eco2 5_6_eco eco3} $output]} {
  flow_error "no cell name prefix for the ECO round $output"
}
set tag     [dict get {5_5_eco eco2 5_6_eco eco3} $output]
set corners {slow typical fast}
set started [clock seconds]
load_stage $input $corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {![file exists $block_dir/$input.spef]} {
  flow_error "missing $block_dir/$input.spef"
}
foreach corner $corners {
  read_spef -corner $corner $block_dir/$input.spef
}
set block [ord::get_db_block]

set setup_margin_ps     10
set hold_margin_ps       4
set slew_margin_pct     15
set hold_cells_per_pin   3
set delay_cell          [lindex $hold_buffers 0]

# ---- Figures --------------------------------------------------------------
proc round_slew_pins {corner} {
  set report $::block_dir/$::output.slew_$corner.rpt
  report_check_types -max_slew -violators -scenes $corner > $report
  set handle [open $report]
  set count 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line]} {
      incr count
    }
  }
  close $handle
  return $count
}
proc round_figures {} {
  set figures {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    lappend figures $corner \
      [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]] \
      [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]] \
      [round_slew_pins $corner]
  }
  return $figures
}
proc hold_pins {limit_ps} {
  set pins {}
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max [expr {$limit_ps * 1e-12}] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend pins [get_full_name [$path pin]]
    }
  }
  return [lsort -unique $pins]
}

set before_figures [round_figures]
puts "before: $before_figures"

# ---- Snapshot -------------------------------------------------------------
array set master_before {}
array set location_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set location_before([$inst getName]) [$inst getLocation]
}
remove_fillers
global_route -start_incremental

# ---- Late port registers --------------------------------------------------
# Sign-off bounds each port register's clock arrival to 45.45 ps from the
# mean of all registers at SS, each arrival midway between its early and late
# arrival. On slice-eco-15 and slice-eco2-01 the 16 head registers behind one
# clone of the core port's head gate (ICGx4, 16 flops) stood 46.9 and
# 47.3 ps after it. The driver of the clock pin of each port register more
# than port_window_ps after the mean is sized up, one step at a time, each
# step judged on a new measure, until the register is within the window or
# the driver is at the largest size; this comes before setup repair, which
# then sees the earlier capture clock. The database names registers with
# escaped brackets and the timer without, so names are compared unescaped,
# and a port register that no clock's measure reaches stops the round.
source flow/lib/ports.tcl
source /opt/signoff/sdc.tcl
source flow/lib/eco_figures.tcl
set port_window_ps 40
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
                ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set data_ports [dict get {
  hxm_slice {core_* xo_* xi_* dtk_* cfg_* slice_id err}
  hxm_top   {core* fab_cfg*}
} $level]
set port_names [lmap name [port_registers $data_ports] {string map [list \\ {}] $name}]
proc port_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    flow_error "no mean clock arrival of $clock at the slow corner"
  }
  set arrival_of {}
  dict for {pin pin_times} $pins {
    if {[dict exists $pin_times slow]} {
      dict set arrival_of [get_full_name $pin] [dict get $pin_times slow]
    }
  }
  return [list [dict get $means slow] $arrival_of]
}
set clocks [dict get {hxm_slice {clk} hxm_top {clk fab_clk}} $level]
set arrivals {}
foreach clock $clocks {
  dict set arrivals $clock [port_arrivals $clock]
}
set missing {}
foreach name $port_names {
  if {![llength [lsearch -all -inline -not [lmap clock $clocks {
         dict exists [lindex [dict get $arrivals $clock] 1] $name/CLK}] 0]]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  flow_error "[llength $missing] port registers without a clock arrival, among them [lrange $missing 0 4]"
}
set resized_drivers {}
foreach clock $clocks {
  lassign [dict get $arrivals $clock] mean arrival_of
  set late    {}
  set reached 0
  foreach name $port_names {
    if {![dict exists $arrival_of $name/CLK]} {
      continue
    }
    incr reached
    set offset_ps [expr {1e12 * ([dict get $arrival_of $name/CLK] - $mean)}]
    if {$offset_ps > $port_window_ps} {
      lappend late $name $offset_ps
    }
  }
  puts [format "%s: %d port registers reached, %d more than %d ps after the mean (%.1f ps)" \
    $clock $reached [expr {[llength $late] / 2}] $port_window_ps [expr {1e12 * $mean}]]
  foreach {name offset_ps} $late {
    set pin    [get_pins $name/CLK]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    set cell   [get_cells -of_objects $driver]
    set label  [get_full_name $cell]
    if {$label in $resized_drivers} {
      continue
    }
    lappend resized_drivers $label
    set first  [get_property $cell ref_name]
    set sizes  [expr {[string match ICG* $first] ? $gate_sizes : $leaf_sizes}]
    set step   [lsearch -exact $sizes $first]
    if {$step < 0} {
      puts [format "late port register %s +%.1f ps: driver %s %s not in the size list" $name $offset_ps $label $first]
      continue
    }
    while {$offset_ps > $port_window_ps && $step < [llength $sizes] - 1} {
      incr step
      replace_cell $cell [lindex $sizes $step]
      lassign [port_arrivals $clock] mean arrival_of
      set offset_ps [expr {1e12 * ([dict get $arrival_of $name/CLK] - $mean)}]
      puts [format "late port register %s: driver %s to %s, now +%.1f ps" $name $label [lindex $sizes $step] $offset_ps]
    }
    puts [format "late port register %s: driver %s %s to %s, +%.1f ps" $name $label $first [lindex $sizes $step] $offset_ps]
  }
}

# ---- Early port registers -------------------------------------------------
# The first round clocks the port registers that stand more than the window
# ahead of the mean through a buffer of their own, but the other sinks of
# the net it takes them from then arrive earlier: on slice-eco3-02 the
# spare gate clone u_icg_clone12 (ICGx4) kept 6 of its 16 port registers
# when the first round took 10, and they stood 49.0 ps ahead of the mean
# at sign-off. A smaller gate was not enough (ICGx2: -45.7 ps) or broke
# the clock slew limit (ICGx1: -31.9 ps at 86.7 ps of slew). So each round
# measures again, and the port registers of one clock net that stand more
# than the window ahead move behind a buffer of their own beside them (the
# first round's port_clock_buffer, BUFx2: -28.7 ps for those 6). The
# measure is repeated after each pass, since a net that loses sinks speeds
# up the rest, and a register still ahead after the last pass is listed.
set port_clock_buffer BUFx2_ASAP7_75t_L
set early_passes      3
set early_buffers     0
for {set pass 1} {$pass <= $early_passes + 1} {incr pass} {
  set early_groups {}
  set early_count  0
  foreach clock $clocks {
    lassign [port_arrivals $clock] mean arrival_of
    foreach name $port_names {
      if {![dict exists $arrival_of $name/CLK]} {
        continue
      }
      set offset_ps [expr {1e12 * ([dict get $arrival_of $name/CLK] - $mean)}]
      if {$offset_ps < -$port_window_ps} {
        set pin [get_pins $name/CLK]
        dict lappend early_groups [get_full_name [get_nets -of_objects $pin]] $pin
        incr early_count
        if {$pass > $early_passes} {
          puts [format "early port register %s left at %.1f ps" $name $offset_ps]
        }
      }
    }
  }
  puts "early port registers, pass $pass: $early_count more than $port_window_ps ps ahead of the mean"
  if {$early_count == 0 || $pass > $early_passes} {
    break
  }
  dict for {net_name pins} $early_groups {
    incr early_buffers
    set buffer_name ${tag}_port_clock$early_buffers
    insert_buffer -buffer_cell $port_clock_buffer -load_pins $pins \
      -buffer_name $buffer_name -net_name ${tag}_port_clock_net$early_buffers
    # insert_buffer appends a number to the names that it is given.
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"] 0]
    set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![string match $buffer_name* [$buffer getName]]} {
      flow_error "the early port registers of $net_name are driven by [$buffer getName], not by $buffer_name"
    }
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    puts "early port registers: [llength $pins] of $net_name behind [$buffer getName] (pass $pass)"
  }
}

# ---- Slew and setup -------------------------------------------------------
repair_design -slew_margin $slew_margin_pct
drive_slew_pins $output ${tag}_slew
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal

# ---- Hold at the endpoint -------------------------------------------------
set hold_cells 0
for {set round 1} {$round <= $hold_cells_per_pin} {incr round} {
  set pins [hold_pins $hold_margin_ps]
  if {[llength $pins] == 0} {
    break
  }
  foreach name $pins {
    incr hold_cells
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
      -buffer_name ${tag}_hold$hold_cells -net_name ${tag}_hold_net$hold_cells
    puts "delay cell ${tag}_hold$hold_cells before $name (round $round)"
  }
}
set hold_left [hold_pins 0]
puts "hold endpoints below 0 ps after the delay cells: [llength $hold_left]"

# ---- Legalisation ---------------------------------------------------------
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set added   {}
set resized {}
set moved   {}
set moved_insts {}
foreach name [array names master_before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_error "cell $name was removed"
  }
  if {$master_before($name) ne [[$inst getMaster] getName]} {
    lappend resized "$name $master_before($name) [[$inst getMaster] getName]"
  }
  if {$location_before($name) ne [$inst getLocation]} {
    lappend moved "$name $location_before($name) [$inst getLocation]"
    lappend moved_insts $inst
  }
}
foreach inst $changed {
  if {![info exists master_before([$inst getName])]} {
    lappend added "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}

# ---- Reroute of the changed nets only -------------------------------------
set nets {}
foreach inst [lsort -unique [concat $changed $moved_insts]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
}
set retry_file $block_dir/$output.retry_pins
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
    lappend nets [$iterm getNet]
    puts "retry: the wires of [[$iterm getNet] getName] are destroyed (pin $pin)"
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "cells added [llength $added], resized [llength $resized], moved [llength $moved], nets to reroute [llength $nets]"
if {![info exists global_route_args]} {
  set global_route_args {}
}
global_route -end_incremental -verbose {*}$global_route_args

proc touches {a b} {
  expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}
proc uncovered_nets {nets} {
  set uncovered {}
  foreach net $nets {
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    set pins  [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend pins [$bpin getBBox]
      }
    }
    foreach pin $pins {
      if {![llength [lsearch -all -inline -not [lmap box $boxes {touches $box $pin}] 0]]} {
        lappend uncovered $net
        break
      }
    }
  }
  return $uncovered
}
set tech [ord::get_db_tech]
foreach net [uncovered_nets $nets] {
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  foreach name {M1 M2 M3} {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  puts "guides over the pins of [$net getName]"
}
set uncovered [uncovered_nets $nets]
if {[llength $uncovered] > 0} {
  flow_error "[llength $uncovered] rerouted nets have a pin outside their guides: [lmap net $uncovered {$net getName}]"
}
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr kept
  }
}
puts "wires kept: $kept"

detailed_route -output_drc $block_dir/$output.drc.rpt -droute_end_iter 20 -verbose 1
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
save_stage $output

# ---- Routed timing and record ---------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $block_dir/$output.spef
foreach corner $corners {
  read_spef -corner $corner $block_dir/$output.spef
}
set after_figures [round_figures]
report_stage $output

set handle [open $block_dir/$output.changes w]
puts $handle [format "%-10s %10s %10s %10s %10s %10s %10s" corner setup_ps setup_ps hold_ps hold_ps slew slew]
puts $handle [format "%-10s %10s %10s %10s %10s %10s %10s" "" before after before after before after]
foreach {corner setup hold slew} $before_figures {corner_after setup_after hold_after slew_after} $after_figures {
  puts $handle [format "%-10s %10s %10s %10s %10s %10s %10s" $corner $setup $setup_after $hold $hold_after $slew $slew_after]
}
puts $handle ""
puts $handle "router violations [format %d $violations], run [expr {[clock seconds] - $started}] s, wires kept $kept"
foreach {title items} [list "cells added" $added "cells resized" $resized "cells moved" $moved] {
  puts $handle "\n$title [llength $items]"
  foreach item [lsort $items] {
    puts $handle "  $item"
  }
}
puts $handle "\nsignal nets rerouted [llength $nets]"
foreach name [lsort [lmap net $nets {$net getName}]] {
  puts $handle "  $name"
}
close $handle
puts "changes written to $block_dir/$output.changes"
