# ===========================================================================
# pdn.tcl  Cluster power grid, M8 and M9 mesh over the slices
# ===========================================================================

source flow/lib/common.tcl
source flow/hxm_top/setup.tcl
load_stage 2_2_floorplan

# ---- Supply nets ----------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Cluster grid ---------------------------------------------------------
# Rails and M5/M6 straps serve the spine, channels and edge strips. The M8 and
# M9 mesh spans the whole cluster and carries its pins; M6 and M8 both run
# east-west, so narrow M7 straps join them.
#
# Static IR: each slice draws about 114 mA through its M6 strap pins. With
# one M7 pair every 24.192 um and M8/M9 every 24.192 um the drop at the
# slices' supply reached 6.33% (VDD) and 6.65% (VSS) against the cluster's
# 2.5% share: about half on the slice's M6 strap between two M7 crossings,
# the rest in the M7 straps and the M8/M9 mesh between the bumps. So:
# - M7: three pairs in the open part of every NoC period (12.096 um), each
#   0.4 um clear of the NoC strip or the next pair. The cluster routes little
#   on M7 (2,461 um in the routed cluster, none over the slices).
# - M8 and M9: a pair every 6.048 um (a quarter of the bump columns' 24.192
#   um), at the 1.6 um width that passed the deck, 1.4 um apart. M8 and M9
#   carry no signal.
# pdngen puts a strap's centre line at the offset from the core edge, and
# each pair starts with VSS.
set dbu_um       [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set m7_track     [expr {[[[ord::get_db_tech] findLayer $noc_layer] getPitch] * $dbu_um}]
set noc_strip_um [expr {round($noc_strip_pitch_um * $noc_share / $m7_track) * $m7_track}]
set m7_width     0.544
set m7_spacing   1.000
set m7_clear     0.400
set m7_pair_um   [expr {2 * $m7_width + $m7_spacing}]
set m7_pairs     3
if {$noc_strip_um + $m7_pairs * ($m7_pair_um + $m7_clear) + $m7_clear > $noc_strip_pitch_um} {
  flow_error "$m7_pairs M7 pairs do not fit beside the NoC strip"
}
set core_edge_um [expr {[[[ord::get_db_block] getCoreArea] xMin] * $dbu_um}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch  0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch  0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.400 -offset 0.513
for {set pair 0} {$pair < $m7_pairs} {incr pair} {
  set left [expr {$noc_strip_um + $m7_clear + $pair * ($m7_pair_um + $m7_clear)}]
  set offset [expr {fmod($left + $m7_width / 2.0 - $core_edge_um + $noc_strip_pitch_um, $noc_strip_pitch_um)}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $noc_strip_pitch_um -offset [format %.3f $offset]
}
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.400 -pitch  6.048 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.400 -pitch  6.048 -offset 4.500
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- Slice grids ----------------------------------------------------------
# The M7 straps cross each slice and drop onto its M6 strap pins.
#
# The cluster grid stops at the slices' halo. With the grid's halo equal to
# the placement keep-out, the M5 straps ended on the rail of the row next to
# each slice's south and north edges (a VSS rail at y = 5.4, 197.64, 271.08
# and 463.32 um), which then had its M2 to M5 vias only in the eight channel
# and edge columns, 150 um apart, against 116 on every other rail. The cells
# of those rows drew their current along the 18 nm rail: static drop 3.33% on
# VSS at (72.5, 5.4) in top-eco-03, every point over 2.5% in the south rows.
# The grid's halo is therefore half a row short of the keep-out in y, so
# that the straps reach past the boundary rail and take its vias; they stay
# in line with the straps beyond, so no new track beside a slice pin is
# taken.
set row_um [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] * $dbu_um}]
set grid_halo_y_um [expr {$halo_y_um - $row_um / 2.0}]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -halo [list $halo_x_um $grid_halo_y_um $halo_x_um $grid_halo_y_um]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

check_supplies
save_stage 2_3_pdn
