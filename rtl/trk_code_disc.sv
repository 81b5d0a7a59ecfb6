// Normalized early-minus-late envelope discriminator of the code loop.
module trk_code_disc (
  input  logic               clk,
  input  logic               load,    // cycle 3: load the result
  input  logic               clear,   // force the result to zero
  input  logic signed [17:0] ei,
  input  logic signed [17:0] eq,
  input  logic signed [17:0] li,
  input  logic signed [17:0] lq,
  output logic signed [16:0] error    // 2^-16 chip, held for four cycles
);

  logic [17:0]        early;
  logic [17:0]        late;
  logic [18:0]        sum;
  logic signed [18:0] diff;
  logic [4:0]         lead;
  logic [1:0]         mantissa;
  logic signed [21:0] diff_wide;
  logic signed [21:0] scaled;
  logic [4:0]         lead_reg;
  logic signed [21:0] scaled_reg;
  logic signed [33:0] aligned;

  // Envelope hi + lo/4 + lo/8 of one arm, with one's complement magnitudes
  function automatic logic [17:0] envelope(input logic [17:0] i, input logic [17:0] q);
    logic [16:0] a;
    logic [16:0] b;
    logic [16:0] hi;
    logic [16:0] lo;
    a = i[16:0] ^ {17{i[17]}};
    b = q[16:0] ^ {17{q[17]}};
    hi = (a > b) ? a : b;
    lo = (a > b) ? b : a;
    return {1'b0, hi} + {3'd0, lo[16:2]} + {4'd0, lo[16:3]};
  endfunction

  function automatic logic [4:0] leading_one(input logic [18:0] value);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 0; i < 19; i++)
      if (value[i])
        index = 5'(i);
    return index;
  endfunction

  // CYCLE 0: ENVELOPES
  always_ff @(posedge clk) begin
    early <= envelope(ei, eq);
    late <= envelope(li, lq);
  end

  // CYCLE 1: SUM AND DIFFERENCE
  always_ff @(posedge clk) begin
    sum <= {1'b0, early} + {1'b0, late};
    diff <= $signed({1'b0, early}) - $signed({1'b0, late});
  end

  // CYCLE 2: SCALE BY THE RECIPROCAL OF THE MANTISSA
  // The scale 7, 6, 5 or 4 (in eighths) stands for 1 / (1 + m/4 + 1/8).
  assign lead = leading_one(sum);
  assign mantissa = 2'(({sum, 2'b00} >> lead));

  assign diff_wide = {{3{diff[18]}}, diff};

  always_comb begin
    case (mantissa)
      2'd0: scaled = (diff_wide <<< 3) - diff_wide;
      2'd1: scaled = (diff_wide <<< 3) - (diff_wide <<< 1);
      2'd2: scaled = (diff_wide <<< 2) + diff_wide;
      default: scaled = diff_wide <<< 2;
    endcase
  end

  always_ff @(posedge clk) begin
    lead_reg <= lead;
    scaled_reg <= scaled;
  end

  // CYCLE 3: NORMALIZE
  assign aligned = $signed({scaled_reg, 12'd0}) >>> lead_reg;

  always_ff @(posedge clk)
    if (load)
      error <= clear ? 17'sd0 : aligned[16:0];

endmodule
