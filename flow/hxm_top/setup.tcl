# ===========================================================================
# setup.tcl  Cluster sizes, slice placement and stage settings
# ===========================================================================

# ---- Outline --------------------------------------------------------------
# Edge strips, channels and spine are whole multiples of the site, row and
# track pitches, so every slice copy lands on the cluster's tracks.
set slice_master     hxm_slice
set slice_width_um   144.288
set slice_height_um  190.080
set edge_x_um          6.048
set edge_y_um          6.480
set channel_um        11.664
set spine_um          75.600
set core_margin_um     1.080

set die_width_um  [expr {2 * $edge_x_um + 4 * $slice_width_um + 3 * $channel_um}]
set die_height_um [expr {2 * $edge_y_um + 2 * $slice_height_um + $spine_um}]
set spine_y0_um   [expr {$edge_y_um + $slice_height_um}]
set spine_y1_um   [expr {$spine_y0_um + $spine_um}]

# ---- Slices ---------------------------------------------------------------
set halo_x_um      1.080
set halo_y_um      1.080
set macro_rules    [dict create $slice_master {R0 MX}]

# ---- Scan -----------------------------------------------------------------
# Synchronizer flops and the slices' scan enable flops stay off the chains.
set scan_enable    scan_en
set scan_exclude   {*_sync.* *.slice_scan_en_q*}
set scan_band_um   10.800
set scan_chain_ports {
  {scan_in[32] scan_out[32] clk}
  {scan_in[33] scan_out[33] fab_clk}
}

# ---- Clock tree -----------------------------------------------------------
# Spine roots at each tap (taps) or at the trunk's first split (split). The
# split put the spine about 45 ps later against the slices at global route
# than at its tree stage (Specification, section 4.3), so the taps stay.
set spine_roots     taps

# ---- Placement ------------------------------------------------------------
set place_density   0.55
set tap_distance_um 25.0

# ---- Hold repair ----------------------------------------------------------
# The core ports' hold is counted from the mean arrival at their registers,
# which lie inside the slices and spread over the slice tree's 135 ps, so
# about 2,600 core port bits take hold buffers in the edge strips. The
# resizer's default of 20% of the instances stopped at 9,087 buffers with
# -69 ps left (RSZ-0060).
set hold_buffer_pct        45

# ---- Global routing -------------------------------------------------------
# The global router's layer assignment left the cluster's long nets on the
# low layers (M2 at 18.8% and M4 at 22.1% of their resources, M5 at 6.6% and
# M7 at 0.3% in top-grt-08), such as the switch's beat nets on 150 um of M2
# at 31 Ohm/um. Resistance-aware assignment moves critical nets to the
# lower-resistance layers: a full global-route stage on the tree of
# top-cts-19 read -18.4 ps setup and -12.9 ps hold at SS against -40.5 and
# -33.2 ps, with 907 fewer cells (trial, ninth-pass run record, section 4).
# The slice keeps the default assignment: the same trial on its tree read
# +1.1 ps against +6.0 ps once repaired.
set global_route_args      {-resistance_aware}

# ---- Stage margins --------------------------------------------------------
# Setup slack that each stage repairs beyond the period, carried forward and
# released at detailed routing; the specification derives the figures.
set setup_margin_place_ps  60
set setup_margin_cts_ps    35
set setup_margin_grt_ps    15
