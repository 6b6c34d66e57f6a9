// ===========================================================================
// hxm_merge_arb.sv  Bank-aware choice of the next pipeline operation
// ===========================================================================

module hxm_merge_arb (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       load,

  input  logic       local_valid,
  input  logic [8:0] local_addr,
  input  logic       inbound_valid,
  input  logic [8:0] inbound_addr,
  input  logic       drain_valid,
  input  logic       drain_bank,

  input  logic       s0_valid,
  input  logic [8:0] s0_addr,
  input  logic       s1_valid,
  input  logic [8:0] s1_addr,
  input  logic       write_valid,
  input  logic       write_bank,

  output logic       local_grant,
  output logic       inbound_grant,
  output logic       drain_grant
);

  logic local_forward;
  logic inbound_forward;
  logic local_free;
  logic inbound_free;
  logic local_other;
  logic inbound_other;
  logic drain_clash;
  logic drain_yield;
  logic drain_yielded;
  logic drain_first;
  logic local_candidate;
  logic inbound_candidate;
  logic pick_inbound;
  logic inbound_older;
  logic local_waits;
  logic inbound_waits;

  // Forwarded heads skip the read
  assign local_forward   = (s0_valid && s0_addr == local_addr) || (s1_valid && s1_addr == local_addr);
  assign inbound_forward = (s0_valid && s0_addr == inbound_addr) || (s1_valid && s1_addr == inbound_addr);

  // Read slot clear of the write
  assign local_free   = local_valid && (!write_valid || local_addr[0] != write_bank || local_forward);
  assign inbound_free = inbound_valid && (!write_valid || inbound_addr[0] != write_bank || inbound_forward);

  // Heads that read the other bank from the drain
  assign local_other   = local_valid && local_addr[0] != drain_bank;
  assign inbound_other = inbound_valid && inbound_addr[0] != drain_bank;

  // A drain whose read meets the write in its slot would park that write, and
  // the next conflict on the bank would stall S1. It gives the slot to a head
  // of the other bank instead, for one cycle at most.
  assign drain_clash = write_valid && drain_bank == write_bank;
  assign drain_yield = drain_valid && drain_clash && (local_other || inbound_other) && !drain_yielded;
  assign drain_first = drain_valid && !drain_yield;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_yielded <= 1'b0;
    end
    else if (load) begin
      drain_yielded <= drain_yield;
    end
  end

  // Oldest head among the free ones
  assign local_candidate   = drain_yield ? local_other : local_free;
  assign inbound_candidate = drain_yield ? inbound_other : inbound_free;

  always_comb begin
    if (local_candidate || inbound_candidate) begin
      pick_inbound = inbound_candidate && (!local_candidate || inbound_older);
    end
    else begin
      pick_inbound = inbound_valid && (!local_valid || inbound_older);
    end
  end

  // Drains first
  assign drain_grant   = load && drain_first;
  assign inbound_grant = load && !drain_first && pick_inbound;
  assign local_grant   = load && !drain_first && !pick_inbound && local_valid;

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
