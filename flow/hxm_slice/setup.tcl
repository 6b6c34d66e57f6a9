# ===========================================================================
# setup.tcl  Slice sizes, macros and stage settings
# ===========================================================================

# ---- Outline --------------------------------------------------------------
# Width is a multiple of the site and M5 pitches (0.432 um), height of the row
# and M6 pitches (8.64 um), so that every copy lands on the cluster's tracks.
# The outline is the largest of that grid within the slice's die-area goal
# (27,426 of 27,500 um2), since the changed netlist needs more than that for
# 53% routed (Specification, section 7.1).
set die_width_um           144.288
set die_height_um          190.080
set core_margin_um           1.080
set utilization_limit_pct   53.0

# ---- Macros ---------------------------------------------------------------
set bank_master            fakeram_256x64
set table_master           fakeram7_256x32
set bank_orients           {R0 MY R0 MY}
set south_band_um           54.000
set south_band_min_um       44.000
set halo_x_um                1.512
set halo_y_um                1.080
set macro_rules            [dict create $bank_master {R0 MY} $table_master {R0}]

# ---- Scan -----------------------------------------------------------------
set scan_enable            scan_en
set scan_exclude           {}
set scan_band_um             5.400
set scan_chain_ports {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
  {scan_in[2] scan_out[2]}
  {scan_in[3] scan_out[3]}
}

# ---- Clock tree -----------------------------------------------------------
# The bank clock pins lead the median flop by this much (Specification,
# section 4).
set macro_clock_advance_ps  60

# ---- Placement ------------------------------------------------------------
set place_density            0.70
set tap_distance_um         25.0

# ---- Hold repair ----------------------------------------------------------
set hold_buffer_pct        20

# ---- Stage margins --------------------------------------------------------
# Setup slack that each stage repairs beyond the period, carried forward and
# released at detailed routing; the specification derives the figures.
set setup_margin_place_ps  50
set setup_margin_cts_ps    25
set setup_margin_grt_ps    10
