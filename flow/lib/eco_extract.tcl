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
