// ===========================================================================
// hxm_top.sv  Notornis-HXM cluster, eight slices and spine
// ===========================================================================

module hxm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // Core 0
  input  logic         core0_psum_valid,
  output logic         core0_psum_ready,
  input  logic [255:0] core0_psum_data,
  input  logic [8:0]   core0_psum_addr,
  input  logic [2:0]   core0_psum_dest,
  input  logic [3:0]   core0_psum_seg,
  input  logic         core0_psum_last,
  output logic         core0_out_valid,
  input  logic         core0_out_ready,
  output logic [31:0]  core0_out_data,
  output logic [3:0]   core0_out_seg,
  output logic         core0_out_last,

  // Core 1
  input  logic         core1_psum_valid,
  output logic         core1_psum_ready,
  input  logic [255:0] core1_psum_data,
  input  logic [8:0]   core1_psum_addr,
  input  logic [2:0]   core1_psum_dest,
  input  logic [3:0]   core1_psum_seg,
  input  logic         core1_psum_last,
  output logic         core1_out_valid,
  input  logic         core1_out_ready,
  output logic [31:0]  core1_out_data,
  output logic [3:0]   core1_out_seg,
  output logic         core1_out_last,

  // Core 2
  input  logic         core2_psum_valid,
  output logic         core2_psum_ready,
  input  logic [255:0] core2_psum_data,
  input  logic [8:0]   core2_psum_addr,
  input  logic [2:0]   core2_psum_dest,
  input  logic [3:0]   core2_psum_seg,
  input  logic         core2_psum_last,
  output logic         core2_out_valid,
  input  logic         core2_out_ready,
  output logic [31:0]  core2_out_data,
  output logic [3:0]   core2_out_seg,
  output logic         core2_out_last,

  // Core 3
  input  logic         core3_psum_valid,
  output logic         core3_psum_ready,
  input  logic [255:0] core3_psum_data,
  input  logic [8:0]   core3_psum_addr,
  input  logic [2:0]   core3_psum_dest,
  input  logic [3:0]   core3_psum_seg,
  input  logic         core3_psum_last,
  output logic         core3_out_valid,
  input  logic         core3_out_ready,
  output logic [31:0]  core3_out_data,
  output logic [3:0]   core3_out_seg,
  output logic         core3_out_last,

  // Core 4
  input  logic         core4_psum_valid,
  output logic         core4_psum_ready,
  input  logic [255:0] core4_psum_data,
  input  logic [8:0]   core4_psum_addr,
  input  logic [2:0]   core4_psum_dest,
  input  logic [3:0]   core4_psum_seg,
  input  logic         core4_psum_last,
  output logic         core4_out_valid,
  input  logic         core4_out_ready,
  output logic [31:0]  core4_out_data,
  output logic [3:0]   core4_out_seg,
  output logic         core4_out_last,

  // Core 5
  input  logic         core5_psum_valid,
  output logic         core5_psum_ready,
  input  logic [255:0] core5_psum_data,
  input  logic [8:0]   core5_psum_addr,
  input  logic [2:0]   core5_psum_dest,
  input  logic [3:0]   core5_psum_seg,
  input  logic         core5_psum_last,
  output logic         core5_out_valid,
  input  logic         core5_out_ready,
  output logic [31:0]  core5_out_data,
  output logic [3:0]   core5_out_seg,
  output logic         core5_out_last,

  // Core 6
  input  logic         core6_psum_valid,
  output logic         core6_psum_ready,
  input  logic [255:0] core6_psum_data,
  input  logic [8:0]   core6_psum_addr,
  input  logic [2:0]   core6_psum_dest,
  input  logic [3:0]   core6_psum_seg,
  input  logic         core6_psum_last,
  output logic         core6_out_valid,
  input  logic         core6_out_ready,
  output logic [31:0]  core6_out_data,
  output logic [3:0]   core6_out_seg,
  output logic         core6_out_last,

  // Core 7
  input  logic         core7_psum_valid,
  output logic         core7_psum_ready,
  input  logic [255:0] core7_psum_data,
  input  logic [8:0]   core7_psum_addr,
  input  logic [2:0]   core7_psum_dest,
  input  logic [3:0]   core7_psum_seg,
  input  logic         core7_psum_last,
  output logic         core7_out_valid,
  input  logic         core7_out_ready,
  output logic [31:0]  core7_out_data,
  output logic [3:0]   core7_out_seg,
  output logic         core7_out_last,

  // Configuration and status
  input  logic         fab_cfg_valid,
  output logic         fab_cfg_ready,
  input  logic [63:0]  fab_cfg_data,
  output logic         err_irq,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  localparam int WIDTH = 256;

  logic                  core_rst_n;
  logic                  spine_rst_n;
  logic [7:0]            slice_rst_n;
  logic [7:0]            slice_scan_en;
  logic                  fab_sync_rst_n;
  logic                  fab_spine_rst_n;
  logic                  test_en;

  // Exchange links
  logic [7:0]            xo_valid;
  logic [7:0]            xo_ready;
  logic [7:0][WIDTH-1:0] xo_data;
  logic [7:0][8:0]       xo_addr;
  logic [7:0][3:0]       xo_seg;
  logic [7:0][2:0]       xo_dest;
  logic [7:0]            xo_last;
  logic [7:0]            xi_valid;
  logic [7:0]            xi_ready;
  logic [7:0][WIDTH-1:0] xi_data;
  logic [7:0][8:0]       xi_addr;
  logic [7:0][3:0]       xi_seg;
  logic [7:0][2:0]       xi_src;
  logic [7:0]            xi_last;

  // Drained tokens
  logic [7:0]            dtk_out_valid;
  logic [7:0][3:0]       dtk_out_seg;
  logic [7:0][4:0]       dtk_in_valid;
  logic [7:0][19:0]      dtk_in_seg;

  // Configuration
  logic                  entry_valid;
  logic [52:0]           entry;
  logic                  entry_ready;
  logic                  core_entry_valid;
  logic [52:0]           core_entry;
  logic                  core_entry_ready;
  logic [7:0]            cfg_valid;
  logic [7:0][11:0]      cfg_addr;
  logic [7:0][31:0]      cfg_data;
  logic [7:0]            slice_err;

  // ---- Resets --------------------------------------------------------------
  hxm_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  hxm_reset_sync u_fab_reset_sync (
    .clk         (fab_clk),
    .async_rst_n (fab_rst_n),
    .rst_n       (fab_sync_rst_n)
  );

  // The spine and every slice get a reset flop of their own. The keep
  // attribute stops synthesis from merging them into one flop with a long net.
  (* keep *)
  always_ff @(posedge clk) begin
    spine_rst_n <= core_rst_n;
  end

  for (genvar i = 0; i < 8; i++) begin : gen_slice_reset
    logic slice_rst_n_q;

    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n_q <= core_rst_n;
    end

    assign slice_rst_n[i] = slice_rst_n_q;
  end

  always_ff @(posedge fab_clk) begin
    fab_spine_rst_n <= fab_sync_rst_n;
  end

  // ---- Scan enable ---------------------------------------------------------
  // Each slice's scan_en is registered beside it in the spine, because the
  // path from the west-edge pin to the far slices does not fit in one period.
  // The flops have no reset and are kept off the scan chains, to follow
  // scan_en in any state.
  for (genvar i = 0; i < 8; i++) begin : gen_slice_scan
    logic slice_scan_en_q;

    (* keep *)
    always_ff @(posedge clk) begin
      slice_scan_en_q <= scan_en;
    end

    assign slice_scan_en[i] = slice_scan_en_q;
  end

  // ---- Slices --------------------------------------------------------------
  hxm_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .slice_id         (3'd0),
    .core_psum_valid  (core0_psum_valid),
    .core_psum_ready  (core0_psum_ready),
    .core_psum_data   (core0_psum_data),
    .core_psum_addr   (core0_psum_addr),
    .core_psum_dest   (core0_psum_dest),
    .core_psum_seg    (core0_psum_seg),
    .core_psum_last   (core0_psum_last),
    .core_out_valid   (core0_out_valid),
    .core_out_ready   (core0_out_ready),
    .core_out_data    (core0_out_data),
    .core_out_seg     (core0_out_seg),
    .core_out_last    (core0_out_last),
    .xo_valid         (xo_valid[0]),
    .xo_ready         (xo_ready[0]),
    .xo_data          (xo_data[0]),
    .xo_addr          (xo_addr[0]),
    .xo_seg           (xo_seg[0]),
    .xo_dest          (xo_dest[0]),
    .xo_last          (xo_last[0]),
    .xi_valid         (xi_valid[0]),
    .xi_ready         (xi_ready[0]),
    .xi_data          (xi_data[0]),
    .xi_addr          (xi_addr[0]),
    .xi_seg           (xi_seg[0]),
    .xi_src           (xi_src[0]),
    .xi_last          (xi_last[0]),
    .dtk_out_valid    (dtk_out_valid[0]),
    .dtk_out_seg      (dtk_out_seg[0]),
    .dtk_in_valid     (dtk_in_valid[0]),
    .dtk_in_seg       (dtk_in_seg[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_addr         (cfg_addr[0]),
    .cfg_data         (cfg_data[0]),
    .err              (slice_err[0]),
    .scan_en          (slice_scan_en[0]),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  hxm_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .slice_id         (3'd1),
    .core_psum_valid  (core1_psum_valid),
    .core_psum_ready  (core1_psum_ready),
    .core_psum_data   (core1_psum_data),
    .core_psum_addr   (core1_psum_addr),
    .core_psum_dest   (core1_psum_dest),
    .core_psum_seg    (core1_psum_seg),
    .core_psum_last   (core1_psum_last),
    .core_out_valid   (core1_out_valid),
    .core_out_ready   (core1_out_ready),
    .core_out_data    (core1_out_data),
    .core_out_seg     (core1_out_seg),
    .core_out_last    (core1_out_last),
    .xo_valid         (xo_valid[1]),
    .xo_ready         (xo_ready[1]),
    .xo_data          (xo_data[1]),
    .xo_addr          (xo_addr[1]),
    .xo_seg           (xo_seg[1]),
    .xo_dest          (xo_dest[1]),
    .xo_last          (xo_last[1]),
    .xi_valid         (xi_valid[1]),
    .xi_ready         (xi_ready[1]),
    .xi_data          (xi_data[1]),
    .xi_addr          (xi_addr[1]),
    .xi_seg           (xi_seg[1]),
    .xi_src           (xi_src[1]),
    .xi_last          (xi_last[1]),
    .dtk_out_valid    (dtk_out_valid[1]),
    .dtk_out_seg      (dtk_out_seg[1]),
    .dtk_in_valid     (dtk_in_valid[1]),
    .dtk_in_seg       (dtk_in_seg[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_addr         (cfg_addr[1]),
    .cfg_data         (cfg_data[1]),
    .err              (slice_err[1]),
    .scan_en          (slice_scan_en[1]),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  hxm_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .slice_id         (3'd2),
    .core_psum_valid  (core2_psum_valid),
    .core_psum_ready  (core2_psum_ready),
    .core_psum_data   (core2_psum_data),
    .core_psum_addr   (core2_psum_addr),
    .core_psum_dest   (core2_psum_dest),
    .core_psum_seg    (core2_psum_seg),
    .core_psum_last   (core2_psum_last),
    .core_out_valid   (core2_out_valid),
    .core_out_ready   (core2_out_ready),
    .core_out_data    (core2_out_data),
    .core_out_seg     (core2_out_seg),
    .core_out_last    (core2_out_last),
    .xo_valid         (xo_valid[2]),
    .xo_ready         (xo_ready[2]),
    .xo_data          (xo_data[2]),
    .xo_addr          (xo_addr[2]),
    .xo_seg           (xo_seg[2]),
    .xo_dest          (xo_dest[2]),
    .xo_last          (xo_last[2]),
    .xi_valid         (xi_valid[2]),
    .xi_ready         (xi_ready[2]),
    .xi_data          (xi_data[2]),
    .xi_addr          (xi_addr[2]),
    .xi_seg           (xi_seg[2]),
    .xi_src           (xi_src[2]),
    .xi_last          (xi_last[2]),
    .dtk_out_valid    (dtk_out_valid[2]),
    .dtk_out_seg      (dtk_out_seg[2]),
    .dtk_in_valid     (dtk_in_valid[2]),
    .dtk_in_seg       (dtk_in_seg[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_addr         (cfg_addr[2]),
    .cfg_data         (cfg_data[2]),
    .err              (slice_err[2]),
    .scan_en          (slice_scan_en[2]),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  hxm_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .slice_id         (3'd3),
    .core_psum_valid  (core3_psum_valid),
    .core_psum_ready  (core3_psum_ready),
    .core_psum_data   (core3_psum_data),
    .core_psum_addr   (core3_psum_addr),
    .core_psum_dest   (core3_psum_dest),
    .core_psum_seg    (core3_psum_seg),
    .core_psum_last   (core3_psum_last),
    .core_out_valid   (core3_out_valid),
    .core_out_ready   (core3_out_ready),
    .core_out_data    (core3_out_data),
    .core_out_seg     (core3_out_seg),
    .core_out_last    (core3_out_last),
    .xo_valid         (xo_valid[3]),
    .xo_ready         (xo_ready[3]),
    .xo_data          (xo_data[3]),
    .xo_addr          (xo_addr[3]),
    .xo_seg           (xo_seg[3]),
    .xo_dest          (xo_dest[3]),
    .xo_last          (xo_last[3]),
    .xi_valid         (xi_valid[3]),
    .xi_ready         (xi_ready[3]),
    .xi_data          (xi_data[3]),
    .xi_addr          (xi_addr[3]),
    .xi_seg           (xi_seg[3]),
    .xi_src           (xi_src[3]),
    .xi_last          (xi_last[3]),
    .dtk_out_valid    (dtk_out_valid[3]),
    .dtk_out_seg      (dtk_out_seg[3]),
    .dtk_in_valid     (dtk_in_valid[3]),
    .dtk_in_seg       (dtk_in_seg[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_addr         (cfg_addr[3]),
    .cfg_data         (cfg_data[3]),
    .err              (slice_err[3]),
    .scan_en          (slice_scan_en[3]),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  hxm_slice u_slice4 (
    .clk              (clk),
    .rst_n            (slice_rst_n[4]),
    .slice_id         (3'd4),
    .core_psum_valid  (core4_psum_valid),
    .core_psum_ready  (core4_psum_ready),
    .core_psum_data   (core4_psum_data),
    .core_psum_addr   (core4_psum_addr),
    .core_psum_dest   (core4_psum_dest),
    .core_psum_seg    (core4_psum_seg),
    .core_psum_last   (core4_psum_last),
    .core_out_valid   (core4_out_valid),
    .core_out_ready   (core4_out_ready),
    .core_out_data    (core4_out_data),
    .core_out_seg     (core4_out_seg),
    .core_out_last    (core4_out_last),
    .xo_valid         (xo_valid[4]),
    .xo_ready         (xo_ready[4]),
    .xo_data          (xo_data[4]),
    .xo_addr          (xo_addr[4]),
    .xo_seg           (xo_seg[4]),
    .xo_dest          (xo_dest[4]),
    .xo_last          (xo_last[4]),
    .xi_valid         (xi_valid[4]),
    .xi_ready         (xi_ready[4]),
    .xi_data          (xi_data[4]),
    .xi_addr          (xi_addr[4]),
    .xi_seg           (xi_seg[4]),
    .xi_src           (xi_src[4]),
    .xi_last          (xi_last[4]),
    .dtk_out_valid    (dtk_out_valid[4]),
    .dtk_out_seg      (dtk_out_seg[4]),
    .dtk_in_valid     (dtk_in_valid[4]),
    .dtk_in_seg       (dtk_in_seg[4]),
    .cfg_valid        (cfg_valid[4]),
    .cfg_addr         (cfg_addr[4]),
    .cfg_data         (cfg_data[4]),
    .err              (slice_err[4]),
    .scan_en          (slice_scan_en[4]),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16])
  );

  hxm_slice u_slice5 (
    .clk              (clk),
    .rst_n            (slice_rst_n[5]),
    .slice_id         (3'd5),
    .core_psum_valid  (core5_psum_valid),
    .core_psum_ready  (core5_psum_ready),
    .core_psum_data   (core5_psum_data),
    .core_psum_addr   (core5_psum_addr),
    .core_psum_dest   (core5_psum_dest),
    .core_psum_seg    (core5_psum_seg),
    .core_psum_last   (core5_psum_last),
    .core_out_valid   (core5_out_valid),
    .core_out_ready   (core5_out_ready),
    .core_out_data    (core5_out_data),
    .core_out_seg     (core5_out_seg),
    .core_out_last    (core5_out_last),
    .xo_valid         (xo_valid[5]),
    .xo_ready         (xo_ready[5]),
    .xo_data          (xo_data[5]),
    .xo_addr          (xo_addr[5]),
    .xo_seg           (xo_seg[5]),
    .xo_dest          (xo_dest[5]),
    .xo_last          (xo_last[5]),
    .xi_valid         (xi_valid[5]),
    .xi_ready         (xi_ready[5]),
    .xi_data          (xi_data[5]),
    .xi_addr          (xi_addr[5]),
    .xi_seg           (xi_seg[5]),
    .xi_src           (xi_src[5]),
    .xi_last          (xi_last[5]),
    .dtk_out_valid    (dtk_out_valid[5]),
    .dtk_out_seg      (dtk_out_seg[5]),
    .dtk_in_valid     (dtk_in_valid[5]),
    .dtk_in_seg       (dtk_in_seg[5]),
    .cfg_valid        (cfg_valid[5]),
    .cfg_addr         (cfg_addr[5]),
    .cfg_data         (cfg_data[5]),
    .err              (slice_err[5]),
    .scan_en          (slice_scan_en[5]),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20])
  );

  hxm_slice u_slice6 (
    .clk              (clk),
    .rst_n            (slice_rst_n[6]),
    .slice_id         (3'd6),
    .core_psum_valid  (core6_psum_valid),
    .core_psum_ready  (core6_psum_ready),
    .core_psum_data   (core6_psum_data),
    .core_psum_addr   (core6_psum_addr),
    .core_psum_dest   (core6_psum_dest),
    .core_psum_seg    (core6_psum_seg),
    .core_psum_last   (core6_psum_last),
    .core_out_valid   (core6_out_valid),
    .core_out_ready   (core6_out_ready),
    .core_out_data    (core6_out_data),
    .core_out_seg     (core6_out_seg),
    .core_out_last    (core6_out_last),
    .xo_valid         (xo_valid[6]),
    .xo_ready         (xo_ready[6]),
    .xo_data          (xo_data[6]),
    .xo_addr          (xo_addr[6]),
    .xo_seg           (xo_seg[6]),
    .xo_dest          (xo_dest[6]),
    .xo_last          (xo_last[6]),
    .xi_valid         (xi_valid[6]),
    .xi_ready         (xi_ready[6]),
    .xi_data          (xi_data[6]),
    .xi_addr          (xi_addr[6]),
    .xi_seg           (xi_seg[6]),
    .xi_src           (xi_src[6]),
    .xi_last          (xi_last[6]),
    .dtk_out_valid    (dtk_out_valid[6]),
    .dtk_out_seg      (dtk_out_seg[6]),
    .dtk_in_valid     (dtk_in_valid[6]),
    .dtk_in_seg       (dtk_in_seg[6]),
    .cfg_valid        (cfg_valid[6]),
    .cfg_addr         (cfg_addr[6]),
    .cfg_data         (cfg_data[6]),
    .err              (slice_err[6]),
    .scan_en          (slice_scan_en[6]),
    .test_mode        (test_mode),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24])
  );

  hxm_slice u_slice7 (
    .clk              (clk),
    .rst_n            (slice_rst_n[7]),
    .slice_id         (3'd7),
    .core_psum_valid  (core7_psum_valid),
    .core_psum_ready  (core7_psum_ready),
    .core_psum_data   (core7_psum_data),
    .core_psum_addr   (core7_psum_addr),
    .core_psum_dest   (core7_psum_dest),
    .core_psum_seg    (core7_psum_seg),
    .core_psum_last   (core7_psum_last),
    .core_out_valid   (core7_out_valid),
    .core_out_ready   (core7_out_ready),
    .core_out_data    (core7_out_data),
    .core_out_seg     (core7_out_seg),
    .core_out_last    (core7_out_last),
    .xo_valid         (xo_valid[7]),
    .xo_ready         (xo_ready[7]),
    .xo_data          (xo_data[7]),
    .xo_addr          (xo_addr[7]),
    .xo_seg           (xo_seg[7]),
    .xo_dest          (xo_dest[7]),
    .xo_last          (xo_last[7]),
    .xi_valid         (xi_valid[7]),
    .xi_ready         (xi_ready[7]),
    .xi_data          (xi_data[7]),
    .xi_addr          (xi_addr[7]),
    .xi_seg           (xi_seg[7]),
    .xi_src           (xi_src[7]),
    .xi_last          (xi_last[7]),
    .dtk_out_valid    (dtk_out_valid[7]),
    .dtk_out_seg      (dtk_out_seg[7]),
    .dtk_in_valid     (dtk_in_valid[7]),
    .dtk_in_seg       (dtk_in_seg[7]),
    .cfg_valid        (cfg_valid[7]),
    .cfg_addr         (cfg_addr[7]),
    .cfg_data         (cfg_data[7]),
    .err              (slice_err[7]),
    .scan_en          (slice_scan_en[7]),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28])
  );

  // The spine chains are stitched by the flow
  assign scan_out[33:32] = 2'b00;

  // ---- Exchange switch and tokens ------------------------------------------
  assign test_en = scan_en | test_mode;

  hxm_xbar #(
    .WIDTH (WIDTH)
  ) u_xbar (
    .clk      (clk),
    .rst_n    (spine_rst_n),
    .test_en  (test_en),
    .xo_valid (xo_valid),
    .xo_ready (xo_ready),
    .xo_data  (xo_data),
    .xo_addr  (xo_addr),
    .xo_seg   (xo_seg),
    .xo_dest  (xo_dest),
    .xo_last  (xo_last),
    .xi_valid (xi_valid),
    .xi_ready (xi_ready),
    .xi_data  (xi_data),
    .xi_addr  (xi_addr),
    .xi_seg   (xi_seg),
    .xi_src   (xi_src),
    .xi_last  (xi_last)
  );

  hxm_tokens u_tokens (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .dtk_out_valid (dtk_out_valid),
    .dtk_out_seg   (dtk_out_seg),
    .dtk_in_valid  (dtk_in_valid),
    .dtk_in_seg    (dtk_in_seg)
  );

  // ---- Configuration path --------------------------------------------------
  hxm_cfg_dec u_cfg_dec (
    .fab_cfg_valid (fab_cfg_valid),
    .fab_cfg_ready (fab_cfg_ready),
    .fab_cfg_data  (fab_cfg_data),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .entry_ready   (entry_ready)
  );

  hxm_cfg_cdc u_cfg_cdc (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_spine_rst_n),
    .fab_early_rst_n (fab_sync_rst_n),
    .write_valid     (entry_valid),
    .write_data      (entry),
    .write_ready     (entry_ready),
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .early_rst_n     (core_rst_n),
    .read_valid      (core_entry_valid),
    .read_data       (core_entry),
    .read_ready      (core_entry_ready)
  );

  hxm_cfg_dist u_cfg_dist (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .entry_valid (core_entry_valid),
    .entry       (core_entry),
    .entry_ready (core_entry_ready),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .slice_err   (slice_err),
    .err_irq     (err_irq)
  );

endmodule
