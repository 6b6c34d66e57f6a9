# ===========================================================================
# scan.tcl  Scan flop swap and chain stitching in OpenDB
# ===========================================================================

# Bus bits carry escaped brackets in OpenDB names.
proc find_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    flow_error "port $name missing"
  }
  return $bterm
}

proc port_net {name} {
  set bterm [find_port $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ---- Flop swap ------------------------------------------------------------
# Every DFFHQN becomes the SDFH of the same drive and threshold, with SE on the
# scan enable port and SI left open for stitching after global placement.
proc swap_scan_flops {enable_port exclude} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set enable [port_net $enable_port]
  set flops  {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  set swapped 0
  set kept    0
  foreach inst $flops {
    set name [$inst getName]
    if {[excluded $name $exclude]} {
      incr kept
      continue
    }
    regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, $kept kept off the chains"
  return $swapped
}

proc scan_flops {exclude} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![excluded [$inst getName] $exclude]} {
      lappend flops $inst
    }
  }
  return $flops
}

# ---- Chain order ----------------------------------------------------------
# Points {x y item} are ordered along horizontal bands, alternating
# direction, so that a chain cut from the order stays in one region of the
# block. The band count is even, so a chain over all bands starts and ends on
# the west side.
proc serpentine_order {points band_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set low [lindex $ys 0]
  set extent [expr {[lindex $ys end] - $low + 1}]
  set bands [expr {max(2, 2 * round($extent / (2.0 * $band_um * $dbu)))}]
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set row [expr {min($bands - 1, int(($y - $low) * $bands / $extent))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $item]
  }
  set ordered [lsort -real -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 2}]
}

proc serpentine {flops band_um} {
  return [serpentine_order [lmap inst $flops {concat [$inst getLocation] [list $inst]}] $band_um]
}

# Flops stay together by the cell or port that drives their clock (a clock
# gate, before the tree is built), each group in its own serpentine, and the
# groups follow a serpentine of their centres. A shift path between two
# gates spans the difference of their branch arrivals: ordered by place
# alone, about 5,200 of the slice's 8,000 shift paths took hold buffers.
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc gated_serpentine {flops band_um} {
  array set groups {}
  foreach inst $flops {
    lappend groups([clock_driver $inst]) $inst
  }
  set centres {}
  foreach name [array names groups] {
    set xs [lmap inst $groups($name) {lindex [$inst getLocation] 0}]
    set ys [lmap inst $groups($name) {lindex [$inst getLocation] 1}]
    set count [llength $groups($name)]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / double($count)}] \
      [expr {[tcl::mathop::+ {*}$ys] / double($count)}] $name]
  }
  set order {}
  foreach name [serpentine_order $centres $band_um] {
    lappend order {*}[serpentine $groups($name) $band_um]
  }
  puts "scan order: [llength $flops] flops in [llength $centres] clock groups"
  return $order
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# ---- Stitching ------------------------------------------------------------
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} {
      return
    }
    set input NULL
    set input_iterm [$driver findITerm A]
    if {$input_iterm ne "NULL"} {
      set input [$input_iterm getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Each chain is {scan_in_port scan_out_port flops}, flops in chain order.
# The chain leaves through a buffer of its own beside the pin, since the port
# buffers were placed before the chains existed. The port's old tie net may
# keep the port's name and other loads, so it is renamed.
proc stitch_chain {in_port out_port flops {buffer_cell BUFx2_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set previous [port_net $in_port]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }
  set bterm [find_port $out_port]
  set old [$bterm getNet]
  $bterm disconnect
  set name [string map {[ _ ] {}} $out_port]
  if {$old ne "NULL" && [$old getName] eq $out_port} {
    $old rename ${name}_tie
  }
  remove_dangling $old

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] ${name}_buffer]
  set net    [odb::dbNet_create $block $out_port]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $bterm connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "chain %-12s -> %-12s %5d flops" $in_port $out_port [llength $flops]]
}

proc split_even {items parts} {
  set total [llength $items]
  set result {}
  for {set k 0} {$k < $parts} {incr k} {
    set first [expr {$k * $total / $parts}]
    set last  [expr {($k + 1) * $total / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}
