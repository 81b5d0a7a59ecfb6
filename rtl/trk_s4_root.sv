// Square root of an energy over a record count, one result bit a cycle.
module trk_s4_root (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [16:0] mantissa,
  input  logic [4:0]  exponent,
  input  logic [13:0] count,
  output logic        done,        // root valid, until the next start
  output logic [19:0] root         // smallest of 2^20 - 1 and the largest r with r^2 x count <= mantissa x 2^(exponent + 8)
);

  logic [17:0] digits;             // radicand pairs still to enter, top first
  logic [4:0]  steps;              // pairs still to enter
  logic [3:0]  digit_steps;        // pairs of the mantissa still to enter
  logic [34:0] remainder;
  logic [33:0] partial;            // root so far times count
  logic [13:0] count_q;
  logic        saturated;
  logic        running;
  logic [37:0] shifted;
  logic [37:0] trial;
  logic [5:0]  power;
  logic [1:0]  digit;

  // An odd exponent moves one bit into the mantissa so that the radicand splits into bit pairs.
  assign power = {1'b0, exponent} + 6'd8;

  // ONE STEP
  assign digit = (digit_steps != 4'd0) ? digits[17:16] : 2'b00;
  assign shifted = {1'b0, remainder[34:0], digit};
  assign trial = shifted - {2'b00, partial, 2'b00} - 38'(count_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
    end else if (running && (steps == 5'd1)) begin
      running <= 1'b0;
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      digits <= power[0] ? {mantissa, 1'b0} : {1'b0, mantissa};
      steps <= 5'd9 + 5'(power[5:1]);
      digit_steps <= 4'd9;
      remainder <= '0;
      partial <= '0;
      count_q <= count;
      saturated <= 1'b0;
      root <= '0;
    end else if (running) begin
      digits <= {digits[15:0], 2'b00};
      steps <= steps - 5'd1;
      if (digit_steps != 4'd0) begin
        digit_steps <= digit_steps - 4'd1;
      end
      if (root[19]) begin
        saturated <= 1'b1;
      end
      if (!trial[37]) begin
        remainder <= trial[34:0];
        partial <= {partial[32:0], 1'b0} + 34'(count_q);
        root <= {root[18:0], 1'b1};
      end else begin
        remainder <= shifted[34:0];
        partial <= {partial[32:0], 1'b0};
        root <= {root[18:0], 1'b0};
      end
      if (saturated || root[19]) begin
        root <= 20'hFFFFF;
      end
    end
  end

endmodule
