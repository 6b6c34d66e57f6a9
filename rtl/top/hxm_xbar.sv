// ===========================================================================
// hxm_xbar.sv  Exchange switch, one stage per destination slice
// ===========================================================================

module hxm_xbar #(
  parameter int WIDTH = 256
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  input  logic [7:0]            xo_valid,
  output logic [7:0]            xo_ready,
  input  logic [7:0][WIDTH-1:0] xo_data,
  input  logic [7:0][8:0]       xo_addr,
  input  logic [7:0][3:0]       xo_seg,
  input  logic [7:0][2:0]       xo_dest,
  input  logic [7:0]            xo_last,

  output logic [7:0]            xi_valid,
  input  logic [7:0]            xi_ready,
  output logic [7:0][WIDTH-1:0] xi_data,
  output logic [7:0][8:0]       xi_addr,
  output logic [7:0][3:0]       xi_seg,
  output logic [7:0][2:0]       xi_src,
  output logic [7:0]            xi_last
);

  localparam int BEAT_WIDTH = WIDTH + 14;

  logic [7:0]                 offer_valid;
  logic [7:0][2:0]            offer_dest;
  logic [7:0][BEAT_WIDTH-1:0] offer_beat;
  logic [7:0][7:0]            taken_by_dest;

  // ---- Source hold registers -----------------------------------------------
  // A beat that its destination stage does not take at once waits here, and
  // the source's ready stays low until the hold register is empty again.
  for (genvar s = 0; s < 8; s++) begin : gen_source
    logic                  live;
    logic                  taken;
    logic                  hold_valid;
    logic                  hold_valid_next;
    logic                  ready_q;
    logic                  hold_clk;
    logic [2:0]            hold_dest;
    logic [BEAT_WIDTH-1:0] hold_beat;
    logic [BEAT_WIDTH-1:0] live_beat;
    logic [7:0]            taken_at;

    assign live      = xo_valid[s] & ready_q;
    assign live_beat = {xo_last[s], xo_seg[s], xo_addr[s], xo_data[s]};

    assign offer_valid[s] = hold_valid | live;
    assign offer_dest[s]  = hold_valid ? hold_dest : xo_dest[s];
    assign offer_beat[s]  = hold_valid ? hold_beat : live_beat;

    for (genvar d = 0; d < 8; d++) begin : gen_taken
      assign taken_at[d] = taken_by_dest[d][s];
    end

    assign taken = |taken_at;

    assign hold_valid_next = offer_valid[s] & ~taken;

    // ready_q equals ~hold_valid outside reset. It is a flop of its own so that
    // it can be placed at the slice pin while hold_valid stays at the muxes.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid <= 1'b0;
        ready_q    <= 1'b0;
      end else begin
        hold_valid <= hold_valid_next;
        ready_q    <= ~hold_valid_next;
      end
    end

    // Every accepted beat is written, taken or not, so the gate enable does
    // not wait for the arbitration of the destination stages.
    hxm_clock_gate u_gate (
      .clk         (clk),
      .enable      (live),
      .test_enable (test_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_dest <= xo_dest[s];
      hold_beat <= live_beat;
    end

    assign xo_ready[s] = ready_q;
  end

  // ---- Destination stages --------------------------------------------------
  for (genvar d = 0; d < 8; d++) begin : gen_dest
    localparam int ROW    = d / 4;
    localparam int COLUMN = d % 4;

    logic [4:0]                 request;
    logic [4:0]                 eligible;
    logic [4:0]                 candidates;
    logic [4:0]                 grant;
    logic [4:0]                 after_grant;
    logic [4:0]                 after_last;
    logic [4:0][BEAT_WIDTH-1:0] masked_beat;
    logic [4:0][7:0]            masked_taken;
    logic [7:0]                 source_taken;
    logic [BEAT_WIDTH-1:0]      beat;
    logic [2:0]                 position;
    logic                       load;
    logic                       capture;
    logic                       beat_clk;
    logic                       valid_q;
    logic [BEAT_WIDTH-1:0]      beat_q;
    logic [2:0]                 position_q;

    // Neighbour at each position p, as seen from this slice
    for (genvar p = 0; p < 5; p++) begin : gen_position
      localparam int SOURCE_ROW    = (p < 2) ? ROW : 1 - ROW;
      localparam int SOURCE_COLUMN = (p == 0 || p == 3) ? COLUMN - 1 :
                                     (p == 1 || p == 4) ? COLUMN + 1 : COLUMN;
      localparam int SOURCE        = SOURCE_ROW * 4 + SOURCE_COLUMN;

      if (SOURCE_COLUMN >= 0 && SOURCE_COLUMN < 4) begin : gen_link
        assign request[p]      = offer_valid[SOURCE] & (offer_dest[SOURCE] == 3'(d));
        assign masked_beat[p]  = {BEAT_WIDTH{grant[p]}} & offer_beat[SOURCE];
        assign masked_taken[p] = 8'(grant[p] & load) << SOURCE;
      end else begin : gen_absent
        assign request[p]      = 1'b0;
        assign masked_beat[p]  = '0;
        assign masked_taken[p] = '0;
      end
    end

    // Round-robin choice, starting after the last granted position
    assign eligible   = request & after_last;
    assign candidates = (|eligible) ? eligible : request;
    assign grant      = candidates & ~(candidates - 5'd1);

    assign after_grant = {|grant[3:0], |grant[2:0], |grant[1:0], grant[0], 1'b0};

    always_comb begin
      beat     = '0;
      position = '0;
      for (int p = 0; p < 5; p++) begin
        beat = beat | masked_beat[p];
        if (grant[p]) begin
          position = 3'(p);
        end
      end
    end

    always_comb begin
      source_taken = '0;
      for (int p = 0; p < 5; p++) begin
        source_taken = source_taken | masked_taken[p];
      end
    end

    assign taken_by_dest[d] = source_taken;

    // Switch register
    assign load    = ~valid_q | xi_ready[d];
    assign capture = load & (|request);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q    <= 1'b0;
        after_last <= '0;
      end else if (load) begin
        valid_q    <= |request;
        after_last <= (|request) ? after_grant : after_last;
      end
    end

    hxm_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (test_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_q     <= beat;
      position_q <= position;
    end

    assign xi_valid[d] = valid_q;
    assign xi_src[d]   = position_q;
    assign xi_last[d]  = beat_q[BEAT_WIDTH-1];
    assign xi_seg[d]   = beat_q[BEAT_WIDTH-2 -: 4];
    assign xi_addr[d]  = beat_q[WIDTH+8 -: 9];
    assign xi_data[d]  = beat_q[WIDTH-1:0];
  end

endmodule
