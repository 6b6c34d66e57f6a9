# ===========================================================================
# write_netlist.tcl  Placed slice netlist for scan simulation
# ===========================================================================

set tech_dir $::env(TECH_DIR)
set out_dir  $::env(SCAN_DIR)

source $tech_dir/kit.tcl
set_thread_count 4

read_db $::env(SOURCE_DB)
write_verilog $out_dir/hxm_slice.v
