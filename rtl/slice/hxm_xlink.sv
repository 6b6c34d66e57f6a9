// ===========================================================================
// hxm_xlink.sv  Exchange link registers, outbound and inbound
// ===========================================================================

module hxm_xlink #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic                enable,

  // Outbound from the core port
  input  logic                exchange_push,
  input  logic [LANES*32-1:0] exchange_data,
  input  logic [8:0]          exchange_addr,
  input  logic [3:0]          exchange_seg,
  input  logic [2:0]          exchange_dest,
  input  logic                exchange_last,
  output logic                exchange_space,

  // Exchange out
  output logic                xo_valid,
  input  logic                xo_ready,
  output logic [LANES*32-1:0] xo_data,
  output logic [8:0]          xo_addr,
  output logic [3:0]          xo_seg,
  output logic [2:0]          xo_dest,
  output logic                xo_last,

  // Exchange in
  input  logic                xi_valid,
  output logic                xi_ready,
  input  logic [LANES*32-1:0] xi_data,
  input  logic [8:0]          xi_addr,
  input  logic [3:0]          xi_seg,
  input  logic [2:0]          xi_src,
  input  logic                xi_last,

  // Inbound head
  output logic                inbound_valid,
  output logic [LANES*32-1:0] inbound_data,
  output logic [8:0]          inbound_addr,
  output logic [3:0]          inbound_seg,
  output logic [2:0]          inbound_src,
  output logic                inbound_last,
  input  logic                inbound_grant
);

  localparam int W = LANES * 32;

  // ---- Outbound register and skid -----------------------------------------
  logic         skid_valid;
  logic [W-1:0] skid_data;
  logic [8:0]   skid_addr;
  logic [3:0]   skid_seg;
  logic [2:0]   skid_dest;
  logic         skid_last;
  logic         xo_take;
  logic         xo_load;
  logic         skid_load;

  assign exchange_space = !skid_valid;
  assign xo_take        = xo_valid && xo_ready;
  assign xo_load        = skid_valid ? xo_take : exchange_push && (!xo_valid || xo_take);
  assign skid_load      = !skid_valid && exchange_push && xo_valid && !xo_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xo_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      xo_valid   <= xo_load || (xo_valid && !xo_take);
      skid_valid <= skid_valid ? !xo_take : skid_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xo_addr <= 9'd0;
      xo_seg  <= 4'd0;
      xo_dest <= 3'd0;
      xo_last <= 1'b0;
    end
    else if (xo_load) begin
      xo_addr <= skid_valid ? skid_addr : exchange_addr;
      xo_seg  <= skid_valid ? skid_seg : exchange_seg;
      xo_dest <= skid_valid ? skid_dest : exchange_dest;
      xo_last <= skid_valid ? skid_last : exchange_last;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_addr <= exchange_addr;
      skid_seg  <= exchange_seg;
      skid_dest <= exchange_dest;
      skid_last <= exchange_last;
    end
  end

  logic xo_clk;
  logic skid_clk;

  hxm_clock_gate u_gate_xo (
    .clk         (clk),
    .enable      (xo_load),
    .test_enable (test_en),
    .gated_clk   (xo_clk)
  );

  always_ff @(posedge xo_clk) begin
    xo_data <= skid_valid ? skid_data : exchange_data;
  end

  hxm_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= exchange_data;
  end

  // ---- Inbound register and skid ------------------------------------------
  logic         spare_valid;
  logic [W-1:0] spare_data;
  logic [8:0]   spare_addr;
  logic [3:0]   spare_seg;
  logic [2:0]   spare_src;
  logic         spare_last;
  logic         xi_accept;
  logic         inbound_load;
  logic         spare_load;
  logic         spare_valid_next;

  assign xi_accept        = xi_valid && xi_ready;
  assign inbound_load     = spare_valid ? inbound_grant : xi_accept && (!inbound_valid || inbound_grant);
  assign spare_load       = !spare_valid && xi_accept && inbound_valid && !inbound_grant;
  assign spare_valid_next = spare_valid ? !inbound_grant : spare_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inbound_valid <= 1'b0;
      spare_valid   <= 1'b0;
      xi_ready      <= 1'b0;
    end
    else begin
      inbound_valid <= inbound_load || (inbound_valid && !inbound_grant);
      spare_valid   <= spare_valid_next;
      xi_ready      <= enable && !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (inbound_load) begin
      inbound_addr <= spare_valid ? spare_addr : xi_addr;
      inbound_seg  <= spare_valid ? spare_seg : xi_seg;
      inbound_src  <= spare_valid ? spare_src : xi_src;
      inbound_last <= spare_valid ? spare_last : xi_last;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_addr <= xi_addr;
      spare_seg  <= xi_seg;
      spare_src  <= xi_src;
      spare_last <= xi_last;
    end
  end

  logic inbound_clk;
  logic spare_clk;

  hxm_clock_gate u_gate_inbound (
    .clk         (clk),
    .enable      (inbound_load),
    .test_enable (test_en),
    .gated_clk   (inbound_clk)
  );

  always_ff @(posedge inbound_clk) begin
    inbound_data <= spare_valid ? spare_data : xi_data;
  end

  hxm_clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= xi_data;
  end

endmodule
