# ===========================================================================
# common.tcl  Session setup common to the OpenROAD stages
# ===========================================================================

set level     $::env(BLOCK)
set block_dir $::env(BLOCK_DIR)
set tech_dir  $::env(TECH_DIR)

source $tech_dir/kit.tcl
source $tech_dir/cells.tcl
set_thread_count 8

# The kit's Liberty puts timing groups on output pins, one warning per cell
suppress_message STA 1212

# The fast view's half adders and XORs have timing groups that the slow view
# lacks, one warning per pin
suppress_message STA 1111

source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

proc flow_error {message} {
  puts "FLOW-ERROR $message"
  exit 1
}

# ---- Views ----------------------------------------------------------------
# Extra views (the slice abstract at the top) come from EXTRA_LEFS and EXTRA_LIBS.
proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach macro [lsort [array names ::macro_lef]] {
    read_lef $::macro_lef($macro)
  }
  foreach lef [extra_views EXTRA_LEFS] {
    read_lef $lef
  }
}

proc read_timing_views {{corner slow} {scope {}}} {
  foreach lib $::libs($corner) {
    read_liberty {*}$scope $lib
  }
  foreach macro [lsort [array names ::macro_lib]] {
    read_liberty {*}$scope [macro_view $macro $corner $scope]
  }
  foreach lib [extra_views EXTRA_LIBS] {
    read_liberty {*}$scope [string map [list _slow.lib _$corner.lib] $lib]
  }
}

# The macros have one typical view. OpenSTA reads a library name once, so
# each extra corner gets a run-time copy under a name of its own.
proc macro_view {macro corner scope} {
  if {$scope eq ""} {
    return $::macro_lib($macro)
  }
  set copy $::tech_dir/lib/${macro}_$corner.lib
  if {![file exists $copy]} {
    set handle [open $::macro_lib($macro)]
    set text [read $handle]
    close $handle
    regsub {library\s*\(\s*([^)\s]+)\s*\)} $text "library (\\1_$corner)" text
    set temporary $copy.[pid]
    set handle [open $temporary w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $temporary $copy
  }
  return $copy
}

proc extra_views {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  foreach file $::env($name) {
    if {![file exists $file]} {
      flow_error "view missing: $file"
    }
  }
  return $::env($name)
}

# ---- Stage databases ------------------------------------------------------
# Hold is repaired at the fast corner too, so the later stages load both.
proc load_stage {name {corners slow}} {
  set file $::block_dir/$name.odb
  if {![file exists $file]} {
    flow_error "stage database missing: $file"
  }
  read_db $file
  if {[llength $corners] == 1} {
    read_timing_views $corners
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      read_timing_views $corner [list -corner $corner]
    }
  }
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    uplevel #0 [list source $::tech_dir/layers_$::level.tcl]
  }
  source $::tech_dir/rc.tcl
  set_dont_use $::dont_use
}

proc save_stage {name} {
  write_db $::block_dir/$name.odb
  puts "saved $::block_dir/$name.odb"
}

# ---- Constraints ----------------------------------------------------------
# Object queries are replaced while the SDC is read, so that a name or pattern
# that matches nothing stops the run instead of leaving a warning.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command args} {
  set quiet [expr {[lsearch -exact $args -quiet] >= 0}]
  set patterns {}
  set options {}
  set expect_value 0
  foreach arg $args {
    if {$expect_value} {
      lappend options $arg
      set expect_value 0
    } elseif {[string match -* $arg]} {
      lappend options $arg
      if {$arg in {-of_objects -filter -hierarchical_separator}} {
        set expect_value 1
      }
    } else {
      lappend patterns $arg
    }
  }
  set result [uplevel 1 [list ::flow_loose_$command {*}$args]]
  if {$quiet || [lsearch -exact $options -of_objects] >= 0} {
    return $result
  }
  foreach pattern [concat {*}$patterns] {
    set single [uplevel 1 [list ::flow_loose_$command -quiet {*}[lsearch -all -inline -not -exact $options -quiet] $pattern]]
    if {[llength $single] == 0} {
      flow_error "constraint matches nothing: $command $pattern"
    }
  }
  return $result
}

proc read_constraints {} {
  set sdc $::env(SDC_FILE)
  if {![file exists $sdc]} {
    flow_error "constraints missing: $sdc"
  }
  foreach command $::strict_queries {
    rename ::$command ::flow_loose_$command
    proc ::$command {args} "uplevel 1 \[list strict_query $command {*}\$args\]"
  }
  set failed [catch {uplevel #0 [list source $sdc]} message]
  foreach command $::strict_queries {
    rename ::$command {}
    rename ::flow_loose_$command ::$command
  }
  if {$failed} {
    flow_error "constraints $sdc: $message"
  }
  puts "constraints read from $sdc"
}

# ---- Port buffers ---------------------------------------------------------
# The global placer pulls an input's buffer towards its loads, which leaves
# the weak external driver on the long wire. Each input buffer is moved to its
# pin instead, and the next legalisation finds it a site.
proc pin_input_buffers {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match input* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "input buffers moved to their pins: $moved"
}
