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

# ---- Scan ports -----------------------------------------------------------
# The chains move only in shift, which times these ports at 5 ns. With
# scan_en at 0 every scan flop takes D, so no scan input reaches a functional
# register (make scan-func-proof shows it on the final netlists), and the
# tester samples scan_out only while shifting. Their setup is therefore not
# timed in this mode. Hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]
