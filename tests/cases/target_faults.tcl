# ===========================================================================
# target_faults.tcl  Damaged final databases for the target check
# ===========================================================================

set level $::env(BLOCK)
set fault $::env(FAULT)
read_db $::env(SOURCE_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc standard_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![$master isFiller]} {
      lappend found $inst
    }
  }
  return $found
}

proc slices {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq "hxm_slice" ? $inst : [continue]}
  }]
}

proc remove_supply {name layer} {
  set removed 0
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "removed $removed $layer shapes of $name"
}

switch -- "$level $fault" {
  "hxm_slice aspect" {
    $block setDieArea [odb::new_Rect 0 0 [expr {[$die xMax] + round(20.0 * $dbu)}] [$die yMax]]
  }
  "hxm_top aspect" {
    $block setDieArea [odb::new_Rect 0 0 [$die xMax] [expr {[$die yMax] + round(40.0 * $dbu)}]]
  }
  "hxm_slice utilization" {
    # Unplaced buffers bring the slice to 54%, one point over the band.
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master getType] ne "CORE_WELLTAP" && ![$master isFiller])} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set core [$block getCoreArea]
    set master [$db findMaster BUFx24_ASAP7_75t_R]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set count [expr {max(1, int(ceil((0.54 * [$core dx] * double([$core dy]) - $used) / $area)))}]
    for {set i 0} {$i < $count} {incr i} {
      odb::dbInst_create $block $master fault_area_$i
    }
    puts "added $count buffers"
  }
  "hxm_slice slvt" - "hxm_top slvt" {
    # Cells are moved to their SLVT twins until 30% of them are SLVT.
    set cells [standard_cells]
    set slvt [llength [lmap inst $cells {expr {[string match *_SL [[$inst getMaster] getName]] ? $inst : [continue]}}]]
    set needed [expr {int(ceil(0.30 * [llength $cells])) - $slvt}]
    foreach inst $cells {
      if {$needed <= 0} {
        break
      }
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)[RL]$} $name -> stem]} {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr needed -1
      }
    }
    if {$needed > 0} {
      error "$needed cells short of 30% SLVT"
    }
  }
  "hxm_slice pin-sides" {
    place_pin -pin_name core_psum_valid -layer M5 -force_to_die_boundary \
      -location [list [expr {[$die xMax] / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]] \
      -pin_size {0.072 0.288}
  }
  "hxm_top pin-sides" {
    # On the west edge, but below the spine.
    place_pin -pin_name fab_cfg_valid -layer M6 -force_to_die_boundary \
      -location [list 0 50.0] -pin_size {0.288 0.072}
  }
  "hxm_slice layer-use" {
    remove_supply VDD M6
  }
  "hxm_top layer-use" {
    remove_supply VSS M9
  }
  "hxm_top channel" {
    # The east slice of the south row moves one site east.
    set east ""
    foreach inst [slices] {
      if {$east eq "" || [[$inst getBBox] yMin] < [[$east getBBox] yMin] ||
          ([[$inst getBBox] yMin] == [[$east getBBox] yMin] && [[$inst getBBox] xMin] > [[$east getBBox] xMin])} {
        set east $inst
      }
    }
    set status [$east getPlacementStatus]
    $east setPlacementStatus PLACED
    lassign [$east getLocation] x y
    $east setLocation [expr {$x + round(0.432 * $dbu)}] $y
    $east setPlacementStatus $status
  }
  "hxm_top m7-reservation" {
    # Every second blockage on M7 is removed.
    set index 0
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7" && [incr index] % 2 == 0} {
        odb::dbObstruction_destroy $obstruction
      }
    }
  }
  "hxm_top m7-wire" {
    # A signal net runs on M7 through the middle of the first blockage.
    set box ""
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        set box [$obstruction getBBox]
        break
      }
    }
    set net [$block findNet clk]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M7] ROUTED
    $encoder addPoint $x [expr {[$box yMin] + round(10.0 * $dbu)}]
    $encoder addPoint $x [expr {[$box yMin] + round(30.0 * $dbu)}]
    $encoder end
  }
  default {
    error "unknown fault $fault on $level"
  }
}

write_db $::env(DAMAGED_DB)
