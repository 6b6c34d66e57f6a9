// ===========================================================================
// hxm_core_port.sv  Core partial-sum port, source hold and steering
// ===========================================================================

module hxm_core_port #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic [2:0]          slice_id,
  input  logic                enable,

  // Core partial sums
  input  logic                core_psum_valid,
  output logic                core_psum_ready,
  input  logic [LANES*32-1:0] core_psum_data,
  input  logic [8:0]          core_psum_addr,
  input  logic [2:0]          core_psum_dest,
  input  logic [3:0]          core_psum_seg,
  input  logic                core_psum_last,

  // Local head
  output logic                local_valid,
  output logic [LANES*32-1:0] local_data,
  output logic [8:0]          local_addr,
  output logic [3:0]          local_seg,
  output logic                local_last,
  input  logic                local_grant,

  // Exchange head
  output logic                exchange_push,
  output logic [LANES*32-1:0] exchange_data,
  output logic [8:0]          exchange_addr,
  output logic [3:0]          exchange_seg,
  output logic [2:0]          exchange_dest,
  output logic                exchange_last,
  input  logic                exchange_space,

  // Drained tokens
  input  logic [4:0]          dtk_in_valid,
  input  logic [19:0]         dtk_in_seg,
  input  logic                own_dtk_valid,
  input  logic [3:0]          own_dtk_seg,

  output logic                dest_error
);

  localparam int W = LANES * 32;

  // ---- Skid buffer --------------------------------------------------------
  logic         head_valid;
  logic [W-1:0] head_data;
  logic [8:0]   head_addr;
  logic [2:0]   head_dest;
  logic [3:0]   head_seg;
  logic         head_last;

  logic         spare_valid;
  logic [W-1:0] spare_data;
  logic [8:0]   spare_addr;
  logic [2:0]   spare_dest;
  logic [3:0]   spare_seg;
  logic         spare_last;

  logic         accept;
  logic         pop;
  logic         head_load;
  logic         spare_load;
  logic         spare_valid_next;

  assign accept     = core_psum_valid && core_psum_ready;
  assign head_load  = spare_valid ? pop : accept && (!head_valid || pop);
  assign spare_load = !spare_valid && accept && head_valid && !pop;

  always_comb begin
    if (spare_valid) begin
      spare_valid_next = !pop;
    end
    else begin
      spare_valid_next = spare_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid      <= 1'b0;
      spare_valid     <= 1'b0;
      core_psum_ready <= 1'b0;
    end
    else begin
      head_valid      <= head_load || (head_valid && !pop);
      spare_valid     <= spare_valid_next;
      core_psum_ready <= enable && !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_addr <= spare_valid ? spare_addr : core_psum_addr;
      head_dest <= spare_valid ? spare_dest : core_psum_dest;
      head_seg  <= spare_valid ? spare_seg : core_psum_seg;
      head_last <= spare_valid ? spare_last : core_psum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_addr <= core_psum_addr;
      spare_dest <= core_psum_dest;
      spare_seg  <= core_psum_seg;
      spare_last <= core_psum_last;
    end
  end

  logic head_clk;
  logic spare_clk;

  hxm_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : core_psum_data;
  end

  hxm_clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= core_psum_data;
  end

  // ---- Destination position -----------------------------------------------
  logic       same_row;
  logic [1:0] column;
  logic [1:0] dest_column;
  logic       west_exists;
  logic       east_exists;
  logic       column_west;
  logic       column_east;
  logic       column_same;
  logic [5:0] target;

  assign same_row    = head_dest[2] == slice_id[2];
  assign column      = slice_id[1:0];
  assign dest_column = head_dest[1:0];
  assign west_exists = column != 2'd0;
  assign east_exists = column != 2'd3;
  assign column_west = west_exists && dest_column == column - 2'd1;
  assign column_east = east_exists && dest_column == column + 2'd1;
  assign column_same = dest_column == column;

  // Bit 0 is the slice itself, bit 1+p the neighbour at position p
  assign target[0] = same_row && column_same;
  assign target[1] = same_row && column_west;
  assign target[2] = same_row && column_east;
  assign target[3] = !same_row && column_same;
  assign target[4] = !same_row && column_west;
  assign target[5] = !same_row && column_east;

  // ---- Sent-token bits and hold -------------------------------------------
  logic [5:0][15:0] sent;
  logic [5:0][15:0] sent_set;
  logic [5:0][15:0] sent_clear;
  logic [5:0]       sent_for_seg;
  logic             held;
  logic             leaves;

  for (genvar s = 0; s < 16; s++) begin : g_seg
    for (genvar q = 0; q < 6; q++) begin : g_target
      assign sent_set[q][s] = leaves && head_last && target[q] && head_seg == 4'(s);
    end

    // Local bits clear with this slice's own drained token
    assign sent_clear[0][s] = own_dtk_valid && own_dtk_seg == 4'(s);

    for (genvar p = 0; p < 5; p++) begin : g_position
      assign sent_clear[p+1][s] = dtk_in_valid[p] && dtk_in_seg[4*p +: 4] == 4'(s);
    end
  end

  for (genvar q = 0; q < 6; q++) begin : g_hold
    assign sent_for_seg[q] = sent[q][head_seg];
  end

  assign held = |(target & sent_for_seg);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end
    else begin
      sent <= (sent & ~sent_clear) | sent_set;
    end
  end

  // ---- Local lane ---------------------------------------------------------
  // Local beats that the pipeline does not take at once move off the head
  // into two registers, so that the beats behind them for the neighbours
  // keep moving while this slice's pipeline is busy. The second register
  // lets the head stay free through the bursts of inbound beats that
  // arrive in lockstep with this core's local ones.
  logic         head_local;
  logic         local_leaves;
  logic         lane_valid;
  logic         lane_load;
  logic [W-1:0] lane_data;
  logic [8:0]   lane_addr;
  logic [3:0]   lane_seg;
  logic         lane_last;
  logic         lane_clk;
  logic         back_valid;
  logic         back_load;
  logic [W-1:0] back_data;
  logic [8:0]   back_addr;
  logic [3:0]   back_seg;
  logic         back_last;
  logic         back_clk;

  assign head_local   = head_valid && target[0] && !held;
  assign local_leaves = head_local && (!back_valid || local_grant);
  assign lane_load    = lane_valid ? local_grant && (back_valid || head_local) : head_local && !local_grant;
  assign back_load    = head_local && lane_valid && (back_valid ? local_grant : !local_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      back_valid <= 1'b0;
    end
    else begin
      lane_valid <= lane_load || (lane_valid && !local_grant);
      back_valid <= back_load || (back_valid && !local_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (lane_load) begin
      lane_addr <= back_valid ? back_addr : head_addr;
      lane_seg  <= back_valid ? back_seg : head_seg;
      lane_last <= back_valid ? back_last : head_last;
    end
    if (back_load) begin
      back_addr <= head_addr;
      back_seg  <= head_seg;
      back_last <= head_last;
    end
  end

  hxm_clock_gate u_gate_lane (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (test_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data <= back_valid ? back_data : head_data;
  end

  hxm_clock_gate u_gate_back (
    .clk         (clk),
    .enable      (back_load),
    .test_enable (test_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_data <= head_data;
  end

  // ---- Steering -----------------------------------------------------------
  assign local_valid = lane_valid || head_local;
  assign local_data  = lane_valid ? lane_data : head_data;
  assign local_addr  = lane_valid ? lane_addr : head_addr;
  assign local_seg   = lane_valid ? lane_seg : head_seg;
  assign local_last  = lane_valid ? lane_last : head_last;

  assign exchange_push = head_valid && |target[5:1] && !held && exchange_space;
  assign exchange_data = head_data;
  assign exchange_addr = head_addr;
  assign exchange_seg  = head_seg;
  assign exchange_dest = head_dest;
  assign exchange_last = head_last;

  // A destination that is neither this slice nor a neighbour is dropped here
  assign dest_error = head_valid && target == 6'b000000;

  assign leaves = local_leaves || exchange_push;
  assign pop    = leaves || dest_error;

endmodule
