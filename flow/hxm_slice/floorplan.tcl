# ===========================================================================
# floorplan.tcl  Slice outline, bank macros, pins and taps
# ===========================================================================

source flow/lib/common.tcl
source flow/hxm_slice/setup.tcl
load_stage 2_1_eco

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Outline --------------------------------------------------------------
set core_x0 $core_margin_um
set core_y0 $core_margin_um
set core_x1 [expr {$die_width_um - $core_margin_um}]
set core_y1 [expr {$die_height_um - $core_margin_um}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width_um $die_height_um] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tech_dir/tracks.tcl
source $tech_dir/layers_$level.tcl

# ---- Bank macros ----------------------------------------------------------
# The eight bank macros are found by master. Their names differ first in the
# bank level of the hierarchy and then in the macro level, so sorting those
# two name components gives bank b and macro m without a typed list.
set bank_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend bank_insts [$inst getName]
  }
}
if {[llength $bank_insts] != 8} {
  flow_error "expected 8 $bank_master macros, found [llength $bank_insts]"
}

set paths {}
foreach name $bank_insts {
  lappend paths [split [string map {\\ ""} $name] .]
}
set differing {}
for {set depth 0} {$depth < [llength [lindex $paths 0]]} {incr depth} {
  set values [lsort -unique [lmap path $paths {lindex $path $depth}]]
  if {[llength $values] > 1} {
    lappend differing $depth
  }
}
lassign $differing bank_level macro_level
set bank_names  [lsort -dictionary -unique [lmap path $paths {lindex $path $bank_level}]]
set macro_names [lsort -dictionary -unique [lmap path $paths {lindex $path $macro_level}]]
if {[llength $bank_names] != 2 || [llength $macro_names] != 4} {
  flow_error "bank hierarchy not recognised: $bank_names / $macro_names"
}

set master   [[ord::get_db] findMaster $bank_master]
set macro_w  [expr {double([$master getWidth]) / $dbu}]
set macro_h  [expr {double([$master getHeight]) / $dbu}]
set site_w   [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set channel  [expr {floor(($core_x1 - $core_x0 - 4 * $macro_w) / 4 / $site_w) * $site_w}]
set column_x [list \
  [expr {$core_x0 + $channel}] \
  [expr {$core_x0 + $channel + $macro_w}] \
  [expr {$core_x0 + 3 * $channel + 2 * $macro_w}] \
  [expr {$core_x0 + 3 * $channel + 3 * $macro_w}]]

# Bank rows sit with their M4 pins on track. The lowest signal pin of a
# bank macro lies only 0.048 um above its edge, and the kit's M4 spacing table
# asks 0.072 um between a wide shape (the macro's obstruction) and a minimum
# wire. Where the two rows abutted, the pin of each upper macro was 0.048 um
# from the obstruction of the macro below. The rows are therefore parted by
# the shortfall rounded up to whole M4 pitches.
set m4_tracks [track_set [[ord::get_db_tech] findLayer M4] y]
set m4_first  [lindex $m4_tracks 0]
set m4_pitch  [expr {[lindex $m4_tracks 1] - $m4_first}]
set wide_spacing_dbu [expr {round(0.072 * $dbu)}]
set pin_low  ""
set pin_high ""
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$mterm getBBox]
  if {$pin_low eq "" || [$box yMin] < $pin_low} {
    set pin_low  [$box yMin]
    set pin_high [$box yMax]
  }
}
set pin_centre [expr {($pin_low + $pin_high) / 2}]
set row_gap    [expr {max(0, int(ceil(double($wide_spacing_dbu - $pin_low) / $m4_pitch))) * $m4_pitch}]
set bank_y     [expr {round(($core_y0 + $south_band_um) * $dbu)}]
set bank_y     [expr {$bank_y + (($m4_first - $bank_y - $pin_centre) % $m4_pitch + $m4_pitch) % $m4_pitch}]
set bank_row   [expr {round($macro_h * $dbu) + $row_gap}]
set bank_y     [expr {double($bank_y) / $dbu}]
set bank_row   [expr {double($bank_row) / $dbu}]
puts [format "bank rows at %.3f um, %.3f um apart (gap %.3f um, lowest pin %.3f um above the edge)" \
  $bank_y $bank_row [expr {double($row_gap) / $dbu}] [expr {double($pin_low) / $dbu}]]

foreach name $bank_insts path $paths {
  set b [lsearch -exact $bank_names  [lindex $path $bank_level]]
  set m [lsearch -exact $macro_names [lindex $path $macro_level]]
  set x [lindex $column_x $m]
  set y [expr {$bank_y + $b * $bank_row}]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $bank_orients $m]
  puts [format "bank %d macro %d  %-40s %8.3f %8.3f %s" $b $m $name $x $y [lindex $bank_orients $m]]
}

