// Brings an energy total under 2^17 and gives its new exponent.
module trk_s4_normalize (
  input  logic [33:0] total,
  input  logic [4:0]  exponent,
  output logic [16:0] mantissa,
  output logic [4:0]  exponent_out
);

  logic [4:0] shift;
  logic       saturated;
  logic [4:0] exponent_at [0:17];
  logic       saturated_at [0:17];

  // EXPONENT CHOICES
  // Each possible new exponent comes from the held exponent alone, so the
  // leading one of the total only selects among them.
  always_comb begin
    for (int j = 0; j < 18; j++) begin
      saturated_at[j] = ({1'b0, exponent} + 6'(j)) > 6'd31;
      exponent_at[j] = saturated_at[j] ? 5'd31 : 5'(exponent + 5'(j));
    end
  end

  // LEADING ONE
  always_comb begin
    shift = 5'd0;
    saturated = saturated_at[0];
    exponent_out = exponent_at[0];
    for (int k = 17; k < 34; k++) begin
      if (total[k]) begin
        shift = 5'(k - 16);
        saturated = saturated_at[k - 16];
        exponent_out = exponent_at[k - 16];
      end
    end
  end

  assign mantissa = saturated ? 17'h1FFFF : 17'(total >> shift);

endmodule
