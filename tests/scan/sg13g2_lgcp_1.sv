// Cycle model of the kit's clock gate, as its Liberty statetable gives it.
module sg13g2_lgcp_1 (
  input  logic CLK,
  input  logic GATE,
  output logic GCLK
);

  logic enable;   // latch, open while CLK is low

  always_latch begin
    if (!CLK)
      enable = GATE;
  end

  assign GCLK = CLK & enable;

endmodule
