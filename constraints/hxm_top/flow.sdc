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
