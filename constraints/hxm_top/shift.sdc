# ===========================================================================
# shift.sdc  Cluster scan shift mode for sign-off
# ===========================================================================

set constraints [file dirname [info script]]

# Both clocks shift at 5 ns and stay asynchronous, since each spine domain
# has its own chain.
set clk_period 5000
set fab_period 5000
source $constraints/clocks.sdc
source $constraints/derates.sdc

# ---- Test inputs ----------------------------------------------------------
# Every flop shifts, so the scan multiplexers select scan_in.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every clock gate open while the chains shift.
set_case_analysis 1 [get_ports test_mode]
# Each slice takes scan_en through its own spine register, which case
# analysis does not pass, so the slice pins are held as well.
set_case_analysis 1 [get_pins {u_slice*/scan_en}]

source $constraints/interfaces.sdc
source $constraints/crossings.sdc
