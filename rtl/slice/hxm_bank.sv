// ===========================================================================
// hxm_bank.sv  One accumulator bank of 256 entries
// ===========================================================================

module hxm_bank #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                ce,
  input  logic                we,
  input  logic [7:0]          addr,
  input  logic [LANES*32-1:0] wdata,
  output logic [LANES*32-1:0] rdata
);

  // Macro m holds lanes 2m and 2m+1
  for (genvar m = 0; m < LANES / 2; m++) begin : g_macro
    hxm_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata[64*m +: 64]),
      .rdata (rdata[64*m +: 64])
    );
  end

endmodule
