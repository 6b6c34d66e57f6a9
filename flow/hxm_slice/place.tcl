# ===========================================================================
# place.tcl  Slice placement timed at the slow corner
# ===========================================================================

source flow/lib/common.tcl
source flow/hxm_slice/setup.tcl
load_stage 2_3_pdn
read_constraints

# ---- Port buffers and fanout trees ----------------------------------------
# Synthesis buffers are dropped and the resizer builds its own. It leaves nets
# driven straight from a port alone before placement and chains buffers on
# them after it, so ports get a buffer first and the scan enable a gain-based
# tree. Sizing keeps the threshold that synthesis chose, since early sizing
# otherwise moves nearly every SLVT and LVT gate to RVT.
set_opt_config -keep_sizing_vt true
remove_buffers
buffer_ports -inputs -outputs
repair_design -pre_placement

# ---- Global placement -----------------------------------------------------
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
pin_input_buffers

# ---- Scan chains ----------------------------------------------------------
set order  [gated_serpentine [scan_flops $scan_exclude] $scan_band_um]
set chains [split_even $order [llength $scan_chain_ports]]
foreach ports $scan_chain_ports flops $chains {
  stitch_chain {*}$ports $flops
}
estimate_parasitics -placement
save_stage 3_1_gpl

# ---- Electrical and setup repair ------------------------------------------
repair_design
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -setup_margin $setup_margin_place_ps
set ::stage_margin_ps $setup_margin_place_ps
global_connect

# ---- Legalisation ---------------------------------------------------------
detailed_placement
check_placement
estimate_parasitics -placement

# ---- Checks ---------------------------------------------------------------
check_constrained
check_macros $macro_rules
check_supplies

report_stage 3_place
save_stage 3_place
