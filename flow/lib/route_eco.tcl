# ===========================================================================
# route_eco.tcl  Timing, slew and scan repair on the filled layout
# ===========================================================================

source flow/lib/common.tcl
source flow/$level/setup.tcl
source flow/lib/clocks.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set corners {slow typical fast}
load_stage 5_3_fix $corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Extracted in a session of their own by eco_extract.tcl, since extraction
# rewrites the routed wires of the database that it runs on.
foreach corner $corners {
  read_spef -corner $corner $block_dir/5_4_eco.input.spef
}
set block   [ord::get_db_block]
set started [clock seconds]

# ---- Settings -------------------------------------------------------------
# The whole reroute moves paths that the stage did not touch by about 10 ps
# (slice-eco-06: the core port's gate enables from +0.4 to -11.1 ps, the
# link's skid registers from +2 to -1.8 ps of hold, two scan enable nets
# from inside the 10% slew margin to 2.4 ps over), so every repair keeps
# that much.
set setup_margin_ps     15
set hold_margin_ps       6
set slew_margin_pct     20
set clock_slew_limit_ps 55
set port_clock_buffer   BUFx2_ASAP7_75t_L
set delay_cell          [lindex $hold_buffers 0]

# ---- Figures --------------------------------------------------------------
source flow/lib/eco_figures.tcl

# The block names a net by its escaped name (u_xbar.gen_dest\[0\].beat_q\[16\]),
# so a lookup by the timer's plain name found no net whose name holds
# brackets, and top-eco-03 never split or buffered one (the switch's beat
# nets, the token segments). The timer's net is mapped to the block's net
# instead, and a net that does not map stops the stage.
proc block_net {sta_net} {
  if {[llength $sta_net] != 1} {
    flow_error "expected one timer net, got [llength $sta_net]"
  }
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL" || $net eq ""} {
    flow_error "no block net for [get_full_name $sta_net]"
  }
  return $net
}

proc hold_endpoints {limit_ps} {
  set pins {}
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max [expr {$limit_ps * 1e-12}] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend pins [$path pin]
    }
  }
  return [lsort -unique $pins]
}

# Sign-off limits clock slew at the typical corner.
proc clock_sinks_over {limit_ps} {
  array set keys {-scenes typical}
  set scenes [sta::parse_scenes_or_all keys]
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach rise_fall {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $rise_fall $scenes max 0 1])}]
      }
    }
    if {$slew > $limit_ps} {
      lappend pins [list $pin $slew]
    }
  }
  return $pins
}

set before_figures [corner_figures]
puts "before: $before_figures"
puts "clock pins over $clock_slew_limit_ps ps at the typical corner: [llength [clock_sinks_over $clock_slew_limit_ps]]"
puts "hold endpoints below $hold_margin_ps ps: [llength [hold_endpoints $hold_margin_ps]]"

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

# ---- Clock leaves ---------------------------------------------------------
# A leaf buffer whose sinks are over the clock slew limit at the typical
# corner is sized up one step, before hold repair sees the new arrivals.
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set resized_clock {}
foreach item [clock_sinks_over $clock_slew_limit_ps] {
  lassign $item pin slew
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  set cell   [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set step   [lsearch -exact $leaf_sizes $master]
  puts [format "clock pin %s %.1f ps, driver %s %s" [get_full_name $pin] $slew [get_full_name $cell] $master]
  if {$step < 0 || $step == [llength $leaf_sizes] - 1 || [get_full_name $cell] in $resized_clock} {
    continue
  }
  replace_cell $cell [lindex $leaf_sizes [expr {$step + 1}]]
  lappend resized_clock [get_full_name $cell]
}

# ---- Early port registers -------------------------------------------------
# The port registers that the extraction session found too far ahead of the
# mean move, for each clock net, behind a buffer of their own beside them.
set handle [open $block_dir/5_4_eco.early_clocks]
set lines  [split [string trim [read $handle]] \n]
close $handle
set port_means {}
set early_groups {}
foreach line $lines {
  if {[regexp {^mean (\S+) ([-0-9.]+)$} $line -> clock mean]} {
    lappend port_means "$clock $mean"
    continue
  }
  if {![regexp {^(\S+) ([-0-9.]+)$} $line -> name arrival]} {
    flow_error "unparsed line in 5_4_eco.early_clocks: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_error "no register $name"
  }
  dict lappend early_groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set clock_master [[ord::get_db] findMaster $port_clock_buffer]
set index 0
dict for {net_name insts} $early_groups {
  set buffer [odb::dbInst_create $block $clock_master "port_clock_delay$index"]
  set output [odb::dbNet_create $block "port_clock_delay${index}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $output
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $output
  }
  $buffer setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
  $buffer setPlacementStatus PLACED
  incr index
}
if {[llength $port_means] == 0} {
  flow_error "no mean in 5_4_eco.early_clocks"
}
puts [format "early port registers: %d behind %d clock buffers (means %s ps)" \
  [llength [concat {*}[dict values $early_groups]]] $index [join $port_means ", "]]

# ---- Tie nets --------------------------------------------------------------
# Synthesis leaves one tie cell for all the loads of its value, and in the
# cluster one TIEHI drove the slices' slice_id bits and the reset
# synchronizers' set pins over 470 um (0.76 ns of slew at SS), which repair
# does not touch. Every further load of a tie net gets a tie cell of its own
# beside its pin.
set tie_index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach load [lrange $loads 1 end] {
    set tie [odb::dbInst_create $block $master "tie_split$tie_index"]
    set net [odb::dbNet_create $block "tie_split${tie_index}_net"]
    $load disconnect
    [$tie findITerm [[$output getMTerm] getName]] connect $net
    $load connect $net
    set box [$load getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - [$master getHeight]))}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr tie_index
  }
}
puts "tie cells added: $tie_index"

