# ===========================================================================
# eco_figures.tcl  Slack and slew figures of the ECO stage, at each corner
# ===========================================================================

# Read by route_eco.tcl (figures before the edits), eco_droute.tcl (figures
# after the route) and eco_round.tcl, which all set ::corners.
proc slew_violators {corner {stage 5_4_eco}} {
  set report $::block_dir/$stage.slew_$corner.rpt
  report_check_types -max_slew -violators -scenes $corner > $report
  set handle [open $report]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      lappend pins [list $pin $slew]
    }
  }
  close $handle
  return $pins
}

proc corner_figures {} {
  set figures {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    lappend figures $corner \
      [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]] \
      [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]] \
      [llength [slew_violators $corner]]
  }
  return $figures
}

# ---- Slew pins that the repairs left ----------------------------------------
# Every pin that the stage's own count (slew_violators) still shows over the
# limit at any corner, once the stage's other slew repairs are made, is acted
# on: the driver of its net, where it is a buffer or an inverter, is sized to
# the strongest of its kind at its threshold voltage (BUFx16f, INVx13); any
# other driver, a gate or a macro pin, gets a BUFx16f beside it that takes
# the net's loads. A pin whose net is driven by a port, or by a cell that is
# already that strong, is listed as left. On top-eco-07 the stage's count
# showed 7 pins over the limit at SS on four long nets of one to three loads,
# driven by placement buffers (BUFx2 to BUFx5), and the repairs before this
# step had left them.
proc strongest_driver {master} {
  if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> size vt]} {
    return [expr {$size >= 16 ? "" : "BUFx16f_ASAP7_75t_$vt"}]
  }
  if {[regexp {^INVx(\d+)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    return [expr {$size >= 13 ? "" : "INVx13_ASAP7_75t_$vt"}]
  }
  return "-"
}

proc drive_slew_pins {stage prefix} {
  set block [ord::get_db_block]
  set done  {}
  set sized 0
  set buffered 0
  set left  0
  foreach corner $::corners {
    foreach item [slew_violators $corner $stage] {
      lassign $item name slew
      if {[string first / $name] < 0} {
        # A port: the timer gives no net of a port, so the top net of its
        # name is taken.
        set net [get_nets -quiet $name]
        if {[llength $net] != 1} {
          puts [format "slew pin %s %.1f ps at %s left: no net named as the port" $name $slew $corner]
          incr left
          continue
        }
      } else {
        set net [get_nets -of_objects [get_pins $name]]
      }
      set net_name [get_full_name $net]
      if {$net_name in $done} {
        continue
      }
      lappend done $net_name
      set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $drivers] != 1} {
        puts [format "slew pin %s %.1f ps at %s left: net %s has no cell driver" $name $slew $corner $net_name]
        incr left
        continue
      }
      set cell   [get_cells -of_objects $drivers]
      set master [get_property $cell ref_name]
      set target [strongest_driver $master]
      if {$target eq ""} {
        puts [format "slew pin %s %.1f ps at %s left: driver %s is a %s" $name $slew $corner [get_full_name $cell] $master]
        incr left
        continue
      }
      if {$target ne "-"} {
        replace_cell $cell $target
        puts [format "slew pin %s %.1f ps at %s: driver %s %s to %s" $name $slew $corner [get_full_name $cell] $master $target]
        incr sized
        continue
      }
      set vt R
      regexp {_ASAP7_75t_(\w+)$} $master -> vt
      set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      if {[llength $loads] == 0} {
        puts [format "slew pin %s %.1f ps at %s left: net %s has no cell loads" $name $slew $corner $net_name]
        incr left
        continue
      }
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$vt -load_pins $loads \
        -buffer_name ${prefix}$buffered -net_name ${prefix}_net$buffered
      # The command makes the names unique, so the buffer is found as the
      # new driver of the first load.
      set inst ""
      foreach iterm [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
      if {$inst eq ""} {
        flow_error "no buffer found before [get_full_name [lindex $loads 0]]"
      }
      set buffer_name [$inst getName]
      set box  [[sta::sta_to_db_pin $drivers] getBBox]
      $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $inst setPlacementStatus PLACED
      puts [format "slew pin %s %.1f ps at %s: %s BUFx16f_ASAP7_75t_%s beside driver %s %s" \
        $name $slew $corner $buffer_name $vt [get_full_name $cell] $master]
      incr buffered
    }
  }
  puts "slew pins left by the repairs: $sized drivers sized up, $buffered buffers beside drivers, $left pins left"
}
