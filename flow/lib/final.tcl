# ===========================================================================
# final.tcl  Routed database, netlist and extracted timing
# ===========================================================================

source flow/lib/common.tcl
source flow/$level/setup.tcl
load_stage $::env(FINAL_INPUT) {slow fast}

# ---- Names ----------------------------------------------------------------
# A net that shares its name with an instance (a slice clock delay buffer and
# its output) stops Yosys reading the final netlist, and one that keeps the
# name of a port it no longer reaches (the tie net that scan_out had before
# stitching) is written as that port, so such nets are renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name  [$net getName]
  set bterm [$block findBTerm $name]
  if {[$block findInst $name] ne "NULL" || ($bterm ne "NULL" && [$bterm getNet] ne $net)} {
    $net rename "${name}_net"
    puts "net renamed: [$net getName]"
  }
}

# ---- Results --------------------------------------------------------------
# Written before extraction, which drops the router's patches.
save_stage 6_final
write_def $block_dir/6_final.def
write_verilog $block_dir/6_final.v
write_verilog -include_pwr_gnd $block_dir/6_final_pg.v

# ---- Extraction -----------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $block_dir/6_final.spef

# ---- Routed timing --------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $block_dir/6_final.spef
}
report_stage 6_final
