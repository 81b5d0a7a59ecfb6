// The S4 energy update in its single-step form and in the split form of the unit.
module energy_single (
  input  logic [16:0] mantissa,
  input  logic [4:0]  exponent,
  input  logic [33:0] term,
  output logic [16:0] mantissa_out,
  output logic [4:0]  exponent_out
);

  logic [33:0] total;
  logic [4:0]  shift;
  logic        saturated;

  trk_s4_energy_single u_single (.mantissa, .exponent, .term, .total, .shift, .saturated, .exponent_out);
  assign mantissa_out = saturated ? 17'h1FFFF : 17'(total >> shift);

endmodule

module energy_split (
  input  logic [16:0] mantissa,
  input  logic [4:0]  exponent,
  input  logic [33:0] term,
  output logic [16:0] mantissa_out,
  output logic [4:0]  exponent_out
);

  logic [33:0] total;

  trk_s4_energy u_energy (.mantissa, .exponent, .term, .total);
  trk_s4_normalize u_normalize (.total, .exponent, .mantissa(mantissa_out), .exponent_out);

endmodule
