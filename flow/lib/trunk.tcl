# ===========================================================================
# trunk.tcl  Cluster clock trunk, taps and spine tree balance
# ===========================================================================

proc place_clock_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc add_clock_buffer {master name input output_name x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_clock_cell $buffer $x $y
  return $output
}

# ---- Taps -----------------------------------------------------------------
# One tap per slice column, at the x of the column's two clock pins.
proc slice_taps {slices pin} {
  array set columns {}
  foreach inst $slices {
    set box [[$inst findITerm $pin] getBBox]
    lappend columns([expr {([$box xMin] + [$box xMax]) / 2}]) [$inst findITerm $pin]
  }
  set taps {}
  foreach x [lsort -integer [array names columns]] {
    lappend taps [list $x $columns($x)]
  }
  return $taps
}

# ---- Trunk ----------------------------------------------------------------
# The trunk runs from the port to the middle of the tap span and then splits
# in two at every level, so every tap sees the same wire length and the same
# number of stages. Each section is cut into equal segments of at most
# spacing_um, with a stage at the start of each.
proc trunk_section {master prefix input x0 y0 x1 y1 spacing_dbu} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {max(1, int(ceil(double($length) / $spacing_dbu)))}]
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set net [add_clock_buffer $master ${prefix}_stage$index $net ${prefix}_$index $x $y]
  }
  return [list $net $count]
}

proc trunk_branch {master prefix input x0 y taps spacing_dbu depth} {
  set xs {}
  foreach tap $taps {
    lappend xs [lindex $tap 0]
  }
  set x1 [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  lassign [trunk_section $master $prefix $input $x0 $y $x1 $y $spacing_dbu] net count
  incr depth $count
  if {[llength $taps] == 1} {
    return [list [list $net $depth]]
  }
  set half [expr {[llength $taps] / 2}]
  return [concat \
    [trunk_branch $master ${prefix}w $net $x1 $y [lrange $taps 0 [expr {$half - 1}]] $spacing_dbu $depth] \
    [trunk_branch $master ${prefix}e $net $x1 $y [lrange $taps $half end] $spacing_dbu $depth]]
}

# Returns one net per tap, in the order of the taps. The tap count must be a
# power of two for the branches to match. An inverter trunk is about 40 ps
# faster than a BUFx24 one over the cluster, and must have an even count to
# every tap.
proc build_trunk {port taps y_um cell spacing_um} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set bterm  [$block findBTerm $port]
  set net    [$bterm getNet]
  set box    [[lindex [$bterm getBPins] 0] getBBox]
  set core   [$block getCoreArea]
  set x0 [expr {max([$core xMin] + [$master getWidth], ([$box xMin] + [$box xMax]) / 2)}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set y  [expr {int($y_um * $dbu)}]

  set xs {}
  foreach tap $taps {
    lappend xs [lindex $tap 0]
  }
  set xc      [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set spacing [expr {$spacing_um * $dbu}]
  lassign [trunk_section $master ${port}_trunk $net $x0 $y0 $xc $y $spacing] root root_count

  set half [expr {[llength $taps] / 2}]
  set ends [concat \
    [trunk_branch $master ${port}_trunk_w $root $xc $y [lrange $taps 0 [expr {$half - 1}]] $spacing $root_count] \
    [trunk_branch $master ${port}_trunk_e $root $xc $y [lrange $taps $half end] $spacing $root_count]]

  set nets {}
  foreach end $ends tap $taps {
    lassign $end tap_net count
    if {[string match INV* $cell] && $count % 2 == 1} {
      flow_error "$port trunk: $count inverters to the tap at [lindex $tap 0] would invert the clock"
    }
    lappend nets $tap_net
    puts [format "%s tap at x %.1f um: %d trunk stages" $port [expr {[lindex $tap 0] / double($dbu)}] $count]
  }
  return $nets
}

# ---- Tap loads ------------------------------------------------------------
# The last trunk stage sits up to one segment away from its tap, and with the
# slice drivers hung straight on that wire the routed tap net read 225 ps of
# slew at FF. A buffer at the tap takes the segment's end, and drives each
# slice pin's own buffer beside the pin and, with spine roots at the taps,
# the spine roots. Driven from the centre line, the slice's 18 fF clock pin
# at the end of the 38 um stub read 63 ps of slew at TT. The spine sinks of
# the column are split into the clock gates and the free flops, each behind
# a root buffer at the tap, because a tree built over both clocks the gated
# flops a gate and a leaf later.
proc hang_tap_loads {port index tap tap_net y_um cell {with_roots 1}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set x [lindex $tap 0]
  set y [expr {int($y_um * $dbu)}]
  set tap_net [add_clock_buffer $master ${port}_tap${index}_driver $tap_net ${port}_tap${index}_loads $x $y]
  foreach iterm [lindex $tap 1] {
    set name [string map {. _} [[$iterm getInst] getName]]
    set box      [$iterm getBBox]
    set pin_y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set driver_y [expr {$pin_y + ($pin_y < $y ? 1 : -1) * 2 * $dbu}]
    $iterm disconnect
    set net [add_clock_buffer $master ${name}_clk_driver $tap_net ${name}_clk $x $driver_y]
    $iterm connect $net
  }
  set roots {}
  if {!$with_roots} {
    return $roots
  }
  foreach group {gates regs} {
    lappend roots [add_clock_buffer $master ${port}_tap${index}_${group}_root $tap_net \
      ${port}_tap${index}_${group} [expr {$x + ($group eq "gates" ? -3 : 3) * $dbu}] $y]
  }
  return $roots
}

# Moves every sink left on the port net to the nearest tap's gate or flop
# root. A root left without sinks is removed, and the names of the others
# are returned.
proc split_spine_sinks {port taps roots} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm $port] getNet]
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match ${port}_trunk* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best 0
    set best_distance ""
    set index 0
    foreach tap $taps {
      set distance [expr {abs([lindex $tap 0] - $x)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $roots $best] gates regs
    set target [expr {[string match ICG* [[$inst getMaster] getName]] ? $gates : $regs}]
    $iterm disconnect
    $iterm connect $target
    incr moved
  }
  puts "$port: $moved spine sinks split over [llength $taps] taps"

  set names {}
  foreach root [concat {*}$roots] {
    if {[llength [$root getITerms]] > 1} {
      lappend names [$root getName]
      continue
    }
    set driver [[lindex [$root getITerms] 0] getInst]
    puts "[$driver getName] has no sinks and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $root
  }
  return $names
}

proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# ---- Far sinks ------------------------------------------------------------
# The tree builder can hang a lone register on a leaf 100 um away (the reset
# register in the middle of the spine had 151 ps of clock slew). Every sink
# farther than max_um from its leaf buffer is moved to the nearest leaf of
# the same tree, which sits at the same depth.
proc attach_far_sinks {max_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> tree
      lappend leaves [list $inst $net $tree]
    }
  }
  set moved 0
  foreach leaf $leaves {
    lassign $leaf driver net tree
    lassign [$driver getLocation] dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance <= $max_um * $dbu} {
        continue
      }
      set best ""
      foreach other $leaves {
        if {[lindex $other 2] ne $tree} {
          continue
        }
        lassign [[lindex $other 0] getLocation] ox oy
        set other_distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$best eq "" || $other_distance < $best_distance} {
          set best [lindex $other 1]
          set best_distance $other_distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts [format "%s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
          [$net getName] [expr {$distance / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
      }
    }
  }
  puts "far clock sinks moved: $moved"
}

# ---- Spine tree balance ---------------------------------------------------
# The flop behind each clock pin is traced back through buffers and gates to
# the tap root it hangs on.
proc root_of_pin {pin roots} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[lsearch -exact $roots [$driver getName]] >= 0} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Each root gets delay buffers in front of it until the median flop behind it
# reaches the tap's slices (pin arrival plus the slice's mean register
# arrival) plus offset_ps, to within half a buffer. Arrivals are taken midway
# between early and late, as the port budgets count them.
proc mid_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc balance_tap_roots {port taps insertion offset_ps cell} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set names {}
  for {set index 0} {$index < [llength $taps]} {incr index} {
    foreach group {gates regs} {
      lappend names ${port}_tap${index}_${group}_root
    }
  }

  array set flops {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *DF* $cell_name]} {
      continue
    }
    set root [root_of_pin $pin $names]
    if {$root ne ""} {
      lappend flops($root) $pin
    }
  }

  set index 0
  foreach tap $taps {
    set pins {}
    foreach iterm [lindex $tap 1] {
      lappend pins [mid_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    set target [expr {([tcl::mathfunc::max {*}$pins] + [tcl::mathfunc::min {*}$pins]) / 2.0 + $insertion + $offset_ps}]
    foreach group {gates regs} {
      set name ${port}_tap${index}_${group}_root
      if {![info exists flops($name)]} {
        puts "$name: no flops"
        continue
      }
      set root  [$block findInst $name]
      set input [$root findITerm A]
      set count 0
      set step  0.0
      while 1 {
        set arrivals {}
        foreach pin $flops($name) {
          lappend arrivals [mid_arrival $pin]
        }
        set arrival [median $arrivals]
        if {$count > 0} {
          set step [expr {$arrival - $last}]
        }
        if {$target - $arrival < max(5.0, $step / 2.0)} {
          break
        }
        if {$count >= 16} {
          flow_error "$name: sixteen delay buffers did not reach $target ps"
        }
        set tap_net [$input getNet]
        $input disconnect
        lassign [$root getLocation] x y
        set net [add_clock_buffer $master ${name}_delay$count $tap_net ${name}_delayed$count \
          [expr {$x + 1000 * ($count + 1)}] $y]
        $input connect $net
        estimate_parasitics -placement
        set last $arrival
        incr count
      }
      puts [format "%s: %d flops, %d delay buffers, median %.1f ps against %.1f ps" $name \
        [llength $flops($name)] $count $arrival $target]
    }
    incr index
  }
}

# ---- Spine roots at the split (trial) -------------------------------------
# With a root at each tap, a path between spine flops of two taps ran over
# about 570 ps of unshared clock at SS (three trunk stages, the tap's delay
# chain and its tree), whose 5% derates and 70 ps of tap-to-tap mismatch
# gave -119 ps on the routed cluster. The spine's sinks therefore hang on
# two roots at the trunk's first split, one for the clock gates and one for
# the free flops, so the tree builder balances the whole spine.
#
# The kit has one RC set, so wire delay is the same at every corner while
# gate delay at FF is about 0.55 of SS. A spine delayed by a chain of
# lightly loaded buffers to meet the slices at SS came 60 to 80 ps ahead
# of them at FF. The spine's path from the split therefore copies the
# slices' branch: as many inverter stages as the branch to a tap, each
# driving a wire as long as the branch's segments (the stages zigzag about
# the split). The roots' delay chains then stand in for the tap and pin
# buffers.
proc branch_stages {port} {
  set block [ord::get_db_block]
  set inst  [$block findInst ${port}_trunk_w_stage0]
  set stages {}
  while {$inst ne "NULL" && ![string match ${port}_tap*_driver [$inst getName]]} {
    lappend stages $inst
    set next "NULL"
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ${port}_t* [$sink getName]]} {
        set next $sink
        break
      }
    }
    set inst $next
  }
  if {$inst eq "NULL"} {
    flow_error "$port trunk: no tap found below the first split"
  }
  return $stages
}