# ---- Long fanout nets -----------------------------------------------------
# Placement left buffer nets of 49 to 112 loads over up to 40 um, whose
# extracted wire reached 0.37 ns of slew and made a 177 ps stage on the
# worst setup path, while global route had estimated them well inside the
# limits. Buffers that repair inserts on such a net have no extracted wire,
# so repair judged them on estimates and the rerouted result missed again.
# Every net with more than split_loads loads that is over the slew limit at
# any corner, or that drives a setup path within the setup margin, is therefore
# split by location into groups of at most split_loads within
# split_span_um, each behind a buffer at its centre. In slice-eco-06 the
# slew alone took four nets and left another scale bit's tree at -13.3 ps.
set split_loads   24
set split_span_um 20
set split_master  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set split_nets {}
foreach corner $corners {
  foreach item [slew_violators $corner] {
    set net [block_net [get_nets -of_objects [get_pins [lindex $item 0]]]]
    if {[$net getSigType] eq "SIGNAL"} {
      lappend split_nets $net
    }
  }
}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max [expr {$setup_margin_ps * 1e-12}] \
                -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [[$path path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [block_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > $split_loads + 1} {
      lappend split_nets $net
    }
  }
}
proc split_net {net index} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm [[$iterm getInst] getLocation]]
    }
  }
  if {[llength $sinks] <= $::split_loads} {
    return $index
  }
  set groups [split_sinks $sinks $::split_loads [expr {round($::split_span_um * [$block getDbUnitsPerMicron])}]]
  foreach group $groups {
    set buffer [odb::dbInst_create $block $::split_master "split_load$index"]
    set output [odb::dbNet_create $block "split_load${index}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm location
      set sum_x [expr {$sum_x + [lindex $location 0]}]
      set sum_y [expr {$sum_y + [lindex $location 1]}]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "net [$net getName]: [llength $sinks] loads split into [llength $groups] groups"
  return $index
}

set split_index 0
foreach net [lsort -unique $split_nets] {
  set split_index [split_net $net $split_index]
}

# ---- Slew and setup -------------------------------------------------------
# Buffers are never removed here, so that every net whose pins change is
# tied to a new or resized cell.
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_design -slew_margin $slew_margin_pct

# A buffer that repair puts on a long net within the slew margin can drive
# the whole net from one end (slice-eco-08: a BUFx24 on 55 loads whose far
# load took 160 ps once routed), so its net is split too.
set resplit 0
foreach inst [$block getInsts] {
  if {[dict exists $before_repair [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set next [split_net [$output getNet] $split_index]
  if {$next > $split_index} {
    incr resplit
  }
  set split_index $next
}
puts "repair buffers split: $resplit"
if {$resplit > 0} {
  repair_design -slew_margin $slew_margin_pct
}

# ---- Long wires -----------------------------------------------------------
# repair_design reads a net's extracted wire but buffers it on estimates, so
# a long net that it cannot see as too slow keeps its wire. The cluster's
# ECO (top-eco-02) left 29 pins over the slew limit at SS, most of them at
# the two loads of a BUFx6f placement buffer's long net (0.30 ns before the
# ECO, 0.36 ns once rerouted), though repair_design had counted 199 nets
# over the margin and buffered one. One buffer halfway to the centre of the
# loads (top-eco-03) then left 196 slice input pins over the limit at SS,
# worst 0.59 ns: the token nets reach four or five slices, so the loads
# behind that buffer lay up to 209 um away, and the switch's beat nets, an
# INVx2 on 150 um of M2 (4.8 kOhm) to one slice pin, were never selected,
# since their names hold brackets (see block_net). Their coupling grew from
# 18 to 30 fF when the ECO rerouted their neighbours.
#
# So each net still over the margin, whose farthest load lies more than
# long_wire_um from its driver, has its loads grouped by location (at most
# split_loads within long_group_um). A group within long_near_um of the
# driver stays on the net; every other group is led to by a chain of
# ceil(d / long_segment_um) buffers, evenly spaced along the Manhattan path
# of length d from the driver to the group's centre, so no wire of the chain
# is longer than long_segment_um. At 80 um of M2, the worst case (31 Ohm/um,
# about 0.23 fF/um with coupling), a wire has 2.5 kOhm and 18 fF, whose own
# delay (about 23 ps) a BUFx12f drives well inside the slew limit. The path
# runs x first or y first, whichever puts fewer buffers inside a macro or
# slice; a buffer that would still fall inside one moves beyond its edge
# (outside_point).
set slew_limit_ps     320
set long_wire_um       40
set long_near_um       20
set long_group_um      40
set long_segment_um    80
set long_wire_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
proc margin_slew_nets {} {
  set_max_transition [expr {(100 - $::slew_margin_pct) * $::slew_limit_ps / 100.0}] [current_design]
  set nets {}
  foreach corner $::corners {
    foreach item [slew_violators $corner] {
      set net [block_net [get_nets -of_objects [get_pins [lindex $item 0]]]]
      if {[$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
  }
  set_max_transition $::slew_limit_ps [current_design]
  return [lsort -unique $nets]
}
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# A chain point inside a macro or slice moves to the nearest point beyond
# that block's edge, macro_gap_um out, within the core; it is left out only
# where that point lies in a block too. On top-eco-07 the stage's count
# showed 7 pins over the slew limit at SS on long nets beside the slices.
set macro_gap_um 2.0
proc outside_point {point} {
  lassign $point x y
  set name [inside_macro $point]
  if {$name eq ""} {
    return $point
  }
  set core [$::block getCoreArea]
  set gap  [expr {round($::macro_gap_um * $::dbu)}]
  set index [lsearch -index 0 -exact $::macro_boxes $name]
  lassign [lindex $::macro_boxes $index] name x0 y0 x1 y1
  set options {}
  foreach candidate [list [list [expr {$x0 - $gap}] $y] [list [expr {$x1 + $gap}] $y] \
                          [list $x [expr {$y0 - $gap}]] [list $x [expr {$y1 + $gap}]]] {
    lassign $candidate cx cy
    if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} {
      continue
    }
    if {[inside_macro $candidate] ne ""} {
      continue
    }
    lappend options [list $cx $cy [expr {abs($cx - $x) + abs($cy - $y)}]]
  }
  if {[llength $options] == 0} {
    return ""
  }
  return [lrange [lindex [lsort -integer -index 2 $options] 0] 0 1]
}
proc inside_macro {point} {
  lassign $point x y
  foreach macro $::macro_boxes {
    lassign $macro name x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $name
    }
  }
  return ""
}
# Buffer points of a chain from (x0, y0) to (x1, y1), the first leg along x
# (first = x) or y.
proc chain_points {x0 y0 x1 y1 first} {
  set lx [expr {abs($x1 - $x0)}]
  set ly [expr {abs($y1 - $y0)}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  set total [expr {$lx + $ly}]
  set count [expr {max(1, int(ceil($total / ($::long_segment_um * double($::dbu)))))}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set d [expr {$total * $k / double($count + 1)}]
    if {$first eq "x" && $d <= $lx} {
      set point [list [expr {$x0 + $sx * $d}] $y0]
    } elseif {$first eq "x"} {
      set point [list $x1 [expr {$y0 + $sy * ($d - $lx)}]]
    } elseif {$d <= $ly} {
      set point [list $x0 [expr {$y0 + $sy * $d}]]
    } else {
      set point [list [expr {$x0 + $sx * ($d - $ly)}] $y1]
    }
    lappend points [lmap value $point {expr {round($value)}}]
  }
  return $points
}
set long_wires  0
set long_chains 0
foreach net [margin_slew_nets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [list $iterm [iterm_centre $iterm]]
    }
  }
  if {$driver eq "" || [llength $sinks] == 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  lassign [iterm_centre $driver] dx dy
  set far 0
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  if {$far < $long_wire_um * $dbu} {
    continue
  }
  set groups [split_sinks $sinks $split_loads [expr {round($long_group_um * $dbu)}]]
  set chained 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [lindex $sink 1] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / [llength $group]}]
    set cy [expr {$sum_y / [llength $group]}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance <= $long_near_um * $dbu} {
      continue
    }
    set best {}
    set best_inside -1
    foreach first {x y} {
      set points [chain_points $dx $dy $cx $cy $first]
      set inside [llength [lsearch -all -not -exact [lmap point $points {inside_macro $point}] ""]]
      if {$best_inside < 0 || $inside < $best_inside} {
        set best $points
        set best_inside $inside
      }
    }
    set points {}
    foreach point $best {
      set point [outside_point $point]
      if {$point ne "" && $point ni $points} {
        lappend points $point
      }
    }
    if {[llength $points] == 0} {
      puts [format "long wire %s: %d loads at %.1f um, no chain point outside a macro, not buffered" \
        [$net getName] [llength $group] [expr {$distance / double($dbu)}]]
      continue
    }
    set previous $net
    foreach point $points {
      set buffer [odb::dbInst_create $block $long_wire_master "long_wire$long_wires"]
      set output [odb::dbNet_create $block "long_wire${long_wires}_net"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $output
      lassign $point x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set previous $output
      incr long_wires
    }
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $previous
    }
    puts [format "long wire %s: %d loads at %.1f um behind %d buffers (%d of %d points moved out of or left out in a macro)" \
      [$net getName] [llength $group] [expr {$distance / double($dbu)}] [llength $points] \
      $best_inside [llength $best]]
    incr chained
  }
  incr long_chains $chained
}
puts "long wires: $long_chains load groups behind $long_wires buffers"
drive_slew_pins 5_4_eco eco_slew
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal

# ---- Scan outputs ---------------------------------------------------------
# The chains are stitched after the ports are buffered, so the last flop of
# each chain drives its scan_out port. The port moves to a new net behind a
# port buffer placed at the pin.
set port_master [[ord::get_db] findMaster $port_buffer]
set core [$block getCoreArea]
foreach pair $scan_chain_ports {
  set bterm [$block findBTerm [lindex $pair 1]]
  set net   [$bterm getNet]
  set index [regsub -all {\D} [lindex $pair 1] ""]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_master "scan_out${index}_buffer"]
  set output [odb::dbNet_create $block "scan_out${index}_port"]
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$port_master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$port_master getWidth]))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - [$port_master getHeight]))}]
  $buffer setPlacementStatus PLACED
}

