# ===========================================================================
# flow.sdc  Cluster constraints for synthesis, placement and routing
# ===========================================================================

set constraints [file dirname [info script]]

set clk_period 909
set fab_period 1250
source $constraints/clocks.sdc
source $constraints/derates.sdc

# scan_en and test_mode are left free here, so that the shift paths behind
# the forced-on clock gates are timed and get hold repair. Only the sign-off
# mode files hold them.
source $constraints/interfaces.sdc
source $constraints/crossings.sdc

# ---- Test inputs into the fabric domain -----------------------------------
# scan_en and test_mode are budgeted on clk, so in this file they reach the
# fabric domain's scan flops as a clk to fab_clk crossing under the one-period
# bound, against the mean arrival of the much later clk tree. They never
# switch in functional operation, and the shift mode times them against
# fab_clk at 5 ns, so here only their hold is kept.
set_false_path -setup -from [get_ports {scan_en test_mode}] -to [get_clocks fab_clk]

# The same holds for their setup on clk, so they get no budget of their own
# here, and the spine's scan flops and gates keep the whole period.
set_input_delay {*}$clk_arrival -max 0 [get_ports {scan_en test_mode}]