proc hang_spine_roots {port cell trunk_cell} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set split  [$block findInst ${port}_trunk_w_stage0]
  set stages [branch_stages $port]
  set length 0
  set previous [lindex $stages 0]
  foreach inst [concat [lrange $stages 1 end] [list [$block findInst ${port}_tap0_driver]]] {
    lassign [$previous getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    set previous $inst
  }
  set segment [expr {$length / [llength $stages]}]
  lassign [$split getLocation] x y

  set trunk_master [[ord::get_db] findMaster $trunk_cell]
  set master       [[ord::get_db] findMaster $cell]
  set net [[$split findITerm A] getNet]
  set row [expr {$y + 2 * $dbu}]
  for {set index 0} {$index < [llength $stages]} {incr index} {
    set stage_x [expr {$x + ($index % 2 == 0 ? -1 : 1) * $segment / 2}]
    set net [add_clock_buffer $trunk_master ${port}_spine_stage$index $net ${port}_spine_$index \
      $stage_x [expr {$row + $index * $dbu}]]
  }
  set end_x [expr {$x + ([llength $stages] % 2 == 0 ? -1 : 1) * $segment / 2}]
  puts [format "%s spine: %d stages of %.1f um from the split, as the branch to a tap" \
    $port [llength $stages] [expr {double($segment) / $dbu}]]

  set roots {}
  foreach group {gates regs} offset {-3000 3000} {
    lappend roots [add_clock_buffer $master ${port}_spine_${group}_root $net ${port}_spine_${group} \
      [expr {$end_x + $offset}] $row]
  }
  return $roots
}

# Moves every sink left on the port net to the spine's gate or flop root. A
# root left without sinks is removed, and the names of the others are
# returned.
proc move_spine_sinks {port roots} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm $port] getNet]
  lassign $roots gates regs
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match ${port}_trunk* [$inst getName]]} {
      continue
    }
    set target [expr {[string match ICG* [[$inst getMaster] getName]] ? $gates : $regs}]
    $iterm disconnect
    $iterm connect $target
    incr moved
  }
  puts "$port: $moved spine sinks moved to the spine roots"

  set names {}
  foreach root $roots {
    if {[llength [$root getITerms]] > 1} {
      lappend names [$root getName]
      continue
    }
    set driver [[lindex [$root getITerms] 0] getInst]
    puts "[$driver getName] has no sinks and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $root
  }
  return $names
}