# ---- Hold -----------------------------------------------------------------
repair_timing -hold -hold_margin $hold_margin_ps -skip_buffer_removal

# Endpoints that repair leaves get a delay cell in front of the pin.
set count 0
foreach pin [hold_endpoints 0] {
  incr count
  insert_buffer -buffer_cell $delay_cell -load_pins $pin \
    -buffer_name eco_hold$count -net_name eco_hold_net$count
  puts "delay cell eco_hold$count before [get_full_name $pin]"
}

# ---- Legalisation ---------------------------------------------------------
# Only new and resized cells may move, so unchanged cells are locked.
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

# ---- Reroute --------------------------------------------------------------
# Names hold escaped brackets, so the moved cells are kept as objects.
set touched [concat $changed $moved_insts]
set nets {}
foreach inst [lsort -unique $touched] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

destroy_wires $nets
puts "cells added [llength $added], resized [llength $resized], moved [llength $moved], nets to reroute [llength $nets]"
if {![info exists global_route_args]} {
  set global_route_args {}
}
global_route -end_incremental -verbose {*}$global_route_args

# Every pin of a rerouted net must lie in one of its guides, or the
# detailed router stops on it ("pin not visited").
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

# The incremental global route can leave a changed net with its old guides,
# which then miss a new pin. Such a net gets guides over the box of its pins
# on M1 to M3.
set tech [ord::get_db_tech]
set uncovered [uncovered_nets $nets]
foreach net $uncovered {
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  foreach name {M1 M2 M3} {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  puts "guides over the pins of [$net getName]: [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]"
}
set uncovered [uncovered_nets $uncovered]
if {[llength $uncovered] > 0} {
  flow_error "[llength $uncovered] rerouted nets have a pin outside their guides: [lmap net $uncovered {$net getName}]"
}

# ---- Hand-over to the detailed route --------------------------------------
# The detailed route runs in sessions of its own (eco_droute.tcl), since the
# router ends its session on DRT-1231 instead of returning the error, and a
# retry must start again from this database. The edits, the guides of the
# incremental global route and the destroyed wires of the changed nets are
# in 5_4_eco_edit.odb; what the record needs is in 5_4_eco.edits, which the
# route session sources.
save_stage 5_4_eco_edit
set handle [open $block_dir/5_4_eco.edits w]
puts $handle "# Written by flow/lib/route_eco.tcl; read by flow/lib/eco_droute.tcl."
puts $handle [list set eco_before_figures $before_figures]
puts $handle [list set eco_added $added]
puts $handle [list set eco_resized $resized]
puts $handle [list set eco_moved $moved]
puts $handle [list set eco_changed_nets [lmap net $nets {$net getName}]]
puts $handle [list set eco_edit_seconds [expr {[clock seconds] - $started}]]
close $handle
puts "edits written to $block_dir/5_4_eco.edits"
