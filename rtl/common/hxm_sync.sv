// ===========================================================================
// hxm_sync.sv  Two-flop synchronizer
// ===========================================================================

module hxm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // Each bit is synchronized on its own, so a bus must change one bit at a time
  always_ff @(posedge clk) begin
    first_stage <= d;
    q           <= first_stage;
  end

endmodule
