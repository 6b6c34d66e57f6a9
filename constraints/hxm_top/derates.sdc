# ===========================================================================
# derates.sdc  On-chip variation derates of the cluster
# ===========================================================================

# ---- Cells and nets -------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
