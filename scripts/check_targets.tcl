# ===========================================================================
# check_targets.tcl  Final layout of a level against its targets
# ===========================================================================

set level    $::env(BLOCK)
set database $::env(CHECK_DB)
set report   $::env(REPORT)
set results  {}

# ---- Targets --------------------------------------------------------------
# The routed slice must read 53% at whole-percent precision and must not pass
# the 53.0% that the flow holds its outline to, so the band is 52.5 to 53.0%.
set utilization_low_pct   52.5
set utilization_high_pct  53.0

# Both aspects are stated as approximate, and the cluster's 1.33:1 is also
# given as 1.3:1, so either outline may lie within 5% of its ratio.
set slice_aspect          1.30
set cluster_aspect        1.33
set aspect_tolerance      0.05

set channel_max_um        12.0
set slvt_max_pct          28.0

# One reserved strip is 63 tracks, 0.66% of the cluster's M7 tracks. Half a
# point admits the partial strip period at the east edge but not a lost strip.
set noc_layer             M7
set noc_share_pct         33.33
set noc_tolerance_pct     0.5

set supply_layers         [dict create hxm_slice {M6} hxm_top {M8 M9}]
set rtl_files             [dict create hxm_slice rtl/slice/hxm_slice.sv hxm_top rtl/top/hxm_top.sv]
set slice_master          hxm_slice
set west_ports            {clk fab_clk rst_n fab_rst_n err_irq scan_en test_mode scan_in scan_out}

# ---- Report ---------------------------------------------------------------
proc verdict {name ok figure bar {detail ""}} {
  lappend ::results [format "%-4s %-15s %-10s %-15s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure $bar $detail]
}

# An item that cannot be measured fails with the reason.
proc item {name body} {
  if {[catch {uplevel #0 $body} message]} {
    verdict $name 0 - - "cannot measure: $message"
  }
}

proc finish {} {
  file mkdir [file dirname $::report]
  set handle [open $::report w]
  puts $handle "check_targets $::level $::database"
  foreach line $::results {
    puts $handle $line
  }
  close $handle
  puts [join $::results \n]
  set failed [llength [lsearch -all $::results FAIL*]]
  if {$failed > 0} {
    puts "check_targets: $failed of [llength $::results] items failed"
    exit 1
  }
  puts "check_targets: all [llength $::results] items passed"
  exit 0
}

if {$level ni {hxm_slice hxm_top}} {
  verdict database 0 - - "unknown level $level"
  finish
}
if {![file exists $database]} {
  verdict database 0 - - "missing: $database"
  finish
}
if {[catch {read_db $database} message]} {
  verdict database 0 - - "cannot read $database: $message"
  finish
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

proc standard_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![$master isFiller]}]
}

# ---- Wires ----------------------------------------------------------------
# Wires are read once for the layers in use and for the shapes on the
# reserved layer. Fill shapes on the supply nets are left out.
set signal_layers  {}
set signal_nets    0
set supply         {}
set reserved_rects {}
item wires {
  set path_iterator [odb::dbWirePathItr]
  set path          [odb::dbWirePath]
  set path_shape    [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    incr signal_nets
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          continue
        }
        set name [[$shape getTechLayer] getName]
        dict incr signal_layers $name
        if {$name eq $noc_layer} {
          lappend reserved_rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    dict set supply [$net getName] {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
          continue
        }
        set name [[$box getTechLayer] getName]
        dict lappend supply [$net getName] $name
        if {$name eq $noc_layer} {
          lappend reserved_rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}

proc layer_range {layers} {
  if {[llength $layers] == 0} {
    return none
  }
  set levels [lsort -integer [lmap name $layers {[[ord::get_db_tech] findLayer $name] getRoutingLevel}]]
  if {[lindex $levels 0] == [lindex $levels end]} {
    return M[lindex $levels 0]
  }
  return "M[lindex $levels 0]-M[lindex $levels end]"
}

# ---- Utilization ----------------------------------------------------------
if {$level eq "hxm_slice"} {
  item utilization {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
      } elseif {[standard_cell $master]} {
        set cells [expr {$cells + $area}]
      }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
    verdict utilization \
      [expr {$utilization >= $utilization_low_pct && $utilization <= $utilization_high_pct}] \
      [format %.2f%% $utilization] [format %.1f..%.1f%% $utilization_low_pct $utilization_high_pct] \
      [format "cells %.0f um2 + macros %.0f um2 over core %.0f um2" $cells $macros $core_area]
  }
}

# ---- Aspect ---------------------------------------------------------------
item aspect {
  set width  [um [$die dx]]
  set height [um [$die dy]]
  if {$level eq "hxm_slice"} {
    set ratio  [expr {$height / $width}]
    set target $slice_aspect
    set figure [format 1:%.3f $ratio]
    set bar    [format 1:%.3f..%.3f [expr {$target * (1 - $aspect_tolerance)}] [expr {$target * (1 + $aspect_tolerance)}]]
  } else {
    set ratio  [expr {$width / $height}]
    set target $cluster_aspect
    set figure [format %.3f:1 $ratio]
    set bar    [format %.3f..%.3f:1 [expr {$target * (1 - $aspect_tolerance)}] [expr {$target * (1 + $aspect_tolerance)}]]
  }
  verdict aspect [expr {abs($ratio / $target - 1) <= $aspect_tolerance}] $figure $bar \
    [format "die %.3f x %.3f um" $width $height]
}

# ---- Slice rows -----------------------------------------------------------
# Slices are grouped into rows by their lower edge and read west to east.
proc slice_rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::slice_master} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set result {}
  foreach y [lsort -integer [dict keys $rows]] {
    lappend result [lsort -integer -index 0 [dict get $rows $y]]
  }
  if {[llength $result] != 2 || [llength [lindex $result 0]] != 4 || [llength [lindex $result 1]] != 4} {
    error "slices not in two rows of four: [lmap row $result {llength $row}]"
  }
  return $result
}

