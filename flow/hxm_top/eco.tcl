# ===========================================================================
# eco.tcl  Cluster netlist edits ahead of the floorplan
# ===========================================================================

source flow/lib/common.tcl
source flow/hxm_top/setup.tcl

read_physical_views
read_timing_views
read_verilog $block_dir/1_synth.v
link_design hxm_top

# ---- Scan flops -----------------------------------------------------------
set swapped [swap_scan_flops $scan_enable $scan_exclude]
if {$swapped == 0} {
  flow_error "no flop was swapped for scan"
}

save_stage 2_1_eco
