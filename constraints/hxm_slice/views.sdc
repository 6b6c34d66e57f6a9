# ===========================================================================
# views.sdc  Slice clock for writing its timing views
# ===========================================================================

# No driving cell on clk and no derates here: the timing model would carry
# the driver into every arc, and the cluster applies its own derates.
set constraints [file dirname [info script]]

set clk_period 909
source $constraints/clocks.sdc
