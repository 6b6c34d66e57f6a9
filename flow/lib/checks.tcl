# ===========================================================================
# checks.tcl  Stage checks that stop the flow
# ===========================================================================

# ---- Timing constraints ---------------------------------------------------
proc check_constrained {} {
  set report $::block_dir/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks > $report
  set handle [open $report]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
    puts [join [lrange $lines 0 20] \n]
    flow_error "constraints incomplete, [lindex $lines 0] (see $report)"
  }
  puts "constraints cover every endpoint"
}

# ---- Macro placement ------------------------------------------------------
proc track_set {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return {}
  }
  if {$axis eq "x"} {
    return [lsort -integer -unique [$grid getGridX]]
  }
  return [lsort -integer -unique [$grid getGridY]]
}

# Orientations come as a dict of master name to allowed orientations.
proc check_macros {orientations} {
  set block    [ord::get_db_block]
  set grid     [[ord::get_db_tech] getManufacturingGrid]
  set core     [$block getCoreArea]
  set problems {}
  set boxes    {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {![dict exists $orientations [$master getName]]} {
      lappend problems "$name has master [$master getName] with no orientation rule"
    } elseif {[$inst getOrient] ni [dict get $orientations [$master getName]]} {
      lappend problems "$name is [$inst getOrient], allowed [dict get $orientations [$master getName]]"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend problems "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]

    # signal pins must sit on the tracks of their layer
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      foreach mpin [[$iterm getMTerm] getMPins] {
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        break
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set tracks [track_set $layer y]
      } else {
        set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set tracks [track_set $layer x]
      }
      if {[lsearch -sorted -integer $tracks $centre] < 0} {
        lappend problems "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
        break
      }
    }
  }

  if {[llength $boxes] == 0} {
    lappend problems "no macro found"
  }
  if {[llength $problems] > 0} {
    puts [join [lrange $problems 0 20] \n]
    flow_error "illegal macro placement: [llength $problems] problems"
  }
  puts "macro placement legal: [llength $boxes] macros"
}

# ---- Supplies -------------------------------------------------------------
proc check_supplies {} {
  set block    [ord::get_db_block]
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr floating
        if {$floating <= 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
      }
    }
  }
  if {$floating > 0} {
    flow_error "$floating supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::block_dir/grid_$net.rpt} message]} {
      flow_error "power grid of $net: $message"
    }
  }
  puts "every supply pin reaches the grid"
}
