// ===========================================================================
// hxm_sat_add.sv  One 32-bit saturating adder lane
// ===========================================================================

module hxm_sat_add (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  logic [31:0] raw;
  logic        overflow;

  assign raw      = a + b;
  assign overflow = (a[31] == b[31]) && (raw[31] != a[31]);
  assign sum      = overflow ? {a[31], {31{~a[31]}}} : raw;

endmodule
