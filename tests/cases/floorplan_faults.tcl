# ===========================================================================
# floorplan_faults.tcl  Damaged slice databases for the floorplan check
# ===========================================================================

set fault $::env(FAULT)
read_db $::env(SOURCE_DB)
source $::env(TECH_DIR)/layers_hxm_slice.tcl
source flow/hxm_slice/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc first_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no instance of $pattern"
}

switch $fault {
  outline {
    $block setDieArea [odb::new_Rect 0 0 [expr {[$die xMax] + round(0.432 * $dbu)}] [$die yMax]]
  }
  utilization {
    # Unplaced buffers add area only, enough to pass 53%.
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    for {set i 0} {$i < int(1200.0 / $area)} {incr i} {
      odb::dbInst_create $block $master fault_area_$i
    }
  }
  keep-outs {
    set macro [first_inst $bank_master]
    set cell  [first_inst SDFH*]
    set box   [$macro getBBox]
    $cell setLocation [expr {[$box xMax] + round(0.2 * $dbu)}] [$box yMin]
  }
  pin-sides {
    place_pin -pin_name core_psum_valid -layer M5 -force_to_die_boundary \
      -location [list [expr {[$die xMax] / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]] \
      -pin_size {0.072 0.288}
  }
  routing-layers {
    place_pin -pin_name err -layer M7 -force_to_die_boundary \
      -location [list [expr {[$die xMax] / 3.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]] \
      -pin_size {0.08 0.32}
  }
  macro-orientation {
    set macro [first_inst $bank_master]
    $macro setPlacementStatus PLACED
    $macro setOrient MX
    $macro setPlacementStatus LOCKED
  }
  macro-orientation:abutted {
    # The upper bank row is moved down onto the lower one.
    set lowest ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $bank_master} {
        set y [lindex [$inst getLocation] 1]
        if {$lowest eq "" || $y < $lowest} {
          set lowest $y
        }
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $bank_master && [lindex [$inst getLocation] 1] > $lowest} {
        $inst setPlacementStatus PLACED
        $inst setLocation [lindex [$inst getLocation] 0] [expr {$lowest + [[$inst getMaster] getHeight]}]
        $inst setPlacementStatus LOCKED
      }
    }
  }
  scan-swap {
    set flop [first_inst SDFH*]
    set reset [$block findNet rst_n]
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect $reset
  }
  scan-chains {
    [[first_inst SDFH*] findITerm SI] disconnect
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(BLOCK_DIR)/damaged.odb
