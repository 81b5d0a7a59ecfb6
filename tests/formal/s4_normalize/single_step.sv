// Energy update with its normalization in one step, as the S4 unit had it before the split.
module trk_s4_energy_single (
  input  logic [16:0] mantissa,
  input  logic [4:0]  exponent,
  input  logic [33:0] term,          // signed, in units of the unscaled energy
  output logic [33:0] total,         // new mantissa before the shift, zero when negative
  output logic [4:0]  shift,         // right shift that brings the total under 2^17
  output logic        saturated,     // exponent past 31, the mantissa is all ones
  output logic [4:0]  exponent_out
);

  logic signed [34:0] half;
  logic signed [34:0] aligned;
  logic signed [34:0] sum;
  logic [5:0]         exponent_sum;

  // ALIGN AND ROUND
  assign half = (exponent == 5'd0) ? 35'sd0 : (35'sd1 <<< (exponent - 5'd1));
  assign aligned = (35'(signed'(term)) + half) >>> exponent;
  assign sum = 35'(mantissa) + aligned;
  assign total = sum[34] ? 34'd0 : sum[33:0];

  // NORMALIZE
  always_comb begin
    shift = 5'd0;
    for (int k = 17; k < 34; k++) begin
      if (total[k]) begin
        shift = 5'(k - 16);
      end
    end
  end

  assign exponent_sum = {1'b0, exponent} + {1'b0, shift};
  assign saturated = exponent_sum > 6'd31;
  assign exponent_out = saturated ? 5'd31 : exponent_sum[4:0];

endmodule
