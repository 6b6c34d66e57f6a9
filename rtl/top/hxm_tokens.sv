// ===========================================================================
// hxm_tokens.sv  Drained-token delivery to neighbour slices
// ===========================================================================

module hxm_tokens (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       dtk_out_valid,
  input  logic [7:0][3:0]  dtk_out_seg,

  output logic [7:0][4:0]  dtk_in_valid,
  output logic [7:0][19:0] dtk_in_seg
);

  for (genvar d = 0; d < 8; d++) begin : gen_dest
    localparam int ROW    = d / 4;
    localparam int COLUMN = d % 4;

    // Neighbour at each position p, as seen from this slice
    for (genvar p = 0; p < 5; p++) begin : gen_position
      localparam int SOURCE_ROW    = (p < 2) ? ROW : 1 - ROW;
      localparam int SOURCE_COLUMN = (p == 0 || p == 3) ? COLUMN - 1 :
                                     (p == 1 || p == 4) ? COLUMN + 1 : COLUMN;
      localparam int SOURCE        = SOURCE_ROW * 4 + SOURCE_COLUMN;

      if (SOURCE_COLUMN >= 0 && SOURCE_COLUMN < 4) begin : gen_link
        logic       valid_q;
        logic [3:0] seg_q;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            valid_q <= 1'b0;
          end else begin
            valid_q <= dtk_out_valid[SOURCE];
          end
        end

        always_ff @(posedge clk) begin
          seg_q <= dtk_out_seg[SOURCE];
        end

        assign dtk_in_valid[d][p]       = valid_q;
        assign dtk_in_seg[d][4*p+3:4*p] = seg_q;
      end else begin : gen_absent
        assign dtk_in_valid[d][p]       = 1'b0;
        assign dtk_in_seg[d][4*p+3:4*p] = 4'd0;
      end
    end
  end

endmodule
