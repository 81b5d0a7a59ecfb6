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
  logic [7:0]         corrected;
  logic [12:0]        fine_i;       // 1/256 octave
  logic [12:0]        fine_q;
  logic [12:0]        fine_ratio;
  logic [4:0]         offset_index;
  logic [9:0]         offset;       // 1/32 dB-Hz
  logic [21:0]        fine_sum;     // 2^-12 of a quarter dB-Hz
  (* keep *) logic [7:0] next_cn0;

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

  // Logarithm of 1 + f at the mean over the fraction's bin, written by
  // eco/cn0_table_1_2.py
  function automatic logic [7:0] fraction_log(input logic [4:0] fraction);
    case (fraction)
      5'd0: return 8'd6;
      5'd1: return 8'd17;
      5'd2: return 8'd28;
      5'd3: return 8'd38;
      5'd4: return 8'd49;
      5'd5: return 8'd59;
      5'd6: return 8'd68;
      5'd7: return 8'd78;
      5'd8: return 8'd87;
      5'd9: return 8'd96;
      5'd10: return 8'd105;
      5'd11: return 8'd113;
      5'd12: return 8'd122;
      5'd13: return 8'd130;
      5'd14: return 8'd138;
      5'd15: return 8'd146;
      5'd16: return 8'd154;
      5'd17: return 8'd161;
      5'd18: return 8'd168;
      5'd19: return 8'd176;
      5'd20: return 8'd183;
      5'd21: return 8'd190;
      5'd22: return 8'd197;
      5'd23: return 8'd203;
      5'd24: return 8'd210;
      5'd25: return 8'd216;
      5'd26: return 8'd223;
      5'd27: return 8'd229;
      5'd28: return 8'd235;
      5'd29: return 8'd241;
      5'd30: return 8'd247;
      5'd31: return 8'd253;
    endcase
  endfunction

  // CYCLE 3: LOGARITHMS
  always_ff @(posedge clk)
    if (load_log) begin
      log_i <= log2_mitchell(amp_i);
      log_q <= log2_mitchell(amp_q);
    end

  // CYCLES 4 AND 5: ESTIMATE IN QUARTER DECIBELS
  assign ratio = $signed({1'b0, log_i}) - $signed({1'b0, log_q});

  // Below a ratio of 27 the noise raises the average of |I| and the linear
  // rule reads high, so the table inverts the folded normal mean instead. It
  // stays below 120, which keeps every gain and slip bin. A ratio of zero or
  // less reads 18 dB-Hz rather than zero, because zeros would drag the mean of
  // a weak channel far down. Values written by eco/cn0_table.py.
  always_comb begin
    case (ratio)
      11'sd1: corrected = 8'd75;
      11'sd2: corrected = 8'd77;
      11'sd3: corrected = 8'd80;
      11'sd4: corrected = 8'd83;
      11'sd5: corrected = 8'd85;
      11'sd6: corrected = 8'd88;
      11'sd7: corrected = 8'd90;
      11'sd8: corrected = 8'd91;
      11'sd9: corrected = 8'd93;
      11'sd10: corrected = 8'd95;
      11'sd11: corrected = 8'd96;
      11'sd12: corrected = 8'd98;
      11'sd13: corrected = 8'd100;
      11'sd14: corrected = 8'd102;
      11'sd15: corrected = 8'd103;
      11'sd16: corrected = 8'd105;
      11'sd17: corrected = 8'd107;
      11'sd18: corrected = 8'd108;
      11'sd19: corrected = 8'd110;
      11'sd20: corrected = 8'd111;
      11'sd21: corrected = 8'd112;
      11'sd22: corrected = 8'd114;
      11'sd23: corrected = 8'd115;
      11'sd24: corrected = 8'd116;
      11'sd25: corrected = 8'd117;
      11'sd26: corrected = 8'd118;
      default: corrected = 8'd72;
    endcase
  end

  // REFINED ESTIMATE FROM A RATIO OF 27
  assign fine_i = {log_i[9:5], fraction_log(log_i[4:0])};
  assign fine_q = {log_q[9:5], fraction_log(log_q[4:0])};
  assign fine_ratio = fine_i - fine_q;
  assign offset_index = (fine_ratio[12:5] > 8'd31) ? 5'd31 : fine_ratio[9:5];

  // The offset takes 10 log10(1000 / pi), the rounding, the noise's share of
  // the magnitude average near 30 dB-Hz and the loss to the loop's phase
  // error at each bandwidth. Values written by eco/cn0_table_1_2.py.
  always_comb begin
    case (offset_index)
      5'd0: offset = 10'd797;
      5'd1: offset = 10'd797;
      5'd2: offset = 10'd797;
      5'd3: offset = 10'd797;
      5'd4: offset = 10'd797;
      5'd5: offset = 10'd797;
      5'd6: offset = 10'd797;
      5'd7: offset = 10'd797;
      5'd8: offset = 10'd799;
      5'd9: offset = 10'd803;
      5'd10: offset = 10'd805;
      5'd11: offset = 10'd805;
      5'd12: offset = 10'd807;
      5'd13: offset = 10'd807;
      5'd14: offset = 10'd807;
      5'd15: offset = 10'd807;
      5'd16: offset = 10'd807;
      5'd17: offset = 10'd808;
      5'd18: offset = 10'd808;
      5'd19: offset = 10'd808;
      5'd20: offset = 10'd808;
      5'd21: offset = 10'd808;
      5'd22: offset = 10'd809;
      5'd23: offset = 10'd809;
      5'd24: offset = 10'd809;
      5'd25: offset = 10'd809;
      5'd26: offset = 10'd809;
      5'd27: offset = 10'd810;
      5'd28: offset = 10'd810;
      5'd29: offset = 10'd810;
      5'd30: offset = 10'd810;
      5'd31: offset = 10'd811;
    endcase
  end

  assign fine_sum = {9'd0, fine_ratio} * 22'd385 + {3'd0, offset, 9'd0};

  // The log registers hold from cycle 3 to the next pass, so the logic from
  // them to cn0 has cycles 4 and 5 and is a two-cycle path in the constraints.
  // The next value is kept apart, so that load alone selects it at the
  // register and the two-cycle logic cannot reach cn0 while load is low.
  always_comb
    if (ratio < 11'sd27)
      next_cn0 = corrected;
    else if (fine_sum[21:20] != 2'd0)
      next_cn0 = 8'd255;
    else
      next_cn0 = fine_sum[19:12];

  always_ff @(posedge clk)
    if (load)
      cn0 <= next_cn0;

endmodule
