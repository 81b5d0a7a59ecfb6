// C/N0 estimate from the averaged prompt magnitudes, by base-2 logarithms.
module trk_cn0 (
  input  logic        clk,
  input  logic        load_log,  // cycle 3: averages valid
  input  logic        load,      // cycle 5: load the estimate
  input  logic [23:0] amp_i,
  input  logic [23:0] amp_q,
  output logic [7:0]  cn0        // 0.25 dB-Hz, held for four cycles
);

  logic [9:0]         log_i;
  logic [9:0]         log_q;
  logic signed [10:0] ratio;
  logic signed [12:0] scaled;
  logic signed [12:0] estimate;

  // Logarithm in 1/32 octave: leading one and the five bits below it
  function automatic logic [9:0] log2_mitchell(input logic [23:0] value);
    logic [4:0] index;
    logic [28:0] fraction;
    index = 5'd0;
    for (int i = 0; i < 24; i++)
      if (value[i])
        index = 5'(i);
    fraction = {value, 5'd0} >> index;
    return {index, fraction[4:0]};
  endfunction

  // CYCLE 3: LOGARITHMS
  always_ff @(posedge clk)
    if (load_log) begin
      log_i <= log2_mitchell(amp_i);
      log_q <= log2_mitchell(amp_q);
    end

  // CYCLE 5: RATIO IN QUARTER DECIBELS
  assign ratio = $signed({1'b0, log_i}) - $signed({1'b0, log_q});
  assign scaled = {ratio, 2'b00} - {{2{ratio[10]}}, ratio};
  assign estimate = (scaled >>> 2) + 13'sd100;

  always_ff @(posedge clk)
    if (load) begin
      if (estimate < 0)
        cn0 <= 8'd0;
      else if (estimate > 255)
        cn0 <= 8'd255;
      else
        cn0 <= estimate[7:0];
    end

endmodule
