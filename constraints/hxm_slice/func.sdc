# ===========================================================================
# func.sdc  Slice functional mode for sign-off
# ===========================================================================

set constraints [file dirname [info script]]

set clk_period 909
source $constraints/clocks.sdc
source $constraints/derates.sdc

# ---- Test inputs ----------------------------------------------------------
# No scan shift in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

source $constraints/interfaces.sdc
