# ===========================================================================
# func.sdc  Cluster functional mode for sign-off
# ===========================================================================

set constraints [file dirname [info script]]

set clk_period 909
set fab_period 1250
source $constraints/clocks.sdc
source $constraints/derates.sdc

# ---- Test inputs ----------------------------------------------------------
# No scan shift in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

source $constraints/interfaces.sdc
source $constraints/crossings.sdc
