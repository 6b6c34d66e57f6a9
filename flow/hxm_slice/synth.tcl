# ===========================================================================
# synth.tcl  Slice synthesis at the slow corner
# ===========================================================================

source flow/lib/synth.tcl
read_cells

# LANES is set only by the trial synthesis of the lane count.
set lanes_override {}
if {[info exists ::env(LANES)]} {
  set lanes_override [list -G LANES=$::env(LANES)]
}
read_slang -D SYNTHESIS --top hxm_slice {*}$lanes_override {*}$::env(RTL_FILES)
hierarchy -check -top hxm_slice
setattr -unset init

map_to_cells hxm_slice
report_cells

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
