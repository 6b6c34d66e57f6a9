# ===========================================================================
# ports.tcl  Port registers and their clock arrivals
# ===========================================================================

# Sign-off bounds each port register's clock arrival to 5% of the period
# from the mean, which the port budgets count from. Port registers are found
# here by a netlist walk from the data ports to the first register and from
# the outputs back to the last; a clock gate whose enable comes from a port
# counts its registers too. Sign-off's own set is wider, so its mean
# (mean_clock_arrival) is the one compared against.
proc port_registers {data_ports} {
  set block   [ord::get_db_block]
  set found   {}
  set visited {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![excluded [$bterm getName] $data_ports]} {
      continue
    }
    lappend [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}] $net
  }

  # Inputs forward to the first register
  while {[llength $forward] > 0} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        dict set found [$inst getName] 1
      } elseif {[string match ICG* $master]} {
        foreach name [gated_registers $inst] {
          dict set found $name 1
        }
      } elseif {![[$inst getMaster] isBlock] && ![dict exists $visited [$inst getName]]} {
        dict set visited [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend forward [$output getNet]
          }
        }
      }
    }
  }

  # Outputs back to the last register
  set visited {}
  while {[llength $backward] > 0} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        dict set found [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock] && ![dict exists $visited [$inst getName]]} {
        dict set visited [$inst getName] 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend backward [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Registers behind a clock gate, through the tree's buffers. A gate whose
# enable comes from a port counts its registers as port registers.
proc gated_registers {inst} {
  set names {}
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return $names
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    set master [[$sink getMaster] getName]
    if {[string match SDF* $master]} {
      lappend names [$sink getName]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      lappend names {*}[gated_registers $sink]
    }
  }
  return $names
}

# Registers of the given clock more than window_ps ahead of its mean,
# midway between early and late as sign-off takes them, with the mean. A
# register of another clock is left to that clock's own call: compared with
# clk's mean, the cluster's fab_clk registers all looked 540 ps early.
proc early_port_registers {clock data_ports window_ps} {
  source /opt/signoff/sdc.tcl
  set mean  [mean_clock_arrival $clock]
  set early {}
  foreach name [port_registers $data_ports] {
    set pin [get_pins $name/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    if {$arrival < $mean - $window_ps} {
      lappend early [list $name $arrival]
    }
  }
  return [list $mean $early]
}
