// ===========================================================================
// hxm_requant.sv  Requantization pipeline and output queue
// ===========================================================================

module hxm_requant #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [LANES*32-1:0] in_data,
  input  logic [LANES-1:0]    in_pad,
  input  logic [3:0]          in_seg,
  input  logic                in_last,
  input  logic [15:0]         in_scale,
  input  logic [5:0]          in_shift,
  input  logic [7:0]          in_zp,

  output logic                entry_done,

  output logic                core_out_valid,
  input  logic                core_out_ready,
  output logic [31:0]         core_out_data,
  output logic [3:0]          core_out_seg,
  output logic                core_out_last
);

  import hxm_pkg::REQUANT_CREDITS;

  localparam int BEATS         = (LANES + 3) / 4;
  localparam int SLOTS         = 4 * BEATS;
  localparam int BEAT_WIDTH    = $clog2(BEATS);
  localparam int DEPTH         = REQUANT_CREDITS * BEATS - 1;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  // ---- Input capture --------------------------------------------------------

  logic [SLOTS-1:0][31:0]           padded_data;
  logic [SLOTS-1:0]                 padded_pad;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    if (slot < LANES) begin : gen_used
      assign padded_data[slot] = in_data[32*slot +: 32];
      assign padded_pad[slot]  = in_pad[slot];
    end else begin : gen_unused
      assign padded_data[slot] = '0;
      assign padded_pad[slot]  = 1'b1;
    end
  end

  logic                             capture_busy;
  logic [BEAT_WIDTH-1:0]            capture_beat;
  logic                             capture_final;
  logic [BEATS-1:0][3:0][31:0]      capture_data;
  logic [BEATS-1:0][3:0]            capture_pad;
  logic [3:0]                       capture_seg;
  logic                             capture_last;
  logic [15:0]                      capture_scale;
  logic [5:0]                       capture_shift;
  logic [7:0]                       capture_zp;

  assign capture_final = capture_beat == BEAT_WIDTH'(BEATS - 1);

  // Beat counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
      capture_beat <= '0;
    end else if (in_valid) begin
      capture_busy <= 1'b1;
      capture_beat <= '0;
    end else if (capture_busy) begin
      capture_busy <= !capture_final;
      capture_beat <= capture_final ? '0 : capture_beat + 1'b1;
    end
  end

  // Lanes move down one beat every cycle and the multipliers read slot 0.
  // Entries come at most every BEATS cycles, which leaves the shift free to
  // run without an enable.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      capture_data <= padded_data;
      capture_pad  <= padded_pad;
    end else begin
      capture_data <= capture_data >> 128;
      capture_pad  <= capture_pad >> 4;
    end
  end

  // Entry fields
  always_ff @(posedge clk) begin
    if (in_valid) begin
      capture_seg   <= in_seg;
      capture_last  <= in_last;
      capture_scale <= in_scale;
      capture_shift <= in_shift;
      capture_zp    <= in_zp;
    end
  end

  // ---- Partial product stage ------------------------------------------------

  logic                             partial_valid;
  logic [5:0]                       partial_shift;
  logic [7:0]                       partial_zp;
  logic [3:0]                       partial_pad;
  logic [3:0]                       partial_seg;
  logic                             partial_segment_end;
  logic                             partial_entry_end;

  // Stage valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= capture_busy;
    end
  end

  // Beat fields
  always_ff @(posedge clk) begin
    partial_shift       <= capture_shift;
    partial_zp          <= capture_zp;
    partial_pad         <= capture_pad[0];
    partial_seg         <= capture_seg;
    partial_segment_end <= capture_final && capture_last;
    partial_entry_end   <= capture_final;
  end

  // ---- Product stage --------------------------------------------------------

  logic                             product_valid;
  logic [5:0]                       product_shift;
  logic [7:0]                       product_zp;
  logic [3:0]                       product_pad;
  logic [3:0]                       product_seg;
  logic                             product_segment_end;
  logic                             product_entry_end;

  // Stage valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  // Beat fields
  always_ff @(posedge clk) begin
    product_shift       <= partial_shift;
    product_zp          <= partial_zp;
    product_pad         <= partial_pad;
    product_seg         <= partial_seg;
    product_segment_end <= partial_segment_end;
    product_entry_end   <= partial_entry_end;
  end

  // ---- Rounded stage --------------------------------------------------------

  logic                             rounded_valid;
  logic [7:0]                       rounded_zp;
  logic [3:0]                       rounded_pad;
  logic [3:0]                       rounded_seg;
  logic                             rounded_segment_end;
  logic                             rounded_entry_end;

  // Stage valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= product_valid;
    end
  end

  // Beat fields
  always_ff @(posedge clk) begin
    rounded_zp          <= product_zp;
    rounded_pad         <= product_pad;
    rounded_seg         <= product_seg;
    rounded_segment_end <= product_segment_end;
    rounded_entry_end   <= product_entry_end;
  end

  // ---- Lane arithmetic ------------------------------------------------------

  logic [31:0]                      beat_data;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    hxm_requant_lane u_lane (
      .clk    (clk),
      .acc    (capture_data[0][lane]),
      .scale  (capture_scale),
      .shift  (product_shift),
      .zp     (rounded_zp),
      .pad    (rounded_pad[lane]),
      .result (beat_data[8*lane +: 8])
    );
  end

  // ---- Output queue ---------------------------------------------------------

  // The queue and the output register together hold REQUANT_CREDITS
  // entries. The readout issues a drain only against a credit, which keeps
  // the queue from overflowing while the stages above run without a stall.
  // Every beat passes through the queue, never around it, to give a fixed
  // latency and keep core_out_ready away from the arithmetic.
  logic [DEPTH-1:0][31:0]           queue_data;
  logic [DEPTH-1:0][3:0]            queue_seg;
  logic [DEPTH-1:0]                 queue_segment_end;
  logic [DEPTH-1:0]                 queue_entry_end;
  logic [POINTER_WIDTH-1:0]         write_pointer;
  logic [POINTER_WIDTH-1:0]         read_pointer;
  logic [COUNT_WIDTH-1:0]           queue_count;
  logic                             queue_empty;
  logic                             output_free;
  logic                             queue_take;

  assign queue_empty = queue_count == '0;
  assign output_free = !core_out_valid || core_out_ready;
  assign queue_take  = output_free && !queue_empty;

  // Queue storage
  always_ff @(posedge clk) begin
    if (rounded_valid) begin
      queue_data[write_pointer]        <= beat_data;
      queue_seg[write_pointer]         <= rounded_seg;
      queue_segment_end[write_pointer] <= rounded_segment_end;
      queue_entry_end[write_pointer]   <= rounded_entry_end;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (rounded_valid) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (queue_take) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      queue_count <= queue_count + COUNT_WIDTH'(rounded_valid) - COUNT_WIDTH'(queue_take);
    end
  end

  // ---- Output register ------------------------------------------------------

  logic                             output_entry_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_out_valid   <= 1'b0;
      core_out_data    <= '0;
      core_out_seg     <= '0;
      core_out_last    <= 1'b0;
      output_entry_end <= 1'b0;
    end else if (output_free) begin
      core_out_valid <= !queue_empty;
      if (!queue_empty) begin
        core_out_data    <= queue_data[read_pointer];
        core_out_seg     <= queue_seg[read_pointer];
        core_out_last    <= queue_segment_end[read_pointer];
        output_entry_end <= queue_entry_end[read_pointer];
      end
    end
  end

  // ---- Credit return --------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_done <= 1'b0;
    end else begin
      entry_done <= core_out_valid && core_out_ready && output_entry_end;
    end
  end

endmodule