if {$level eq "hxm_top"} {
  item channel {
    set gaps {}
    foreach row [slice_rows] {
      foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        lappend gaps [um [expr {[lindex $east 0] - [lindex $west 2]}]]
      }
    }
    set widest   [tcl::mathfunc::max {*}$gaps]
    set narrowest [tcl::mathfunc::min {*}$gaps]
    verdict channel [expr {$widest <= $channel_max_um}] [format %.3fum $widest] \
      [format <=%.3fum $channel_max_um] \
      [format "%d channels between placed slices, %.3f to %.3f um" [llength $gaps] $narrowest $widest]
  }
}

# ---- Threshold mix --------------------------------------------------------
item slvt {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no standard cells"
  }
  set share [expr {100.0 * $slvt / $cells}]
  verdict slvt [expr {$share <= $slvt_max_pct}] [format %.1f%% $share] [format <=%.1f%% $slvt_max_pct] \
    "$slvt of $cells standard cells"
}

# ---- NoC reservation ------------------------------------------------------
# Each track counts the length over which its wire overlaps a blockage on
# the reserved layer, and the share is taken of all its tracks' length.
if {$level eq "hxm_top"} {
  item m7-reservation {
    set layer [$tech findLayer $noc_layer]
    set grid  [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "no $noc_layer tracks"
    }
    set half [expr {[$layer getWidth] / 2}]
    if {[$layer getDirection] eq "VERTICAL"} {
      set tracks [$grid getGridX]
      set span_low  [$die yMin]
      set span_high [$die yMax]
      set across {0 2}
      set along  {1 3}
    } else {
      set tracks [$grid getGridY]
      set span_low  [$die xMin]
      set span_high [$die xMax]
      set across {1 3}
      set along  {0 2}
    }

    set blockages {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $noc_layer} {
        continue
      }
      lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set blocked 0
    set full 0
    foreach track $tracks {
      set spans {}
      foreach box $blockages {
        if {[lindex $box [lindex $across 0]] < $track + $half && [lindex $box [lindex $across 1]] > $track - $half} {
          lappend spans [list [expr {max($span_low, [lindex $box [lindex $along 0]])}] \
                              [expr {min($span_high, [lindex $box [lindex $along 1]])}]]
        }
      }
      set length 0
      set reach $span_low
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        set low [expr {max($low, $reach)}]
        if {$high > $low} {
          incr length [expr {$high - $low}]
          set reach $high
        }
      }
      incr blocked $length
      if {$length == $span_high - $span_low} {
        incr full
      }
    }
    set share [expr {100.0 * $blocked / ([llength $tracks] * double($span_high - $span_low))}]

    set inside 0
    foreach rect $reserved_rects {
      foreach box $blockages {
        if {[overlaps $rect $box]} {
          incr inside
          break
        }
      }
    }
    verdict m7-reservation \
      [expr {abs($share - $noc_share_pct) <= $noc_tolerance_pct && $inside == 0}] \
      [format %.2f%% $share] [format %.2f..%.2f%% [expr {$noc_share_pct - $noc_tolerance_pct}] \
                                                  [expr {$noc_share_pct + $noc_tolerance_pct}]] \
      "$full of [llength $tracks] $noc_layer tracks blocked over the die, [llength $blockages] blockages, $inside wire shapes in them"
  }
}

