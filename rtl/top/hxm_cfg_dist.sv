// ===========================================================================
// hxm_cfg_dist.sv  Configuration writes to slices, error flag
// ===========================================================================

module hxm_cfg_dist (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             entry_valid,
  input  logic [52:0]      entry,
  output logic             entry_ready,

  output logic [7:0]       cfg_valid,
  output logic [7:0][11:0] cfg_addr,
  output logic [7:0][31:0] cfg_data,

  input  logic [7:0]       slice_err,
  output logic             err_irq
);

  logic        entry_valid_q;
  logic [52:0] entry_q;
  logic        is_clear;
  logic [7:0]  slice_mask;
  logic [11:0] address;
  logic [31:0] data;
  logic [7:0]  write_select;
  logic        clear_err;

  // ---- Entry register ------------------------------------------------------
  // The popped entry is registered beside the FIFO, so that the FIFO read and
  // the spread to the eight slice registers across the spine each get a cycle.
  assign entry_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      entry_q <= entry;
    end
  end

  assign is_clear   = entry_q[52];
  assign slice_mask = entry_q[51:44];
  assign address    = entry_q[43:32];
  assign data       = entry_q[31:0];

  assign write_select = {8{entry_valid_q & ~is_clear}} & slice_mask;
  assign clear_err    = entry_valid_q & is_clear;

  // ---- Slice writes --------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= write_select;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : gen_slice
    always_ff @(posedge clk) begin
      if (write_select[i]) begin
        cfg_addr[i] <= address;
        cfg_data[i] <= data;
      end
    end
  end

  // ---- Error flag ----------------------------------------------------------
  // A slice error in the same cycle as a clear leaves the flag set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_irq <= 1'b0;
    end else begin
      err_irq <= (|slice_err) | (err_irq & ~clear_err);
    end
  end

endmodule
