// ===========================================================================
// hxm_readout.sv  Drain sequencer over released segments
// ===========================================================================

module hxm_readout #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  // Segment descriptors
  input  logic [15:0][8:0]  seg_base,
  input  logic [15:0][9:0]  seg_len,
  input  logic [15:0][7:0]  seg_chan,
  input  logic [15:0][11:0] seg_x0,
  input  logic [15:0][11:0] seg_y0,
  input  logic [15:0][4:0]  seg_cols,
  input  logic [15:0][7:0]  seg_rows,

  // Release queue head
  input  logic              queue_valid,
  input  logic [3:0]        queue_seg,
  output logic              queue_pop,

  // Drain operation
  output logic              drain_valid,
  output logic [8:0]        drain_addr,
  output logic [3:0]        drain_seg,
  output logic              drain_last,
  output logic [7:0]        drain_chan,
  output logic [13:0]       drain_x,
  output logic [13:0]       drain_y,
  input  logic              drain_grant,

  // Requantization credit return
  input  logic              entry_done
);

  localparam int CREDITS     = hxm_pkg::REQUANT_CREDITS;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // ---- Walk state ---------------------------------------------------------
  logic        active;
  logic [3:0]  seg;
  logic [8:0]  addr;
  logic [9:0]  remaining;
  logic [4:0]  cols;
  logic [7:0]  rows;
  logic [4:0]  col;
  logic [7:0]  row;
  logic [7:0]  chan;
  logic [13:0] x0;
  logic [13:0] y0;
  logic [13:0] x;
  logic [13:0] y;

  // ---- First entry of the queue head --------------------------------------
  logic [8:0]  head_base;
  logic [9:0]  head_len;
  logic [4:0]  head_cols;
  logic [7:0]  head_rows;
  logic [13:0] head_x0;
  logic [13:0] head_y0;

  assign head_base = seg_base[queue_seg];
  assign head_len  = seg_len[queue_seg];
  assign head_x0   = 14'($signed(seg_x0[queue_seg]));
  assign head_y0   = 14'($signed(seg_y0[queue_seg]));

  // Zero columns or rows count as one
  assign head_cols = seg_cols[queue_seg] == 5'd0 ? 5'd1 : seg_cols[queue_seg];
  assign head_rows = seg_rows[queue_seg] == 8'd0 ? 8'd1 : seg_rows[queue_seg];

  // ---- Drain offer --------------------------------------------------------
  logic [CREDIT_BITS-1:0] credits;

  // A segment unconfigured after its release drains its first entry only
  always_comb begin
    if (active) begin
      drain_valid = credits != '0;
      drain_addr  = addr;
      drain_seg   = seg;
      drain_last  = remaining == 10'd1;
      drain_chan  = chan;
      drain_x     = x;
      drain_y     = y;
    end
    else begin
      drain_valid = queue_valid && credits != '0;
      drain_addr  = head_base;
      drain_seg   = queue_seg;
      drain_last  = head_len <= 10'd1;
      drain_chan  = seg_chan[queue_seg];
      drain_x     = head_x0;
      drain_y     = head_y0;
    end
  end

  assign queue_pop = drain_grant && !active;

  // ---- Next entry ---------------------------------------------------------
  logic [4:0]  step_cols;
  logic [7:0]  step_rows;
  logic [4:0]  step_col;
  logic [7:0]  step_row;
  logic [13:0] step_x0;
  logic [13:0] step_y0;
  logic        col_wrap;
  logic        row_wrap;

  assign step_cols = active ? cols : head_cols;
  assign step_rows = active ? rows : head_rows;
  assign step_col  = active ? col : 5'd0;
  assign step_row  = active ? row : 8'd0;
  assign step_x0   = active ? x0 : head_x0;
  assign step_y0   = active ? y0 : head_y0;

  assign col_wrap = step_col + 5'd1 == step_cols;
  assign row_wrap = step_row + 8'd1 == step_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end
    else if (drain_grant) begin
      active <= !drain_last;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_grant) begin
      seg       <= drain_seg;
      addr      <= drain_addr + 9'd1;
      remaining <= (active ? remaining : head_len) - 10'd1;
      cols      <= step_cols;
      rows      <= step_rows;
      x0        <= step_x0;
      y0        <= step_y0;
      col       <= col_wrap ? 5'd0 : step_col + 5'd1;
      x         <= col_wrap ? step_x0 : drain_x + 14'(LANES);
      if (col_wrap) begin
        row  <= row_wrap ? 8'd0 : step_row + 8'd1;
        y    <= row_wrap ? step_y0 : drain_y + 14'd1;
        chan <= row_wrap ? drain_chan + 8'd1 : drain_chan;
      end
      else begin
        row  <= step_row;
        y    <= drain_y;
        chan <= drain_chan;
      end
    end
  end

  // ---- Credits ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDITS);
    end
    else begin
      credits <= credits - CREDIT_BITS'(drain_grant) + CREDIT_BITS'(entry_done);
    end
  end

endmodule
