# ===========================================================================
# place.tcl  Cluster placement timed at the slow corner
# ===========================================================================

source flow/lib/common.tcl
source flow/hxm_top/setup.tcl
load_stage 2_3_pdn
read_constraints

# ---- Port buffers and fanout trees ----------------------------------------
# Each core port gets its one buffer here, which global placement puts in the
# edge strip between the port and its slice pin.
set_opt_config -keep_sizing_vt true
remove_buffers
buffer_ports -inputs -outputs
repair_design -pre_placement

# ---- Global placement -----------------------------------------------------
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ---- Scan chains ----------------------------------------------------------
# One spine chain for each clock domain.
set flops [scan_flops $scan_exclude]
foreach chain $scan_chain_ports {
  lassign $chain in_port out_port clock
  set domain {}
  foreach inst $flops {
    if {[clock_source $inst] eq $clock} {
      lappend domain $inst
    }
  }
  stitch_chain $in_port $out_port [gated_serpentine $domain $scan_band_um]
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