# Balance of the roots at the split to the slices, and padding of early
# gated branches.
proc slice_target {taps insertion offset_ps} {
  set pins {}
  foreach tap $taps {
    foreach iterm [lindex $tap 1] {
      lappend pins [mid_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  set mean [expr {[tcl::mathfunc::double [expr [join $pins +]]] / [llength $pins]}]
  puts [format "slice pins: %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $mean]
  return [expr {$mean + $insertion + $offset_ps}]
}

proc root_flops {names} {
  array set flops {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *DF* $cell_name]} {
      continue
    }
    set root [root_of_pin $pin $names]
    if {$root ne ""} {
      lappend flops($root) $pin
    }
  }
  return [array get flops]
}

proc balance_spine_roots {port target cell} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set names  [list ${port}_spine_gates_root ${port}_spine_regs_root]
  array set flops [root_flops $names]
  foreach name $names {
    if {![info exists flops($name)]} {
      puts "$name: no flops"
      continue
    }
    set root  [$block findInst $name]
    set input [$root findITerm A]
    set count 0
    set step  0.0
    while 1 {
      set arrivals {}
      foreach pin $flops($name) {
        lappend arrivals [mid_arrival $pin]
      }
      set arrival [median $arrivals]
      if {$count > 0} {
        set step [expr {$arrival - $last}]
      }
      if {$target - $arrival < max(5.0, $step / 2.0)} {
        break
      }
      if {$count >= 16} {
        flow_error "$name: sixteen delay buffers did not reach $target ps"
      }
      set tap_net [$input getNet]
      $input disconnect
      lassign [$root getLocation] x y
      set net [add_clock_buffer $master ${name}_delay$count $tap_net ${name}_delayed$count \
        [expr {$x + 1000 * ($count + 1)}] $y]
      $input connect $net
      estimate_parasitics -placement
      set last $arrival
      incr count
    }
    puts [format "%s: %d flops, %d delay buffers, median %.1f ps against %.1f ps" $name \
      [llength $flops($name)] $count $arrival $target]
  }
}

# ---- Gated branches -------------------------------------------------------
# The tree builder balances the gates' clock pins, not the flops behind them,
# and a gate with a shallow tree clocks its flops early: on the third pass
# two spine branches of one tree stood 60 ps apart at the tree stage. Every
# gate of the clock whose median flop is more than window_ps before target
# gets buffers in front of its clock pin, measured again each time, four at
# most. Late branches are reported only.
proc pad_early_gates {clock target window_ps cell} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set gates  {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set flops {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend flops {*}[gate_flops [$iterm getInst]]
      }
    }
    if {[llength $flops] > 0} {
      lappend gates [list $inst $flops]
    }
  }
  set padded 0
  for {set pass 0} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set early {}
    set medians {}
    foreach gate $gates {
      lassign $gate inst flops
      set arrivals {}
      foreach pin $flops {
        lappend arrivals [mid_arrival $pin]
      }
      set value [median $arrivals]
      lappend medians $value
      if {$value < $target - $window_ps} {
        lappend early $inst
      }
    }
    puts [format "gated branches of %s, pass %d: %d gates, medians %.1f to %.1f ps against %.1f, %d early" \
      $clock $pass [llength $gates] [tcl::mathfunc::min {*}$medians] [tcl::mathfunc::max {*}$medians] \
      $target [llength $early]]
    if {[llength $early] == 0 || $pass == 4} {
      break
    }
    foreach inst $early {
      set input [$inst findITerm CLK]
      set net   [$input getNet]
      $input disconnect
      lassign [$inst getLocation] x y
      set name "[$inst getName]_clock_delay$pass"
      $input connect [add_clock_buffer $master $name $net ${name}_net $x [expr {$y + 270}]]
      incr padded
    }
  }
  puts "gated branch delay buffers: $padded"
}

# Flops behind a tree buffer, followed down through buffers.
proc gate_flops {inst} {
  set name [[$inst getMaster] getName]
  if {[string match *DF* $name]} {
    return [list [get_pins [$inst getName]/CLK]]
  }
  if {![string match BUF* $name] && ![string match INV* $name]} {
    return {}
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set flops {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend flops {*}[gate_flops [$iterm getInst]]
    }
  }
  return $flops
}
