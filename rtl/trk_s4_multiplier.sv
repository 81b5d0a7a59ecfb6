// Signed multiplier of the S4 unit in two pipeline stages.
module trk_s4_multiplier (
  input  logic        clk,
  input  logic [19:0] a,
  input  logic [17:0] b,
  output logic [37:0] product
);

  logic signed [29:0] low_q;
  logic signed [29:0] high_q;
  logic signed [29:0] low;
  logic signed [29:0] high;
  logic signed [37:0] sum;

  // PARTIAL PRODUCTS
  assign low = signed'(a) * signed'({1'b0, b[8:0]});
  assign high = signed'(a) * signed'(b[17:9]);

  always_ff @(posedge clk) begin
    low_q <= low;
    high_q <= high;
  end

  // FINAL SUM
  assign sum = (38'(high_q) <<< 9) + 38'(low_q);

  always_ff @(posedge clk) begin
    product <= sum;
  end

endmodule
