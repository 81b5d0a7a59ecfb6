// Scaled power over the power level, two quotient bits a cycle.
module trk_s4_divider (
  input  logic        clk,
  input  logic        start,      // operands valid, quotient after eight more cycles
  input  logic [14:0] scaled,     // scaled power
  input  logic [16:0] divisor,    // level in units of 2^-5, nonzero
  output logic [15:0] quotient    // scaled x 2^17 / divisor, saturated
);

  logic [16:0] remainder;
  logic [16:0] divisor_q;
  logic        overflow;
  logic [17:0] shifted_1;
  logic [17:0] trial_1;
  logic        bit_1;
  logic [16:0] partial_1;
  logic [17:0] shifted_2;
  logic [17:0] trial_2;
  logic        bit_2;
  logic [16:0] partial_2;

  // TWO RESTORING STEPS
  // The dividend is scaled x 2^17, so every bit shifted in after the first 16 is zero.
  assign shifted_1 = {remainder, 1'b0};
  assign trial_1 = shifted_1 - {1'b0, divisor_q};
  assign bit_1 = ~trial_1[17];
  assign partial_1 = bit_1 ? trial_1[16:0] : shifted_1[16:0];
  assign shifted_2 = {partial_1, 1'b0};
  assign trial_2 = shifted_2 - {1'b0, divisor_q};
  assign bit_2 = ~trial_2[17];
  assign partial_2 = bit_2 ? trial_2[16:0] : shifted_2[16:0];

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {1'b0, scaled, 1'b0};
      divisor_q <= divisor;
      overflow <= {1'b0, scaled, 1'b0} >= divisor;
      quotient <= '0;
    end else begin
      remainder <= partial_2;
      quotient <= overflow ? 16'hFFFF : {quotient[13:0], bit_1, bit_2};
    end
  end

endmodule
