// Signed 18 x 18 multiplier, split into two 18 x 9 halves and a final adder.
module trk_multiplier (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product  // a x b, two cycles after a and b
);

  logic signed [27:0] low_part;   // a x b[8:0]
  logic signed [26:0] high_part;  // a x b[17:9]

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    low_part <= a * $signed({1'b0, b[8:0]});
    high_part <= a * $signed(b[17:9]);
  end

  // FINAL ADDER
  always_ff @(posedge clk)
    product <= {{8{low_part[27]}}, low_part} + {high_part, 9'd0};

endmodule
