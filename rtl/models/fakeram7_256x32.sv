// ===========================================================================
// fakeram7_256x32.sv  Table macro simulation model
// ===========================================================================

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  // The read port is unknown after a write or an idle cycle, so that a use of stale data shows as X.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

  // Write replaces the word, unknown control corrupts the array
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
    end
    else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

endmodule
