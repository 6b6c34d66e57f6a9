# ===========================================================================
# clocks.tcl  Clock gate cloning and clock port buffers
# ===========================================================================

# A gate that drives a few hundred flops needs a deep tree of its own, so the
# builder clocks the gate that much earlier than the flops, and every enable
# path loses the difference. Each gate is split into clones of at most
# max_sinks flops, grouped by location, with its enable and test pins shared.
# A group is also split while it spans more than max_span (database units):
# a register spread over the lane channels otherwise gave clones whose leaf
# buffers spanned 100 um and reached 70 ps of slew.
proc split_sinks {sinks max_sinks {max_span 0}} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && ($max_span == 0 || max($dx, $dy) <= $max_span)} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -command [list compare_axis $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
                 [split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

proc compare_axis {axis a b} {
  set va [lindex [lindex $a 1] $axis]
  set vb [lindex [lindex $b 1] $axis]
  return [expr {$va < $vb ? -1 : ($va > $vb ? 1 : 0)}]
}

# Gates are sized by the flops they drive once split: ICGx1 alone reached
# 70 ps of slew on its leaf, and took 105 ps to drive eight flops itself.
proc clone_clock_gates {pattern max_sinks {max_span_um 0} {sizes {}} {instances *}} {
  set block  [ord::get_db_block]
  set max_span [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
  set clones 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match $pattern [$master getName]] || ![string match $instances [$gate getName]]} {
      continue
    }
    set output [$gate findITerm GCLK]
    set gated  [$output getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[$iterm getInst] ne $gate} {
          lassign [[$iterm getInst] getLocation] x y
          lappend sinks [list $iterm [list $x $y]]
        }
      }
    }
    set groups [split_sinks $sinks $max_sinks $max_span]
    size_clock_gate $gate [llength [lindex $groups 0]] $sizes
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name  "[$gate getName]_clone$index"
      set clone [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm location
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + [lindex $location 0]}]
        set sum_y [expr {$sum_y + [lindex $location 1]}]
      }
      $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $clone setPlacementStatus PLACED
      size_clock_gate $clone [llength $group] $sizes
      incr clones
    }
    if {[llength $groups] > 1} {
      set first [lindex $groups 0]
      set sum_x 0
      set sum_y 0
      foreach sink $first {
        set sum_x [expr {$sum_x + [lindex $sink 1 0]}]
        set sum_y [expr {$sum_y + [lindex $sink 1 1]}]
      }
      $gate setLocation [expr {$sum_x / [llength $first]}] [expr {$sum_y / [llength $first]}]
    }
  }
  puts "clock gate clones added: $clones"
  set counts {}
  foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
      dict incr counts [[$gate getMaster] getName]
    }
  }
  puts "clock gates by size: $counts"
}

# A gate with few flops drives them itself. Left to the tree builder, even a
# gate of two flops got two buffer levels below it, and was clocked that much
# earlier than its flops. set_cts_config -skip_nets fails to parse here, so the
# builder's own call is used.
proc skip_small_gated_nets {max_sinks} {
  set skipped 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set net   [[$gate findITerm GCLK] getNet]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks > 1 && $sinks <= $max_sinks} {
      cts::set_skip_clock_nets $net
      incr skipped
    }
  }
  puts "gated clock nets left to their gate: $skipped"
}

# sizes is a list of {sinks size} pairs, smallest first: a gate with more
# than sinks flops takes the next size, e.g. {0 x2 4 x3}. A sized gate is
# also taken to LVT, whose gate needs about 15 ps less setup at its enable
# than the RVT gate of the netlist and drives its flops about a fifth faster.
proc size_clock_gate {gate sinks sizes} {
  if {[llength $sizes] == 0} {
    return
  }
  set size x1
  foreach {limit next} $sizes {
    if {$sinks > $limit} {
      set size $next
    }
  }
  set name   [[$gate getMaster] getName]
  set master [[ord::get_db] findMaster ICG${size}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    flow_error "no clock gate ICG$size for $name"
  }
  $gate swapMaster $master
}

# ---- Clock port buffers ---------------------------------------------------
# Left alone, the port's weak external driver carries the clock to the
# tree's root at the centre of its sinks, and the tree builder leaves that
# wire unbuffered. A chain of root buffers, one beside the pin and then one
# every spacing_um towards the sinks' centre, takes the wire instead.
proc sink_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

proc buffer_clock_port {port cell spacing_um} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set master [[ord::get_db] findMaster $cell]
  set bterm  [$block findBTerm $port]
  set net    [$bterm getNet]
  set box    [[lindex [$bterm getBPins] 0] getBBox]
  set x0 [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [$master getWidth]))}]
  set y0 [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - [$master getHeight]))}]
  lassign [sink_centre $net] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / ($spacing_um * $dbu))))}]

  set sinks [$net getITerms]
  set input $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {int($x0 + ($x1 - $x0) * $fraction)}]
    set y [expr {int($y0 + ($y1 - $y0) * $fraction)}]
    set buffer [odb::dbInst_create $block $master "${port}_root_buffer$stage"]
    set output [odb::dbNet_create $block "${port}_root$stage"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
  }
  puts [format "clock port %s: %d root buffers over %.0f um" $port $stages [expr {double($length) / $dbu}]]
  return $input
}

