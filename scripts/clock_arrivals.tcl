# ===========================================================================
# clock_arrivals.tcl  Spine and slice flop clock arrivals, one corner
# ===========================================================================

source flow/lib/common.tcl
source flow/hxm_top/setup.tcl
set corner $::env(CORNER)
set stage  $::env(STAGE)
load_stage $stage $corner
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  read_spef $block_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

# ---- Slice insertion from its view ----------------------------------------
# The slice's flops are reached at the pin arrival plus the model's
# min_clock_tree_path to max_clock_tree_path.
proc tree_path {lib type} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set pattern "timing_type : $type;\\s*cell_rise.scalar.\\s*.\\s*values..(\[0-9.\]+)"
  if {![regexp $pattern $text -> value]} {
    flow_error "no $type in $lib"
  }
  return $value
}
set view [string map [list _slow.lib _$corner.lib] [lindex $::env(EXTRA_LIBS) 0]]
set insertion_min [tree_path $view min_clock_tree_path]
set insertion_max [tree_path $view max_clock_tree_path]

proc stats {values} {
  set values [lsort -real $values]
  set count [llength $values]
  return [list $count [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end]]
}

set handle [open $::env(REPORT) w]
puts $handle "corner $corner, stage $stage, clk arrivals in ps"
puts $handle [format "%-28s %6s %8s %8s %8s" group count min median max]
set pins {}
set flops {}
for {set index 0} {$index < 8} {incr index} {
  set pin [get_property [get_pins u_slice$index/clk] arrival_max_rise]
  lappend pins $pin
  lappend flops [expr {$pin + $insertion_min}] [expr {$pin + $insertion_max}]
}
puts $handle [format "%-28s %6d %8.1f %8.1f %8.1f" "slice clock pins" {*}[stats $pins]]
puts $handle [format "%-28s %6d %8.1f %8.1f %8.1f" "slice flops (pin + view)" {*}[stats $flops]]

array set groups {}
set slews {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins u_slice*/clk]] {
  set clock [get_property $pin clocks]
  if {[llength $clock] != 1} {
    continue
  }
  lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
  set cell [get_cells -of_objects $pin]
  if {![string match SDF* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $cell]
  if {[get_full_name $clock] eq "fab_clk"} {
    set group "fab_clk flops"
  } elseif {[regexp {beat_q|position_q} $name]} {
    set group "spine flops, gated"
  } else {
    set group "spine flops, ungated"
  }
  lappend groups($group) [get_property $pin arrival_max_rise]
}
foreach group [lsort [array names groups]] {
  puts $handle [format "%-28s %6d %8.1f %8.1f %8.1f" $group {*}[stats $groups($group)]]
}

# ---- Spread and clock slew ------------------------------------------------
set registers $flops
foreach group {"spine flops, gated" "spine flops, ungated"} {
  lappend registers {*}$groups($group)
}
lassign [stats $registers] count earliest middle latest
puts $handle [format "%-28s %6s %8.1f" "clk register spread" "" [expr {$latest - $earliest}]]
set slews [lsort -real -decreasing -index 1 $slews]
set over 0
foreach item $slews {
  if {[lindex $item 1] > 60.0} {
    incr over
  }
}
puts $handle "clock pins over 60 ps: $over of [llength $slews], worst:"
foreach item [lrange $slews 0 4] {
  puts $handle [format "  %-60s %6.1f" {*}$item]
}
close $handle
puts [exec cat $::env(REPORT)]
