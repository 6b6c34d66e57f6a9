// ===========================================================================
// hxm_slice.sv  Merge slice, one per core
// ===========================================================================

module hxm_slice #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          slice_id,

  // Core partial sums
  input  logic                core_psum_valid,
  output logic                core_psum_ready,
  input  logic [LANES*32-1:0] core_psum_data,
  input  logic [8:0]          core_psum_addr,
  input  logic [2:0]          core_psum_dest,
  input  logic [3:0]          core_psum_seg,
  input  logic                core_psum_last,

  // Core outputs
  output logic                core_out_valid,
  input  logic                core_out_ready,
  output logic [31:0]         core_out_data,
  output logic [3:0]          core_out_seg,
  output logic                core_out_last,

  // Exchange out
  output logic                xo_valid,
  input  logic                xo_ready,
  output logic [LANES*32-1:0] xo_data,
  output logic [8:0]          xo_addr,
  output logic [3:0]          xo_seg,
  output logic [2:0]          xo_dest,
  output logic                xo_last,

  // Exchange in
  input  logic                xi_valid,
  output logic                xi_ready,
  input  logic [LANES*32-1:0] xi_data,
  input  logic [8:0]          xi_addr,
  input  logic [3:0]          xi_seg,
  input  logic [2:0]          xi_src,
  input  logic                xi_last,

  // Drained tokens
  output logic                dtk_out_valid,
  output logic [3:0]          dtk_out_seg,
  input  logic [4:0]          dtk_in_valid,
  input  logic [19:0]         dtk_in_seg,

  // Configuration
  input  logic                cfg_valid,
  input  logic [11:0]         cfg_addr,
  input  logic [31:0]         cfg_data,

  output logic                err,

  // Test
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  localparam int W = LANES * 32;

  logic       test_en;
  logic       ready;
  logic [2:0] own_id;

  // Clock gates are forced on in shift and test mode
  assign test_en = scan_en || test_mode;

  // Scan chains are stitched in the netlist
  assign scan_out = 4'b0000;

  // The tied identity pins are registered like every other input
  always_ff @(posedge clk) begin
    own_id <= slice_id;
  end

  // ---- Registers and table ------------------------------------------------
  logic [15:0][8:0]  seg_base;
  logic [15:0][9:0]  seg_len;
  logic [15:0][5:0]  seg_expected;
  logic [15:0][7:0]  seg_chan;
  logic [15:0][11:0] seg_x0;
  logic [15:0][11:0] seg_y0;
  logic [15:0][4:0]  seg_cols;
  logic [15:0][7:0]  seg_rows;
  logic [11:0]       width;
  logic [11:0]       height;
  logic              force_valid;
  logic [3:0]        force_seg;
  logic              table_busy;
  logic              table_read;
  logic [7:0]        table_addr;
  logic [29:0]       table_entry;

  hxm_slice_cfg u_cfg (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .seg_base     (seg_base),
    .seg_len      (seg_len),
    .seg_expected (seg_expected),
    .seg_chan     (seg_chan),
    .seg_x0       (seg_x0),
    .seg_y0       (seg_y0),
    .seg_cols     (seg_cols),
    .seg_rows     (seg_rows),
    .width        (width),
    .height       (height),
    .force_valid  (force_valid),
    .force_seg    (force_seg),
    .table_busy   (table_busy),
    .table_read   (table_read),
    .table_addr   (table_addr),
    .table_entry  (table_entry)
  );

  // ---- Core port ----------------------------------------------------------
  logic         local_valid;
  logic [W-1:0] local_data;
  logic [8:0]   local_addr;
  logic [3:0]   local_seg;
  logic         local_last;
  logic         local_grant;
  logic         exchange_push;
  logic [W-1:0] exchange_data;
  logic [8:0]   exchange_addr;
  logic [3:0]   exchange_seg;
  logic [2:0]   exchange_dest;
  logic         exchange_last;
  logic         exchange_space;
  logic         dest_error;

  hxm_core_port #(
    .LANES (LANES)
  ) u_core_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .slice_id        (own_id),
    .enable          (ready),
    .core_psum_valid (core_psum_valid),
    .core_psum_ready (core_psum_ready),
    .core_psum_data  (core_psum_data),
    .core_psum_addr  (core_psum_addr),
    .core_psum_dest  (core_psum_dest),
    .core_psum_seg   (core_psum_seg),
    .core_psum_last  (core_psum_last),
    .local_valid     (local_valid),
    .local_data      (local_data),
    .local_addr      (local_addr),
    .local_seg       (local_seg),
    .local_last      (local_last),
    .local_grant     (local_grant),
    .exchange_push   (exchange_push),
    .exchange_data   (exchange_data),
    .exchange_addr   (exchange_addr),
    .exchange_seg    (exchange_seg),
    .exchange_dest   (exchange_dest),
    .exchange_last   (exchange_last),
    .exchange_space  (exchange_space),
    .dtk_in_valid    (dtk_in_valid),
    .dtk_in_seg      (dtk_in_seg),
    .own_dtk_valid   (dtk_out_valid),
    .own_dtk_seg     (dtk_out_seg),
    .dest_error      (dest_error)
  );

  // ---- Exchange links -----------------------------------------------------
  logic         inbound_valid;
  logic [W-1:0] inbound_data;
  logic [8:0]   inbound_addr;
  logic [3:0]   inbound_seg;
  logic [2:0]   inbound_src;
  logic         inbound_last;
  logic         inbound_grant;

  hxm_xlink #(
    .LANES (LANES)
  ) u_xlink (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .enable         (ready),
    .exchange_push  (exchange_push),
    .exchange_data  (exchange_data),
    .exchange_addr  (exchange_addr),
    .exchange_seg   (exchange_seg),
    .exchange_dest  (exchange_dest),
    .exchange_last  (exchange_last),
    .exchange_space (exchange_space),
    .xo_valid       (xo_valid),
    .xo_ready       (xo_ready),
    .xo_data        (xo_data),
    .xo_addr        (xo_addr),
    .xo_seg         (xo_seg),
    .xo_dest        (xo_dest),
    .xo_last        (xo_last),
    .xi_valid       (xi_valid),
    .xi_ready       (xi_ready),
    .xi_data        (xi_data),
    .xi_addr        (xi_addr),
    .xi_seg         (xi_seg),
    .xi_src         (xi_src),
    .xi_last        (xi_last),
    .inbound_valid  (inbound_valid),
    .inbound_data   (inbound_data),
    .inbound_addr   (inbound_addr),
    .inbound_seg    (inbound_seg),
    .inbound_src    (inbound_src),
    .inbound_last   (inbound_last),
    .inbound_grant  (inbound_grant)
  );

  // ---- Scoreboard and readout ---------------------------------------------
  logic        check_valid;
  logic [8:0]  check_addr;
  logic [3:0]  check_seg;
  logic        check_last;
  logic [5:0]  check_source;
  logic        check_keep;
  logic        check_error;
  logic        queue_valid;
  logic [3:0]  queue_seg;
  logic        queue_pop;
  logic        drain_valid;
  logic [8:0]  drain_addr;
  logic [3:0]  drain_seg;
  logic        drain_last;
  logic [7:0]  drain_chan;
  logic [13:0] drain_x;
  logic [13:0] drain_y;
  logic        drain_grant;
  logic        drain_check;
  logic [3:0]  drain_check_seg;
  logic        drain_check_last;
  logic        entry_done;

  hxm_scoreboard u_scoreboard (
    .clk           (clk),
    .rst_n         (rst_n),
    .seg_base      (seg_base),
    .seg_len       (seg_len),
    .seg_expected  (seg_expected),
    .check_valid   (check_valid),
    .check_addr    (check_addr),
    .check_seg     (check_seg),
    .check_last    (check_last),
    .check_source  (check_source),
    .check_keep    (check_keep),
    .check_error   (check_error),
    .drain_check      (drain_check),
    .drain_check_seg  (drain_check_seg),
    .drain_check_last (drain_check_last),
    .force_valid   (force_valid),
    .force_seg     (force_seg),
    .queue_valid   (queue_valid),
    .queue_seg     (queue_seg),
    .queue_pop     (queue_pop),
    .dtk_out_valid (dtk_out_valid),
    .dtk_out_seg   (dtk_out_seg)
  );

  hxm_readout #(
    .LANES (LANES)
  ) u_readout (
    .clk         (clk),
    .rst_n       (rst_n),
    .seg_base    (seg_base),
    .seg_len     (seg_len),
    .seg_chan    (seg_chan),
    .seg_x0      (seg_x0),
    .seg_y0      (seg_y0),
    .seg_cols    (seg_cols),
    .seg_rows    (seg_rows),
    .queue_valid (queue_valid),
    .queue_seg   (queue_seg),
    .queue_pop   (queue_pop),
    .drain_valid (drain_valid),
    .drain_addr  (drain_addr),
    .drain_seg   (drain_seg),
    .drain_last  (drain_last),
    .drain_chan  (drain_chan),
    .drain_x     (drain_x),
    .drain_y     (drain_y),
    .drain_grant (drain_grant),
    .entry_done  (entry_done)
  );

  // ---- Read-modify-write pipeline -----------------------------------------
  logic             rq_valid;
  logic [W-1:0]     rq_data;
  logic [LANES-1:0] rq_pad;
  logic [3:0]       rq_seg;
  logic             rq_last;
  logic [15:0]      rq_scale;
  logic [5:0]       rq_shift;
  logic [7:0]       rq_zp;

  hxm_rmw_pipe #(
    .LANES (LANES)
  ) u_pipe (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .local_valid   (local_valid),
    .local_data    (local_data),
    .local_addr    (local_addr),
    .local_seg     (local_seg),
    .local_last    (local_last),
    .local_grant   (local_grant),
    .inbound_valid (inbound_valid),
    .inbound_data  (inbound_data),
    .inbound_addr  (inbound_addr),
    .inbound_seg   (inbound_seg),
    .inbound_src   (inbound_src),
    .inbound_last  (inbound_last),
    .inbound_grant (inbound_grant),
    .drain_valid   (drain_valid),
    .drain_addr    (drain_addr),
    .drain_seg     (drain_seg),
    .drain_last    (drain_last),
    .drain_chan    (drain_chan),
    .drain_x       (drain_x),
    .drain_y       (drain_y),
    .drain_grant   (drain_grant),
    .check_valid   (check_valid),
    .check_addr    (check_addr),
    .check_seg     (check_seg),
    .check_last    (check_last),
    .check_source  (check_source),
    .check_keep    (check_keep),
    .drain_check      (drain_check),
    .drain_check_seg  (drain_check_seg),
    .drain_check_last (drain_check_last),
    .table_busy    (table_busy),
    .table_read    (table_read),
    .table_addr    (table_addr),
    .table_entry   (table_entry),
    .width         (width),
    .height        (height),
    .rq_valid      (rq_valid),
    .rq_data       (rq_data),
    .rq_pad        (rq_pad),
    .rq_seg        (rq_seg),
    .rq_last       (rq_last),
    .rq_scale      (rq_scale),
    .rq_shift      (rq_shift),
    .rq_zp         (rq_zp),
    .ready         (ready)
  );

  // ---- Requantization -----------------------------------------------------
  hxm_requant #(
    .LANES (LANES)
  ) u_requant (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (rq_valid),
    .in_data        (rq_data),
    .in_pad         (rq_pad),
    .in_seg         (rq_seg),
    .in_last        (rq_last),
    .in_scale       (rq_scale),
    .in_shift       (rq_shift),
    .in_zp          (rq_zp),
    .entry_done     (entry_done),
    .core_out_valid (core_out_valid),
    .core_out_ready (core_out_ready),
    .core_out_data  (core_out_data),
    .core_out_seg   (core_out_seg),
    .core_out_last  (core_out_last)
  );

  // ---- Protocol error pulse -----------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err <= 1'b0;
    end
    else begin
      err <= dest_error || check_error;
    end
  end

endmodule
