# ===========================================================================
# abstract.tcl  Cluster LEF and one corner's timing model
# ===========================================================================

source flow/lib/common.tcl
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
load_stage 6_final $corner
file mkdir $view_dir

# ---- Clocks ---------------------------------------------------------------
# Only the clocks are read, with no driving cell and no derates, since the
# model would carry the driver into every arc and the chip applies its own
# derates. The slices are timed through their own views of this corner.
set clk_period 909
set fab_period 1250
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ---- Parasitics -----------------------------------------------------------
read_spef $block_dir/6_final.spef

# ---- Views ----------------------------------------------------------------
write_timing_model -library_name hxm_top_$corner -cell_name hxm_top $view_dir/hxm_top_$corner.lib
if {$corner ne "slow"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $view_dir/hxm_top.lef

# ---- NoC strips -----------------------------------------------------------
# The abstract obstructs the whole of every occupied layer, the NoC strips
# included, so the M7 obstruction is cut into the pieces between the strips,
# which the chip routes through.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strips {}
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $noc_layer} {
    lappend strips [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set strips [lsort -real -index 0 $strips]
if {[llength $strips] == 0} {
  flow_error "no $noc_layer blockages for the NoC"
}

set handle [open $view_dir/hxm_top.lef]
set lef [read $handle]
close $handle
set pattern "LAYER $noc_layer ;\n\\s*RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;"
if {![regexp $pattern $lef whole x0 y0 x1 y1]} {
  flow_error "no single $noc_layer obstruction in the abstract"
}
set pieces "LAYER $noc_layer ;"
set left $x0
foreach strip $strips {
  lassign $strip start end
  if {$start > $left} {
    append pieces "\n     RECT  $left $y0 [expr {min($start, $x1)}] $y1 ;"
  }
  set left [expr {max($left, $end)}]
}
if {$left < $x1} {
  append pieces "\n     RECT  $left $y0 $x1 $y1 ;"
}
set handle [open $view_dir/hxm_top.lef w]
puts -nonewline $handle [string map [list $whole $pieces] $lef]
close $handle
puts "$noc_layer obstruction cut around [llength $strips] NoC strips"