# ---- Pin sides ------------------------------------------------------------
# Port names and widths come from the RTL header of the level's module.
proc rtl_ports {file module} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "module $module" $text]
  set end [string first "\n);" $text $start]
  if {$start < 0 || $end < 0} {
    error "module $module header not found in $file"
  }
  set header [string range $text $start $end]

  set parameters {}
  foreach {- name value} [regexp -all -inline {parameter\s+(?:int\s+)?(\w+)\s*=\s*(\d+)} $header] {
    lappend parameters $name $value
  }
  set ports {}
  foreach line [split $header \n] {
    regsub {//.*} $line "" line
    if {![regexp {^\s*(?:input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s+)?(?:\[([^\]]+)\])?\s*(.*)$} \
            $line -> range names]} {
      continue
    }
    set width 1
    if {$range ne ""} {
      lassign [split [string map $parameters $range] :] msb lsb
      set width [expr "abs(($msb) - ($lsb)) + 1"]
    }
    foreach name [split $names ,] {
      set name [string trim $name]
      if {[regexp {^\w+$} $name]} {
        dict set ports $name $width
      }
    }
  }
  if {[dict size $ports] == 0} {
    error "no ports read from $file"
  }
  return $ports
}

proc edge_of {bterm} {
  if {[llength [$bterm getBPins]] == 0} {
    return unplaced
  }
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

# Slice i stands in row i[2], so cores 0 to 3 face south.
proc wanted_edge {port} {
  if {$::level eq "hxm_slice"} {
    return [expr {[string match core_* $port] ? "south" : "north"}]
  }
  if {[regexp {^core(\d)_} $port -> core]} {
    return [expr {($core >> 2) == 0 ? "south" : "north"}]
  }
  if {$port in $::west_ports || [string match fab_cfg_* $port]} {
    return west
  }
  return unassigned
}

item pin-sides {
  set ports [rtl_ports [dict get $rtl_files $level] $level]

  if {$level eq "hxm_top"} {
    lassign [slice_rows] south_row north_row
    set spine_low  [lindex $south_row 0 3]
    set spine_high [lindex $north_row 0 1]
  }

  set bits {}
  set misplaced {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set name [string map {\\ ""} [$bterm getName]]
    regsub {\[\d+\]$} $name "" port
    dict incr bits $port
    set want [wanted_edge $port]
    set have [edge_of $bterm]
    set ok [expr {$have eq $want}]
    if {$ok && $want eq "west"} {
      set box [$bterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$centre < $spine_low || $centre > $spine_high} {
        set ok 0
        set have "west outside the spine"
      }
    }
    if {!$ok} {
      lappend misplaced "$name $have (want $want)"
    }
  }

  set unmatched {}
  dict for {port width} $ports {
    if {![dict exists $bits $port] || [dict get $bits $port] != $width} {
      lappend unmatched "$port [expr {[dict exists $bits $port] ? [dict get $bits $port] : 0}] of $width bits"
    }
  }
  dict for {port count} $bits {
    if {![dict exists $ports $port]} {
      lappend unmatched "$port not in the RTL"
    }
  }
  set detail "[llength $misplaced] of $pins pins off their edge, [llength $unmatched] RTL ports unmatched"
  if {[llength $misplaced] + [llength $unmatched] > 0} {
    append detail ": " [join [lrange [concat $misplaced $unmatched] 0 3] ", "]
  }
  verdict pin-sides [expr {[llength $misplaced] == 0 && [llength $unmatched] == 0}] \
    "[llength $misplaced]/$pins" 0 $detail
}

# ---- Layer use ------------------------------------------------------------
# The signal and supply ceilings of each level are judged by the sign-off
# routing check. This item holds the grid layers that the plan relies on:
# the slice's M6 straps, on which the cluster lands, and the cluster's M8
# and M9 mesh.
item layer-use {
  set wanted [dict get $supply_layers $level]
  if {[dict size $supply] < 2} {
    error "supply nets found: [dict keys $supply]"
  }
  set missing {}
  set common {}
  dict for {net layers} $supply {
    foreach layer $wanted {
      if {$layer ni $layers} {
        lappend missing "$net $layer"
      }
    }
  }
  foreach layer [lsort -unique [concat {*}[dict values $supply]]] {
    set everywhere 1
    dict for {net layers} $supply {
      if {$layer ni $layers} {
        set everywhere 0
      }
    }
    if {$everywhere} {
      lappend common $layer
    }
  }
  set detail "supply [join [lsort -dictionary $common] ,] on every net, signal [layer_range [dict keys $signal_layers]] on $signal_nets routed nets"
  if {[llength $missing] > 0} {
    append detail ", missing: [join $missing {, }]"
  }
  verdict layer-use [expr {[llength $missing] == 0}] [layer_range $common] "grid:[join $wanted ,]" $detail
}

finish
