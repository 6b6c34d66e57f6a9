// ===========================================================================
// hxm_merge_arb.sv  Bank-aware choice of the next accumulate
// ===========================================================================

module hxm_merge_arb (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       load,

  input  logic       local_valid,
  input  logic [8:0] local_addr,
  input  logic       inbound_valid,
  input  logic [8:0] inbound_addr,

  input  logic       s0_valid,
  input  logic [8:0] s0_addr,
  input  logic       s1_valid,
  input  logic [8:0] s1_addr,
  input  logic       write_valid,
  input  logic       write_bank,

  output logic       local_grant,
  output logic       inbound_grant
);

  logic local_skip;
  logic inbound_skip;
  logic local_free;
  logic inbound_free;
  logic pick_inbound;
  logic inbound_older;
  logic local_waits;
  logic inbound_waits;

  // Forwarded heads skip the read
  // The empty flags are left out to keep their 512-entry lookup off the
  // grants and the core port's clock gate enables. A first beat then competes
  // for a read slot it does not use, which can change the order, never a sum.
  assign local_skip   = (s0_valid && s0_addr == local_addr) || (s1_valid && s1_addr == local_addr);
  assign inbound_skip = (s0_valid && s0_addr == inbound_addr) || (s1_valid && s1_addr == inbound_addr);

  // Read slot clear of the write
  assign local_free   = local_valid && (!write_valid || local_addr[0] != write_bank || local_skip);
  assign inbound_free = inbound_valid && (!write_valid || inbound_addr[0] != write_bank || inbound_skip);

  // Oldest head among the free ones
  always_comb begin
    if (local_free || inbound_free) begin
      pick_inbound = inbound_free && (!local_free || inbound_older);
    end
    else begin
      pick_inbound = inbound_valid && (!local_valid || inbound_older);
    end
  end

  assign inbound_grant = load && pick_inbound;
  assign local_grant   = load && !pick_inbound && local_valid;

  // Head age
  assign local_waits   = local_valid && !local_grant;
  assign inbound_waits = inbound_valid && !inbound_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inbound_older <= 1'b0;
    end
    else if (inbound_waits && !local_waits) begin
      inbound_older <= 1'b1;
    end
    else if (local_waits && !inbound_waits) begin
      inbound_older <= 1'b0;
    end
  end

endmodule
