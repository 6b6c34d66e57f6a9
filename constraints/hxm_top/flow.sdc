# ===========================================================================
# flow.sdc  Cluster constraints for synthesis, placement and routing
# ===========================================================================

set constraints [file dirname [info script]]

set clk_period 909
set fab_period 1250
source $constraints/clocks.sdc
source $constraints/derates.sdc

# scan_en is left free here, so that the shift paths behind the forced-on
# clock gates are timed and get hold repair. Only the sign-off mode files
# hold it.
source $constraints/interfaces.sdc
source $constraints/crossings.sdc

# ---- Test inputs ----------------------------------------------------------
# scan_en changes only between shift and capture, at least one 5 ns shift
# cycle ahead of the next edge (Interface Specification, section 2.1).
# Both sign-off modes hold it, and the slices' scan_en pins, by case
# analysis, so neither times the scan_en network for setup. In this file it
# is budgeted on clk, and its setup is timed to the clk flops and clock gates
# at the functional period, which sizes its buffer tree. To the fabric
# domain's scan flops it would be a clk to fab_clk crossing against the mean
# arrival of the much later clk tree, so that setup is not timed, and only
# its hold is kept and repaired.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks fab_clk]

# The same holds for scan_en's and test_mode's setup on clk and for the chain
# ends, so they get no budget of their own here. test_mode is left free, so
# that repair builds a buffer tree for its 353 clock gate and bypass pins;
# held at 0 it would be left as one unbuffered net.
set_input_delay  {*}$clk_arrival -max 0 [get_ports {scan_en test_mode}]

# test_mode runs across the cluster into every slice and is met only at 5 ns
# in shift (the placed cluster missed setup by 65 to 152 ps on it at 909 ps).
# It never switches in functional operation, where both sign-off modes hold
# it constant, so here only its hold and its slew are repaired.
set_false_path -setup -from [get_ports test_mode]
set_input_delay  {*}$clk_arrival -max 0 [get_ports {scan_in[0:32]}]
set_output_delay {*}$clk_arrival -max 0 [get_ports {scan_out[0:32]}]