# ---- Table macro ----------------------------------------------------------
# Centred under the middle channel and four rows up, where the row and M4
# track grids meet (2.16 um), so its pins stay on track.
set table_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $table_master} {
    lappend table_insts [$inst getName]
  }
}
if {[llength $table_insts] != 1} {
  flow_error "expected one $table_master, found [llength $table_insts]"
}
set table_w [expr {double([[[ord::get_db] findMaster $table_master] getWidth]) / $dbu}]
set middle  [expr {([lindex $column_x 1] + $macro_w + [lindex $column_x 2]) / 2}]
set table_x [expr {$core_x0 + round(($middle - $table_w / 2 - $core_x0) / $site_w) * $site_w}]
set row_h   [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set table_y [expr {$core_y0 + 4 * $row_h}]
place_macro -macro_name [lindex $table_insts 0] -location [list $table_x $table_y] -orientation R0

check_macros $macro_rules

# ---- Pins -----------------------------------------------------------------
# Core ports face south and spine ports north. Each lane pair's data bits sit
# under the channel that holds that lane pair's pipeline, in bit order.
proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc pin_group {side x0 x1 names} {
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $side $x0 $x1] -pin_names $names -group -order
}

set centre_x0 [expr {[lindex $column_x 1] + $macro_w}]
set centre_x1 [lindex $column_x 2]
set table_x1  [expr {$table_x + $table_w}]
set spine_x0  [expr {$centre_x0 + 4.0}]
set spine_x1  [expr {$centre_x1 - 4.0}]

set south_regions [list \
  [list $core_x0 [lindex $column_x 1]] \
  [list [lindex $column_x 1] $centre_x0] \
  [list $centre_x1 [expr {$centre_x1 + $macro_w}]] \
  [list [lindex $column_x 3] $core_x1]]
set north_regions [list \
  [list $core_x0 [lindex $column_x 1]] \
  [list [lindex $column_x 1] $spine_x0] \
  [list $spine_x1 [expr {$centre_x1 + $macro_w}]] \
  [list [lindex $column_x 3] $core_x1]]

foreach m {0 1 2 3} south $south_regions north $north_regions {
  set low  [expr {64 * $m}]
  set high [expr {64 * $m + 63}]
  pin_group bottom {*}$south [bits core_psum_data $low $high]
  pin_group top    {*}$north [concat [bits xi_data $low $high] [bits xo_data $low $high]]
}

set core_control [concat core_psum_valid core_psum_ready [bits core_psum_addr 0 8] \
  [bits core_psum_dest 0 2] [bits core_psum_seg 0 3] core_psum_last]
set core_output  [concat core_out_valid core_out_ready [bits core_out_data 0 31] \
  [bits core_out_seg 0 3] core_out_last]
pin_group bottom $centre_x0 $table_x  $core_control
pin_group bottom $table_x1  $centre_x1 $core_output

set link_control [concat xo_valid xo_ready [bits xo_addr 0 8] [bits xo_seg 0 3] \
  [bits xo_dest 0 2] xo_last xi_valid xi_ready [bits xi_addr 0 8] [bits xi_seg 0 3] \
  [bits xi_src 0 2] xi_last]
set tokens       [concat dtk_out_valid [bits dtk_out_seg 0 3] [bits dtk_in_valid 0 4] \
  [bits dtk_in_seg 0 19]]
set service      [concat clk rst_n [bits slice_id 0 2] cfg_valid [bits cfg_addr 0 11] \
  [bits cfg_data 0 31] err scan_en test_mode [bits scan_in 0 3] [bits scan_out 0 3]]
pin_group top $spine_x0 $spine_x1 [concat $link_control $tokens $service]

place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 2.0

# ---- Edge strips ----------------------------------------------------------
# The cluster is laid out on an abstract of the globally routed slice, whose
# obstructions span the core's width, since the pins lie on the north and
# south edges only. Routing blockages on the west and east strips between
# die and core edge, on every routing layer up to the top signal layer, keep
# the slice's later detailed and ECO routes inside that span, so the
# abstract of the routed slice is the one that the cluster was laid out on.
# The abstract leaves these blockages out (abstract.tcl).
set tech      [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set die_box   [$block getDieArea]
set strips    [list [list [$die_box xMin] [expr {round($core_x0 * $dbu)}]] \
                    [list [expr {round($core_x1 * $dbu)}] [$die_box xMax]]]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  foreach strip $strips {
    lassign $strip x0 x1
    odb::dbObstruction_create $block $layer $x0 [$die_box yMin] $x1 [$die_box yMax]
  }
}
puts [format "edge strips blocked on %d routing layers up to %s" \
  [expr {[llength [$block getObstructions]] / 2}] $top_signal_layer]

# ---- Taps and keep-outs ---------------------------------------------------
# Rows within the halo of a macro are removed, which keeps cells off the
# macro pins and gives each pin room for its hold buffers.
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x_um -halo_width_y $halo_y_um

save_stage 2_2_floorplan
