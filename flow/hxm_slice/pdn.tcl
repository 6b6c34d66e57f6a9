# ===========================================================================
# pdn.tcl  Slice power grid on M1 to M6
# ===========================================================================

source flow/lib/common.tcl
source flow/hxm_slice/setup.tcl
load_stage 2_2_floorplan

# ---- Supply nets ----------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Standard cell grid ---------------------------------------------------
# M6 straps are the block pins that the cluster grid lands on. M5 straps run
# across the banks as well, where they pick up the macros' M4 rails. At a
# 5.4 um M5 pitch the static drop reached 0.59% on VDD and 0.73% on VSS, in
# the centre channel beside the banks, against the slice's 0.5% share, so the
# M5 pitch is halved.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---- Macro grid -----------------------------------------------------------
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [list $bank_master $table_master] -halo [list $halo_x_um $halo_y_um $halo_x_um $halo_y_um]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies
save_stage 2_3_pdn
