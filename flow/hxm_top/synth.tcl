# ===========================================================================
# synth.tcl  Cluster spine synthesis with slices as black boxes
# ===========================================================================

source flow/lib/synth.tcl
read_cells

# The slice is hardened on its own, so only its ports are read here
read_slang -D SYNTHESIS --top hxm_top --blackboxed-module hxm_slice {*}$::env(RTL_FILES)
hierarchy -check -top hxm_top
setattr -unset init

map_to_cells hxm_top
report_cells

# The netlist reader of the placer takes no parameters on a hard macro
setparam -unset LANES -unset W t:hxm_slice

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
