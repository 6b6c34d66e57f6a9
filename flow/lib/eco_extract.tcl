# ===========================================================================
# eco_extract.tcl  Parasitics of the filled layout for the ECO
# ===========================================================================

# Extraction rewrites every routed wire of the database that it runs on and
# drops the router's patches, so it runs in a session of its own and the ECO
# reads only the SPEF.
source flow/lib/common.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
load_stage 5_3_fix

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $block_dir/5_4_eco.input.spef
puts "parasitics written to $block_dir/5_4_eco.input.spef"

# ---- Early port registers -------------------------------------------------
# Read back at SS, the port registers more than port_window_ps ahead of
# sign-off's mean are listed for the ECO, which clocks them through a buffer.
# On slice-route-03 six link registers stood 46.2 ps ahead against the bound
# of 45.45 ps.
source flow/lib/ports.tcl
set port_window_ps 40
set data_ports [dict get {
  hxm_slice {core_* xo_* xi_* dtk_* cfg_* slice_id err}
  hxm_top   {core* fab_cfg*}
} $level]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $block_dir/5_4_eco.input.spef
set clocks [dict get {
  hxm_slice {clk}
  hxm_top   {clk fab_clk}
} $level]
set handle [open $block_dir/5_4_eco.early_clocks w]
foreach clock $clocks {
  lassign [early_port_registers $clock $data_ports $port_window_ps] mean early
  puts $handle [format "mean %s %.1f" $clock $mean]
  foreach item $early {
    puts $handle [format "%s %.1f" {*}$item]
  }
  puts [format "%s port registers more than %d ps ahead of the mean (%.1f ps): %d" $clock $port_window_ps $mean [llength $early]]
}
close $handle