# ---- Macro clock pins -----------------------------------------------------
# The SRAM clock pins are left out of the tree and hung on it afterwards, each
# through a buffer of its own beside the pin, fed from an ungated tree net. A
# flop's leaf is no choice: it may be a gated branch. The pin is to lead the
# median flop by advance_ps. The wire to the buffer and the buffer itself add
# 20 to 80 ps, so each macro is hung, measured and moved to an earlier or
# later net by its error, three times at most, until it lands within half of
# window_ps. The first pass of the old rule, which took the nearest net 30 to
# 70 ps ahead of the flops, clocked the banks 47 ps after them instead.
proc hang_macro_clocks {macros clock_port cell window_ps advance_ps} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]

  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set target [expr {$median - $advance_ps}]

  # Ungated tree nets, each with its driver's arrival
  set candidates {}
  set frontier [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        lappend candidates [list $inst $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
        lappend next $output
      }
    }
    set frontier $next
  }
  if {[llength $candidates] == 0} {
    flow_error "no ungated clock net found from $clock_port"
  }

  set buffers {}
  set wanted  {}
  foreach macro $macros {
    set name   [string map {. _} [$macro getName]]
    set buffer [odb::dbInst_create $block $master "${name}_clkbuf"]
    set net    [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$macro findITerm clk] connect $net
    set box [[$macro findITerm clk] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    lappend wanted [expr {$target - 30.0}]
  }

  for {set pass 1} {$pass <= 3} {incr pass} {
    foreach macro $macros buffer $buffers net_arrival $wanted {
      lassign [$buffer getLocation] x y
      set best ""
      foreach candidate $candidates {
        lassign $candidate inst net arrival
        if {abs($arrival - $net_arrival) > $window_ps / 2.0} {
          continue
        }
        lassign [$inst getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        foreach candidate $candidates {
          set error [expr {abs([lindex $candidate 2] - $net_arrival)}]
          if {$best eq "" || $error < $best_error} {
            set best $candidate
            set best_error $error
          }
        }
      }
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [lindex $best 1]
    }

    estimate_parasitics -placement
    set errors {}
    set next_wanted {}
    foreach macro $macros net_arrival $wanted {
      set pin [get_property [get_pins [$macro getName]/clk] arrival_max_rise]
      lappend errors [expr {$pin - $target}]
      lappend next_wanted [expr {$net_arrival - ($pin - $target)}]
    }
    set wanted $next_wanted
    set worst [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
    puts [format "macro clocks, pass %d: pin arrival minus %.1f ps (median flop %.1f less %d), worst %.1f ps" \
      $pass $target $median $advance_ps $worst]
    if {$worst <= $window_ps / 2.0} {
      break
    }
  }
  foreach macro $macros buffer $buffers error $errors {
    puts [format "%s clocked from %s, %.1f ps from target" [$macro getName] \
      [[[$buffer findITerm A] getNet] getName] $error]
  }
}

# ---- Hardened block clock pins --------------------------------------------
# The slice's mean register arrival behind its clock pin, written beside each
# corner's view by the slice's abstract stage.
proc view_arrival {lib} {
  set file [file rootname $lib].arrival
  if {![file exists $file]} {
    flow_error "no mean arrival beside $lib"
  }
  set handle [open $file]
  set line [gets $handle]
  close $handle
  if {![regexp {^clk ([0-9.]+)$} $line -> value]} {
    flow_error "unparsed mean arrival in $file: $line"
  }
  return $value
}

# ---- Scan chains on the built tree ----------------------------------------
# The chains were stitched in the order of their clock gates, before the
# tree existed. Once it is built they are stitched again in the order of the
# leaf buffers, so that most shift paths join two flops of one leaf and
# take no hold buffer. Each chain keeps its ports, its output buffer and its
# length. Repair buffers left on the old chain nets are removed.
proc restitch_chains {chain_ports flops band_um} {
  set block  [ord::get_db_block]
  set chains [split_even [gated_serpentine $flops $band_um] [llength $chain_ports]]
  set old_nets {}
  foreach ports $chain_ports chain $chains {
    lassign $ports in_port out_port
    set previous [port_net $in_port]
    foreach inst $chain {
      set input [$inst findITerm SI]
      lappend old_nets [[$input getNet] getName]
      $input connect $previous
      set previous [pin_net $inst QN]
    }
    set buffer [$block findInst "[string map {[ _ ] {}} $out_port]_buffer"]
    if {$buffer eq "NULL"} {
      flow_error "$out_port has no output buffer to restitch"
    }
    set input [$buffer findITerm A]
    lappend old_nets [[$input getNet] getName]
    $input connect $previous
    puts [format "chain %-12s -> %-12s %5d flops restitched" $in_port $out_port [llength $chain]]
  }
  set before [llength [$block getInsts]]
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dangling $net
    }
  }
  puts "scan restitch: [expr {$before - [llength [$block getInsts]]}] buffers left without loads removed"
}
