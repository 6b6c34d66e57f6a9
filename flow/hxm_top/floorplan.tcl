# ===========================================================================
# floorplan.tcl  Cluster outline, slices, NoC reservation and pins
# ===========================================================================

source flow/lib/common.tcl
source flow/hxm_top/setup.tcl
load_stage 2_1_eco

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Outline --------------------------------------------------------------
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width_um $die_height_um] \
  -core_area [list $core_margin_um $core_margin_um \
                   [expr {$die_width_um - $core_margin_um}] [expr {$die_height_um - $core_margin_um}]]
source $tech_dir/tracks.tcl
source $tech_dir/layers_$level.tcl

# ---- Slices ---------------------------------------------------------------
# Each slice is found by master and placed by the number tied on its
# slice_id pins: row r = id[2] (south row R0, north row MX), column c = id[1:0].
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set id 0
  for {set bit 0} {$bit < 3} {incr bit} {
    set net [[$inst findITerm "slice_id\[$bit\]"] getNet]
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [[[$iterm getInst] getMaster] getName]
      }
    }
    if {![regexp {^TIE(HI|LO)} $tie -> value]} {
      flow_error "[$inst getName] slice_id\[$bit\] is not tied ($tie)"
    }
    set id [expr {$id | (($value eq "HI") << $bit)}]
  }
  set row    [expr {$id >> 2}]
  set column [expr {$id & 3}]
  set x [expr {$edge_x_um + $column * ($slice_width_um + $channel_um)}]
  set y [expr {$row == 0 ? $edge_y_um : $spine_y1_um}]
  set orient [expr {$row == 0 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts [format "slice %d  %-12s %8.3f %8.3f %s" $id [$inst getName] $x $y $orient]
  incr placed
}
if {$placed != 8} {
  flow_error "expected 8 slices, placed $placed"
}
check_macros $macro_rules

# ---- NoC reservation ------------------------------------------------------
# One strip in every pitch blocks a third of the M7 tracks over the cluster.
set layer       [[ord::get_db_tech] findLayer $noc_layer]
set track_pitch [$layer getPitch]
set pitch       [expr {round($noc_strip_pitch_um * $dbu)}]
set strip       [expr {round($pitch * $noc_share / $track_pitch) * $track_pitch}]
set die_height  [[$block getDieArea] yMax]
for {set x 0} {$x + $strip <= [[$block getDieArea] xMax]} {incr x $pitch} {
  odb::dbObstruction_create $block $layer $x 0 [expr {$x + $strip}] $die_height
}

# ---- Core port pins -------------------------------------------------------
# Every core port stands on the cluster edge straight over the slice pin on
# its net, so its buffer in the edge strip has a short vertical wire on M5.
set pin_layer [[ord::get_db_tech] findLayer M5]
set pin_width [expr {double([$pin_layer getWidth]) / $dbu}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^core(\d)_} $name -> core]} {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    flow_error "port $name reaches no slice pin"
  }
  set box [$target getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {$core < 4 ? 0.0 : $die_height_um}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] \
    -pin_size [list $pin_width [expr {4 * $pin_width}]] -force_to_die_boundary
}

# ---- Fabric, clock, reset and test pins -----------------------------------
set west_pins {}
foreach bterm [$block getBTerms] {
  if {![regexp {^core\d_} [$bterm getName]]} {
    lappend west_pins [$bterm getName]
  }
}
set_io_pin_constraint -region [format "left:%.3f-%.3f" $spine_y0_um $spine_y1_um] -pin_names $west_pins
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ---- Taps and keep-outs ---------------------------------------------------
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x_um -halo_width_y $halo_y_um

save_stage 2_2_floorplan
