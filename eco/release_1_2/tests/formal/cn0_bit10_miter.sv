// Two C/N0 estimators on the same inputs, compared once both have loaded their logarithms and then the estimate.
module cn0_bit10_miter (
  input logic        clk,
  input logic        load_log,
  input logic        load,
  input logic [23:0] amp_i,
  input logic [23:0] amp_q
);

  logic [7:0] cn0_gold;
  logic [7:0] cn0_mutant;
  logic       logged = 1'b0;
  logic       loaded = 1'b0;

  trk_cn0_gold gold (
    .clk      (clk),
    .load_log (load_log),
    .load     (load),
    .amp_i    (amp_i),
    .amp_q    (amp_q),
    .cn0      (cn0_gold)
  );

  trk_cn0_mutant mutant (
    .clk      (clk),
    .load_log (load_log),
    .load     (load),
    .amp_i    (amp_i),
    .amp_q    (amp_q),
    .cn0      (cn0_mutant)
  );

  // The registers have no reset, so the copies agree only after a load of
  // the logarithms and a later load of the estimate.
  always_ff @(posedge clk) begin
    if (load_log)
      logged <= 1'b1;
    if (load && logged)
      loaded <= 1'b1;
  end

  always_comb
    if (loaded)
      assert (cn0_gold == cn0_mutant);

endmodule
