// Adds a signed term to an energy held as a mantissa and an exponent, before normalization.
module trk_s4_energy (
  input  logic [16:0] mantissa,
  input  logic [4:0]  exponent,
  input  logic [33:0] term,          // signed, in units of the unscaled energy
  output logic [33:0] total          // new mantissa before the shift, zero when negative
);

  logic signed [34:0] half;
  logic signed [34:0] aligned;
  logic signed [34:0] sum;

  // ALIGN AND ROUND
  assign half = (exponent == 5'd0) ? 35'sd0 : (35'sd1 <<< (exponent - 5'd1));
  assign aligned = (35'(signed'(term)) + half) >>> exponent;
  assign sum = 35'(mantissa) + aligned;
  assign total = sum[34] ? 34'd0 : sum[33:0];

endmodule
