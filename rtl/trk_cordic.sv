// Costas arctangent of the prompt vector by ten CORDIC vectoring iterations.
module trk_cordic (
  input  logic               clk,
  input  logic               first,   // cycle 0 of a pass: load the prompt vector
  input  logic [1:0]         step,    // cycle of the pass, 0 to 3
  input  logic               last,    // cycle 4: load the angle
  input  logic               clear,   // force the angle to zero
  input  logic signed [17:0] pi,
  input  logic signed [17:0] pq,
  output logic signed [15:0] angle    // 2^-16 cycle, held for four cycles
);

  logic signed [19:0] x_start;
  logic signed [19:0] y_start;
  logic signed [15:0] z_start;
  logic signed [19:0] x_mid;
  logic signed [19:0] y_mid;
  logic signed [15:0] z_mid;
  logic signed [19:0] x_end;
  logic signed [19:0] y_end;
  logic signed [15:0] z_end;
  logic signed [19:0] x_reg;
  logic signed [19:0] y_reg;
  logic signed [15:0] z_reg;
  logic [2:0]         shift_first;
  logic [2:0]         shift_second;
  logic signed [15:0] atan_first;
  logic signed [15:0] atan_second;
  logic signed [17:0] costas_i;
  logic signed [17:0] costas_q;
  logic signed [19:0] y_eight;
  logic signed [15:0] z_eight;
  logic signed [15:0] z_nine;

  // COSTAS INVERSION
  // A negative prompt I inverts both components (-x - 1), which needs no carry chain.
  assign costas_i = pi ^ {18{pi[17]}};
  assign costas_q = pq ^ {18{pi[17]}};

  // SHARED STAGE, TWO ITERATIONS PER CYCLE
  assign x_start = first ? {{2{costas_i[17]}}, costas_i} : x_reg;
  assign y_start = first ? {{2{costas_q[17]}}, costas_q} : y_reg;
  assign z_start = first ? 16'sd0 : z_reg;
  assign shift_first = {step, 1'b0};
  assign shift_second = {step, 1'b1};

  always_comb begin
    case (step)
      2'd0: atan_first = 16'sd8192;
      2'd1: atan_first = 16'sd2555;
      2'd2: atan_first = 16'sd651;
      default: atan_first = 16'sd163;
    endcase
  end

  always_comb begin
    case (step)
      2'd0: atan_second = 16'sd4836;
      2'd1: atan_second = 16'sd1297;
      2'd2: atan_second = 16'sd326;
      default: atan_second = 16'sd81;
    endcase
  end

  always_comb begin
    if (!y_start[19]) begin
      x_mid = x_start + (y_start >>> shift_first);
      y_mid = y_start - (x_start >>> shift_first);
      z_mid = z_start + atan_first;
    end else begin
      x_mid = x_start - (y_start >>> shift_first);
      y_mid = y_start + (x_start >>> shift_first);
      z_mid = z_start - atan_first;
    end
  end

  always_comb begin
    if (!y_mid[19]) begin
      x_end = x_mid + (y_mid >>> shift_second);
      y_end = y_mid - (x_mid >>> shift_second);
      z_end = z_mid + atan_second;
    end else begin
      x_end = x_mid - (y_mid >>> shift_second);
      y_end = y_mid + (x_mid >>> shift_second);
      z_end = z_mid - atan_second;
    end
  end

  always_ff @(posedge clk) begin
    x_reg <= x_end;
    y_reg <= y_end;
    z_reg <= z_end;
  end

  // ITERATIONS 8 AND 9
  // Only the sign of y after iteration 8 is needed, so x is not updated.
  assign y_eight = y_reg[19] ? y_reg + (x_reg >>> 8) : y_reg - (x_reg >>> 8);
  assign z_eight = y_reg[19] ? z_reg - 16'sd41 : z_reg + 16'sd41;
  assign z_nine = y_eight[19] ? z_eight - 16'sd20 : z_eight + 16'sd20;

  always_ff @(posedge clk)
    if (last)
      angle <= clear ? 16'sd0 : z_nine;

endmodule
