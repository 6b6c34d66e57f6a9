// ===========================================================================
// hxm_requant_lane.sv  One lane of scale, round and clamp
// ===========================================================================

module hxm_requant_lane (
  input  logic        clk,
  input  logic [31:0] acc,
  input  logic [15:0] scale,
  input  logic [5:0]  shift,
  input  logic [7:0]  zp,
  input  logic        pad,
  output logic [7:0]  result
);

  // Sums are kept to 48 bits and allowed to wrap. The exact product of a
  // signed 32-bit and an unsigned 16-bit value always fits in that width.

  // ---- Booth digits ---------------------------------------------------------

  logic [18:0]       booth_bits;
  logic [8:0]        digit_negative;
  logic [8:0][33:0]  term;

  assign booth_bits = {2'b00, scale, 1'b0};

  for (genvar j = 0; j < 9; j++) begin : gen_digit
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic [33:0] magnitude;

    assign triple            = booth_bits[2*j +: 3];
    assign one               = triple[1] ^ triple[0];
    assign two               = (triple == 3'b011) || (triple == 3'b100);
    assign digit_negative[j] = triple[2];
    assign magnitude         = one ? {acc[31], acc[31], acc} : two ? {acc[31], acc, 1'b0} : '0;
    assign term[j]           = digit_negative[j] ? ~magnitude : magnitude;
  end

  // ---- Partial product rows -------------------------------------------------

  // Each row is a 34-bit signed term with its sign extension replaced by
  // the usual constant pattern (S' S S on row 0, 1 S' above the others).
  // The +1 of a negated term goes into the empty low bits of the next row.
  // The top digit sees only scale[15] and is never negative.
  logic [8:0][47:0]  row;

  assign row[0] = {12'b0, ~term[0][33], term[0][33], term[0][33], term[0][32:0]};

  for (genvar j = 1; j < 9; j++) begin : gen_row
    assign row[j] = (48'({1'b1, ~term[j][33], term[j][32:0]}) << (2*j)) | (48'(digit_negative[j-1]) << (2*j-2));
  end

  // ---- Carry-save reduction -------------------------------------------------

  function automatic logic [47:0] majority(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic [2:0][47:0]  sum_first;
  logic [2:0][47:0]  carry_first;
  logic [1:0][47:0]  sum_second;
  logic [1:0][47:0]  carry_second;
  logic [47:0]       sum_third;
  logic [47:0]       carry_third;
  logic [47:0]       sum_fourth;
  logic [47:0]       carry_fourth;

  // Nine rows to six
  for (genvar k = 0; k < 3; k++) begin : gen_first
    assign sum_first[k]   = row[3*k] ^ row[3*k+1] ^ row[3*k+2];
    assign carry_first[k] = majority(row[3*k], row[3*k+1], row[3*k+2]) << 1;
  end

  // Six rows to four
  assign sum_second[0]   = sum_first[0] ^ carry_first[0] ^ sum_first[1];
  assign carry_second[0] = majority(sum_first[0], carry_first[0], sum_first[1]) << 1;
  assign sum_second[1]   = carry_first[1] ^ sum_first[2] ^ carry_first[2];
  assign carry_second[1] = majority(carry_first[1], sum_first[2], carry_first[2]) << 1;

  // Four rows to three
  assign sum_third       = sum_second[0] ^ carry_second[0] ^ sum_second[1];
  assign carry_third     = majority(sum_second[0], carry_second[0], sum_second[1]) << 1;

  // Three rows to two
  assign sum_fourth      = sum_third ^ carry_third ^ carry_second[1];
  assign carry_fourth    = majority(sum_third, carry_third, carry_second[1]) << 1;

  logic [47:0]       partial_sum;
  logic [47:0]       partial_carry;

  // Stage register
  always_ff @(posedge clk) begin
    partial_sum   <= sum_fourth;
    partial_carry <= carry_fourth;
  end

  // ---- Product --------------------------------------------------------------

  logic [47:0]       product;

  always_ff @(posedge clk) begin
    product <= partial_sum + partial_carry;
  end

  // ---- Round and shift ------------------------------------------------------

  // A zero is appended below the product before the shift. Bit 0 of the
  // result is then the last bit shifted out, which is the round-half-up
  // increment, and a shift of 0 leaves it clear.
  logic signed [48:0] shifted;
  logic        [47:0] quotient;
  logic               quotient_fits;
  logic        [9:0]  quotient_limited;

  assign shifted          = $signed({product, 1'b0}) >>> shift;
  assign quotient         = shifted[48:1];
  assign quotient_fits    = (&quotient[47:9]) | ~(|quotient[47:9]);
  assign quotient_limited = quotient_fits ? quotient[9:0] : {quotient[47], {9{~quotient[47]}}};

  // A quotient beyond +-511 is pinned there to keep the zero point add
  // narrow. Any zero point and increment still leave it outside the INT8
  // range, and the clamp gives the exact result.
  logic        [9:0]  rounded_quotient;
  logic               rounded_up;

  always_ff @(posedge clk) begin
    rounded_quotient <= quotient_limited;
    rounded_up       <= shifted[0];
  end

  // ---- Zero point, clamp and padding ----------------------------------------

  logic [10:0]       level;
  logic              level_fits;
  logic [7:0]        clamped;

  assign level      = {rounded_quotient[9], rounded_quotient} + {{3{zp[7]}}, zp} + {10'b0, rounded_up};
  assign level_fits = (&level[10:7]) | ~(|level[10:7]);
  assign clamped    = level_fits ? level[7:0] : {level[10], {7{~level[10]}}};
  assign result     = pad ? zp : clamped;

endmodule
