// ===========================================================================
// hxm_cfg_dec.sv  Configuration packet decoder
// ===========================================================================

module hxm_cfg_dec (
  input  logic        fab_cfg_valid,
  output logic        fab_cfg_ready,
  input  logic [63:0] fab_cfg_data,

  output logic        entry_valid,
  output logic [52:0] entry,
  input  logic        entry_ready
);

  localparam logic [3:0] OPCODE_WRITE     = 4'd1;
  localparam logic [3:0] OPCODE_CLEAR_ERR = 4'd2;

  logic [3:0]  opcode;
  logic [7:0]  slice_mask;
  logic [11:0] address;
  logic [31:0] data;
  logic        is_write;
  logic        is_clear;

  // ---- Packet fields -------------------------------------------------------
  assign data       = fab_cfg_data[31:0];
  assign address    = fab_cfg_data[43:32];
  assign slice_mask = fab_cfg_data[51:44];
  assign opcode     = fab_cfg_data[59:56];

  assign is_write = (opcode == OPCODE_WRITE) & (|slice_mask);
  assign is_clear = opcode == OPCODE_CLEAR_ERR;

  // ---- FIFO entry ----------------------------------------------------------
  // Packets without effect are accepted like the others and dropped here
  assign fab_cfg_ready = entry_ready;
  assign entry_valid   = fab_cfg_valid & (is_write | is_clear);
  assign entry         = {is_clear, slice_mask, address, data};

endmodule
