# ===========================================================================
# check_floorplan.tcl  Placed level against its floorplan and scan targets
# ===========================================================================

set level     $::env(BLOCK)
set block_dir $::env(BLOCK_DIR)
set database  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$block_dir/3_place.odb"}]

if {![file exists $database]} {
  puts "FAIL database missing: $database"
  exit 1
}
read_db $database
source $::env(TECH_DIR)/layers_$level.tcl
source flow/$level/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set results {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {name ok figure} {
  lappend ::results [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# ---- Outline and utilization ----------------------------------------------
set width  [um [$die dx]]
set height [um [$die dy]]
verdict outline [expr {abs($width - $die_width_um) < 0.001 && abs($height - $die_height_um) < 0.001}] \
  [format "%.3f x %.3f um (setup %.3f x %.3f)" $width $height $die_width_um $die_height_um]

set cells  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP" && ![$master isFiller]} {
    set cells [expr {$cells + $area}]
  }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cells + $macro_area) / $core_area}]
set figures [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cells $macro_area $core_area]
if {[info exists utilization_limit_pct]} {
  verdict utilization [expr {$utilization <= $utilization_limit_pct}] \
    [format "%.1f%% placed, limit %.1f%% (%s)" $utilization $utilization_limit_pct $figures]
} else {
  verdict utilization 1 [format "%.1f%% placed, no target (%s)" $utilization $figures]
}

# ---- Keep-outs ------------------------------------------------------------
# No standard cell may stand within the halo of a macro.
set halo_x [expr {round($halo_x_um * $dbu)}]
set halo_y [expr {round($halo_y_um * $dbu)}]
set zones {}
foreach inst [macros] {
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      break
    }
  }
}
verdict keep-outs [expr {$intruders == 0}] \
  "$intruders cells inside [format %.2f/%.2f $halo_x_um $halo_y_um] um halos of [llength $zones] macros"

# ---- Pin sides ------------------------------------------------------------
# Slice: core ports south, spine ports north. Cluster: cores 0 to 3 south,
# 4 to 7 north, every other pin west within the spine.
proc pin_side {name} {
  if {$::level eq "hxm_slice"} {
    return [expr {[string match core_* $name] ? "south" : "north"}]
  }
  if {[regexp {^core(\d)_} $name -> core]} {
    return [expr {$core < 4 ? "south" : "north"}]
  }
  return [list west $::spine_y0_um $::spine_y1_um]
}

proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [string map {\\ ""} [$bterm getName]]
  set want [pin_side $name]
  set have [edge_of $bterm]
  set ok [expr {$have eq [lindex $want 0]}]
  if {$ok && [llength $want] == 3} {
    set box [$bterm getBBox]
    set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set ok [expr {$centre >= [lindex $want 1] && $centre <= [lindex $want 2]}]
  }
  if {!$ok} {
    lappend misplaced "$name on $have, expected $want"
  }
}
verdict pin-sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] of $pin_count pins off their edge [lrange $misplaced 0 3]"

# ---- Macro orientation ----------------------------------------------------
# Macros are grouped into rows by their lower edge and read west to east.
proc rows_of {insts} {
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x $inst]
  }
  set result {}
  foreach y [lsort -integer [dict keys $rows]] {
    lappend result [lmap item [lsort -integer -index 0 [dict get $rows $y]] {lindex $item 1}]
  }
  return $result
}

proc of_master {name} {
  return [lmap inst [macros] {expr {[[$inst getMaster] getName] eq $name ? $inst : [continue]}}]
}

