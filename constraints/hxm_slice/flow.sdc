# ===========================================================================
# flow.sdc  Slice constraints for synthesis, placement and routing
# ===========================================================================

set constraints [file dirname [info script]]

set clk_period 909
source $constraints/clocks.sdc
source $constraints/derates.sdc

# scan_en and test_mode are left free here, so that the shift paths behind
# the forced-on clock gates are timed and get hold repair. Only the sign-off
# mode files hold them.
source $constraints/interfaces.sdc

# ---- Test inputs ----------------------------------------------------------
# scan_en and test_mode switch only in shift mode, which sign-off times at
# 5 ns. Here they are timed at the functional period only so that the shift
# paths get hold repair, so their setup budget is the spine register's own
# delay in place of the shift budget.
set_input_delay {*}$clk_arrival -max 150 [get_ports {scan_en test_mode}]
