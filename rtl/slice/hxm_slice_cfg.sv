// ===========================================================================
// hxm_slice_cfg.sv  Slice registers and requantization table port
// ===========================================================================

module hxm_slice_cfg (
  input  logic              clk,
  input  logic              rst_n,

  // Register writes
  input  logic              cfg_valid,
  input  logic [11:0]       cfg_addr,
  input  logic [31:0]       cfg_data,

  // Segment descriptors
  output logic [15:0][8:0]  seg_base,
  output logic [15:0][9:0]  seg_len,
  output logic [15:0][5:0]  seg_expected,
  output logic [15:0][7:0]  seg_chan,
  output logic [15:0][11:0] seg_x0,
  output logic [15:0][11:0] seg_y0,
  output logic [15:0][4:0]  seg_cols,
  output logic [15:0][7:0]  seg_rows,

  // Geometry
  output logic [11:0]       width,
  output logic [11:0]       height,

  // Command
  output logic              force_valid,
  output logic [3:0]        force_seg,

  // Requantization table
  output logic              table_busy,
  input  logic              table_read,
  input  logic [7:0]        table_addr,
  output logic [29:0]       table_entry
);

  // ---- Input register -----------------------------------------------------
  logic        write_valid;
  logic [11:0] write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      write_addr <= cfg_addr;
      write_data <= cfg_data;
    end
  end

  // ---- Address decode -----------------------------------------------------
  logic descriptor_write;
  logic geometry_write;

  assign descriptor_write = write_valid && write_addr[11:6] == 6'h00;
  assign geometry_write   = write_valid && write_addr == 12'h040;
  assign force_valid      = write_valid && write_addr == 12'h041;
  assign force_seg        = write_data[3:0];
  assign table_busy       = write_valid && write_addr[11:8] == 4'h1;

  // ---- Segment descriptors ------------------------------------------------
  for (genvar s = 0; s < 16; s++) begin : g_segment
    logic selected;

    assign selected = descriptor_write && write_addr[5:2] == 4'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seg_base[s]     <= 9'd0;
        seg_len[s]      <= 10'd0;
        seg_expected[s] <= 6'd0;
        seg_chan[s]     <= 8'd0;
        seg_x0[s]       <= 12'd0;
        seg_y0[s]       <= 12'd0;
        seg_cols[s]     <= 5'd0;
        seg_rows[s]     <= 8'd0;
      end
      else if (selected) begin
        case (write_addr[1:0])
          2'd0: begin
            seg_base[s] <= write_data[8:0];
            seg_len[s]  <= write_data[25:16];
          end
          2'd1: begin
            seg_expected[s] <= write_data[5:0];
            seg_chan[s]     <= write_data[15:8];
          end
          2'd2: begin
            seg_x0[s] <= write_data[11:0];
            seg_y0[s] <= write_data[27:16];
          end
          default: begin
            seg_cols[s] <= write_data[4:0];
            seg_rows[s] <= write_data[15:8];
          end
        endcase
      end
    end
  end

  // ---- Geometry -----------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width  <= 12'd0;
      height <= 12'd0;
    end
    else if (geometry_write) begin
      width  <= write_data[11:0];
      height <= write_data[27:16];
    end
  end

  // ---- Requantization table -----------------------------------------------
  logic [31:0] table_word;

  // Bits 31:30 are reserved and are not read back
  assign table_entry = table_word[29:0];

  // A drain never reads in a write cycle, because S1 holds it while the table is busy.
  hxm_sram_256x32 u_table (
    .clk   (clk),
    .ce    (table_busy || table_read),
    .we    (table_busy),
    .addr  (table_busy ? write_addr[7:0] : table_addr),
    .wdata (write_data),
    .rdata (table_word)
  );

endmodule