set problems {}
if {$level eq "hxm_slice"} {
  set rows [rows_of [of_master $bank_master]]
  if {[llength $rows] != 2} {
    lappend problems "[llength $rows] bank rows"
  }
  foreach row $rows {
    set orients [lmap inst $row {$inst getOrient}]
    if {$orients ne $bank_orients} {
      lappend problems "bank row $orients"
    }
  }
  # The rows are parted by the M4 wide-metal spacing (0.072 um) less the
  # height of the lowest pin, in whole M4 pitches (Specification, section 7.2).
  lassign [lmap row $rows {[[lindex $row 0] getBBox] yMin}] south_y north_y
  set bank_master_db [[lindex $rows 0 0] getMaster]
  set bank_h [$bank_master_db getHeight]
  set pin_low ""
  foreach mterm [$bank_master_db getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && ($pin_low eq "" || [[$mterm getBBox] yMin] < $pin_low)} {
      set pin_low [[$mterm getBBox] yMin]
    }
  }
  set m4_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set m4_y [lsort -integer -unique [$m4_grid getGridY]]
  set m4_pitch [expr {[lindex $m4_y 1] - [lindex $m4_y 0]}]
  set row_gap [expr {max(0, int(ceil(double(round(0.072 * $dbu) - $pin_low) / $m4_pitch))) * $m4_pitch}]
  if {[llength $rows] == 2 && $north_y - $south_y != $bank_h + $row_gap} {
    lappend problems [format "bank rows %.3f um apart, expected %.3f" [um [expr {$north_y - $south_y - $bank_h}]] \
      [um $row_gap]]
  }
  set south_band [um [expr {$south_y - [$core yMin]}]]
  if {$south_band < $south_band_min_um} {
    lappend problems [format "south band %.2f um" $south_band]
  }
  foreach inst [of_master $table_master] {
    if {[$inst getOrient] ne "R0" || [[$inst getBBox] yMax] > $south_y} {
      lappend problems "table macro [$inst getOrient] outside the south band"
    }
  }
} else {
  set rows [rows_of [of_master $slice_master]]
  if {[llength $rows] != 2 || [llength [lindex $rows 0]] != 4 || [llength [lindex $rows 1]] != 4} {
    lappend problems "slice rows [lmap row $rows {llength $row}]"
  }
  foreach row $rows want {R0 MX} {
    foreach inst $row {
      if {[$inst getOrient] ne $want} {
        lappend problems "[$inst getName] [$inst getOrient]"
      }
    }
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      if {abs($gap - $channel_um) > 0.001 || $gap > 12.0} {
        lappend problems [format "channel %.3f um" $gap]
      }
    }
  }
  set spine [um [expr {[[[lindex $rows 1 0] getBBox] yMin] - [[[lindex $rows 0 0] getBBox] yMax]}]]
  if {abs($spine - $spine_um) > 0.001} {
    lappend problems [format "spine %.3f um" $spine]
  }
}
verdict macro-orientation [expr {[llength $problems] == 0}] \
  "[llength [macros]] macros [lrange $problems 0 3]"

# ---- Routing layers -------------------------------------------------------
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_number} {
        incr high_pins
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set stray [lmap layer $supply_layers {expr {$layer in $power_layers ? [continue] : $layer}}]
set limit [dict get {hxm_slice M6 hxm_top M7} $level]
verdict routing-layers [expr {$high_pins == 0 && [llength $stray] == 0 && $top_signal_layer eq $limit}] \
  "signal up to $top_signal_layer (limit $limit), $high_pins pins above it, grid on $supply_layers"

if {[info exists noc_layer]} {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $noc_layer} {
      set blocked [expr {$blocked + [$box getDX]}]
    }
  }
  set share [expr {double($blocked) / [$die dx]}]
  verdict noc-reservation [expr {abs($share - $noc_share) < 0.02}] \
    [format "%.1f%% of the %s tracks blocked, target %.1f%%" [expr {100 * $share}] $noc_layer [expr {100 * $noc_share}]]
}

# ---- Scan -----------------------------------------------------------------
proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a net back through buffers and inverters to the port that drives it.
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [string map {\\ ""} [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set plain 0
set scan_flops {}
set wrong_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master] && ![excluded [$inst getName]]} {
    incr plain
  }
  if {[string match SDFH* $master]} {
    lappend scan_flops [$inst getName]
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne $scan_enable} {
      incr wrong_enable
    }
  }
}
verdict scan-swap [expr {$plain == 0 && $wrong_enable == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $plain plain flops left, $wrong_enable with SE off $scan_enable"

# Each chain is walked back from its scan output through QN to SI.
set on_chain {}
set chain_text {}
set chain_ok 1
foreach chain $scan_chain_ports {
  lassign $chain in_port out_port
  set bterm [$block findBTerm $out_port]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $out_port]]
  }
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set reached ""
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set in_bterms [lmap item [$net getBTerms] {expr {[$item getIoType] eq "INPUT" ? [$item getName] : [continue]}}]
    if {[llength $in_bterms] > 0} {
      set reached [string map {\\ ""} [lindex $in_bterms 0]]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      incr length
      lappend on_chain [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {$reached ne $in_port || $length == 0} {
    set chain_ok 0
  }
  lappend chain_text "$out_port<-$reached:$length"
}
set unique [llength [lsort -unique $on_chain]]
set chain_ok [expr {$chain_ok && $unique == [llength $on_chain] && $unique == [llength $scan_flops]}]
verdict scan-chains $chain_ok "[join $chain_text {, }] ($unique of [llength $scan_flops] flops)"

# ---- Result ---------------------------------------------------------------
set report [open $block_dir/check_floorplan.rpt w]
puts $report "check_floorplan $level $database"
foreach line $results {
  puts $report $line
}
close $report
puts [join $results \n]

if {[llength [lsearch -all $results FAIL*]] > 0} {
  puts "check_floorplan: [llength [lsearch -all $results FAIL*]] checks failed"
  exit 1
}
puts "check_floorplan: all [llength $results] checks passed"
