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
# M9 mesh spans the whole cluster and carries its pins. M6 and M8 both run
# east-west, so narrow M7 straps join them. The M7 straps repeat every second
# NoC period and sit in its open part, clear of the reserved tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch  0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch  0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.000 -pitch 24.192 -offset 5.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 24.192 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 24.192 -offset 4.500
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- Slice grids ----------------------------------------------------------
# The M7 straps cross each slice and drop onto its M6 strap pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -halo [list $halo_x_um $halo_y_um $halo_x_um $halo_y_um]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

check_supplies
save_stage 2_3_pdn
