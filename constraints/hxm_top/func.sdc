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
# Each slice takes scan_en through its own spine register, which case
# analysis does not pass, so the slice pins are held as well.
set_case_analysis 0 [get_pins {u_slice*/scan_en}]

source $constraints/interfaces.sdc
source $constraints/crossings.sdc
