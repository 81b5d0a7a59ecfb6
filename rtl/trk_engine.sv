// Loop engine: carrier and code loops, estimators, slip test and decimator, one channel per pass.
module trk_engine
  import trk_loop_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [6:0]   chan,
  input  logic [17:0]  pi,
  input  logic [17:0]  pq,
  input  logic [17:0]  ei,
  input  logic [17:0]  eq,
  input  logic [17:0]  li,
  input  logic [17:0]  lq,
  input  logic [15:0]  epoch,
  input  logic [3:0]   decim_count,
  input  logic [191:0] state_in,
  input  logic [63:0]  gains_in,
  output logic         state_valid,
  output logic [6:0]   state_chan,
  output logic [191:0] state_out,
  output logic         nco_valid,
  output logic [6:0]   nco_chan,
  output logic [31:0]  nco_carr,
  output logic [31:0]  nco_code,
  output logic         rec_valid,
  output logic [127:0] rec_data
);

  // PASS PIPELINE
  // pass[k] is set in cycle k of a pass. Registers named _k load in cycle k and hold for four cycles.
  logic [12:1] pass;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pass <= '0;
    else
      pass <= {pass[11:1], start};

  assign nco_valid = pass[NCO_LATENCY];
  assign state_valid = pass[ENGINE_LATENCY];

  // CYCLE 0: DUMP AND CHANNEL
  logic [6:0]  chan_0;
  logic [15:0] epoch_0;
  logic        close_0;
  logic [16:0] magnitude_i_0;
  logic [16:0] magnitude_q_0;

  always_ff @(posedge clk)
    if (start) begin
      chan_0 <= chan;
      epoch_0 <= epoch;
      close_0 <= {3'd0, decim_count} == chan % 7'd10;
      magnitude_i_0 <= pi[16:0] ^ {17{pi[17]}};
      magnitude_q_0 <= pq[16:0] ^ {17{pq[17]}};
    end

  // DISCRIMINATORS
  logic               lost_c;
  logic               lost_3;
  logic signed [15:0] e_4;
  logic signed [16:0] code_error_3;

  trk_cordic u_cordic (
    .clk   (clk),
    .first (start),
    .step  ({pass[2] | pass[3], pass[1] | pass[3]}),
    .last  (pass[4]),
    .clear (lost_3),
    .pi    (pi),
    .pq    (pq),
    .angle (e_4)
  );

  trk_code_disc u_code_disc (
    .clk   (clk),
    .load  (pass[3]),
    .clear (lost_c),
    .ei    (ei),
    .eq    (eq),
    .li    (li),
    .lq    (lq),
    .error (code_error_3)
  );

  // MULTIPLIERS
  // Each multiplier takes one product in each cycle of the pass modulo 4, so passes never meet.
  logic signed [17:0] multiplier_a_x;
  logic signed [17:0] multiplier_a_y;
  logic signed [17:0] multiplier_b_x;
  logic signed [17:0] multiplier_b_y;
  logic signed [35:0] product_a;
  logic signed [35:0] product_b;
  logic [12:0]        g_3;
  logic signed [14:0] rate_3;
  logic signed [31:0] freq_3;
  logic [1:0]         band_3;
  logic [15:0]        gain_1_3;
  logic [15:0]        gain_2_3;
  logic [15:0]        gain_3_3;
  logic [15:0]        gain_code_3;
  logic [15:0]        aiding_ratio;

  always_comb begin
    case (band_3)
      2'd0: aiding_ratio = 16'd2724;
      2'd1: aiding_ratio = 16'd3495;
      2'd2: aiding_ratio = 16'd36472;
      default: aiding_ratio = 16'd35545;
    endcase
  end

  always_comb begin
    if (start) begin
      multiplier_a_x = pi;
      multiplier_a_y = pi;
      multiplier_b_x = pq;
      multiplier_b_y = pq;
    end else if (pass[5]) begin
      multiplier_a_x = {5'd0, g_3};
      multiplier_a_y = {{3{rate_3[14]}}, rate_3};
      multiplier_b_x = freq_3[31:14];
      multiplier_b_y = {2'd0, aiding_ratio};
    end else if (pass[6]) begin
      multiplier_a_x = {2'd0, gain_2_3};
      multiplier_a_y = {{2{e_4[15]}}, e_4};
      multiplier_b_x = {2'd0, gain_1_3};
      multiplier_b_y = {{2{e_4[15]}}, e_4};
    end else begin
      multiplier_a_x = {2'd0, gain_3_3};
      multiplier_a_y = {{2{e_4[15]}}, e_4};
      multiplier_b_x = {2'd0, gain_code_3};
      multiplier_b_y = {code_error_3[16], code_error_3};
    end
  end

  trk_multiplier u_multiplier_a (
    .clk     (clk),
    .a       (multiplier_a_x),
    .b       (multiplier_a_y),
    .product (product_a)
  );

  trk_multiplier u_multiplier_b (
    .clk     (clk),
    .a       (multiplier_b_x),
    .b       (multiplier_b_y),
    .product (product_b)
  );

  // CYCLE 2: PROMPT POWER
  logic [35:0] power_sum;
  logic [27:0] power_2;

  assign power_sum = product_a + product_b;

  always_ff @(posedge clk)
    if (pass[2])
      power_2 <= power_sum[35:8];

  // CYCLE 3: STATE AND PASS TYPE
  logic [15:0] gap;
  logic        restart_c;
  logic        emit_c;
  logic        partial_open_c;
  logic        restart_open_c;
  logic [30:0] sum_open_c;
  logic [23:0] amp_i_in;
  logic [23:0] amp_q_in;
  logic        restart_3;
  logic        close_3;
  logic        emit_3;
  logic        partial_3;
  logic        restart_open_3;
  logic        slip_base_3;
  logic        start_3;
  logic [15:0] stamp_3;
  logic [30:0] sum_3;
  logic [23:0] amp_i_3;
  logic [23:0] amp_q_3;
  logic [31:0] phase_3;

  assign amp_i_in = state_in[AMP_I_LSB +: AMP_WIDTH];
  assign amp_q_in = state_in[AMP_Q_LSB +: AMP_WIDTH];
  assign gap = epoch_0 - state_in[STAMP_LSB +: STAMP_WIDTH];
  assign lost_c = state_in[LOST_BIT] | (~state_in[START_BIT] & (gap > 16'(MAX_GAP)));
  assign restart_c = ~lost_c & (state_in[START_BIT] | (gap > 16'd1));
  assign partial_open_c = state_in[PARTIAL_BIT] | restart_c;
  assign restart_open_c = state_in[RESTART_BIT] | restart_c;
  assign emit_c = close_0 & ~lost_c & ~partial_open_c;
  assign sum_open_c = state_in[SUM_LSB +: SUM_WIDTH] + {3'd0, power_2};

  always_ff @(posedge clk)
    if (pass[3]) begin
      lost_3 <= lost_c;
      restart_3 <= restart_c;
      close_3 <= close_0 & ~lost_c;
      emit_3 <= emit_c;
      partial_3 <= partial_open_c & ~(close_0 & ~lost_c);
      restart_open_3 <= restart_open_c;
      slip_base_3 <= state_in[SLIP_BIT] & ~restart_c;
      start_3 <= state_in[START_BIT] & lost_c;
      band_3 <= state_in[BAND_LSB +: BAND_WIDTH];
      stamp_3 <= lost_c ? state_in[STAMP_LSB +: STAMP_WIDTH] : epoch_0;
      rate_3 <= state_in[RATE_LSB +: RATE_WIDTH];
      phase_3 <= state_in[PHASE_LSB +: PHASE_WIDTH];
      freq_3 <= state_in[FREQ_LSB +: FREQ_WIDTH];
      gain_2_3 <= gains_in[GAIN_K2_LSB +: 16];
      gain_1_3 <= gains_in[GAIN_K1_LSB +: 16];
      gain_code_3 <= gains_in[GAIN_KCODE_LSB +: 16];
      gain_3_3 <= gains_in[GAIN_K3_LSB +: 16];
    end

  // Prediction interval: zero when lost, one after a start, the gap otherwise
  always_ff @(posedge clk)
    if (pass[3]) begin
      if (lost_c)
        g_3 <= 13'd0;
      else if (state_in[START_BIT])
        g_3 <= 13'd1;
      else
        g_3 <= gap[12:0];
    end

  // Decimator sum and magnitude averages
  always_ff @(posedge clk)
    if (pass[3]) begin
      if (lost_c) begin
        sum_3 <= state_in[SUM_LSB +: SUM_WIDTH];
        amp_i_3 <= amp_i_in;
        amp_q_3 <= amp_q_in;
      end else begin
        sum_3 <= restart_c ? {3'd0, power_2} : sum_open_c;
        amp_i_3 <= amp_i_in + {7'd0, magnitude_i_0} - {7'd0, amp_i_in[23:7]};
        amp_q_3 <= amp_q_in + {7'd0, magnitude_q_0} - {7'd0, amp_q_in[23:7]};
      end
    end

  // C/N0 ESTIMATE
  logic [7:0] cn0_5;

  trk_cn0 u_cn0 (
    .clk      (clk),
    .load_log (pass[3]),
    .load     (pass[5]),
    .amp_i    (amp_i_in),
    .amp_q    (amp_q_in),
    .cn0      (cn0_5)
  );

  // CYCLE 5: RECORDED PHASE
  logic [31:0] phase_record_5;

  always_ff @(posedge clk)
    if (pass[5])
      phase_record_5 <= phase_3 + {{16{e_4[15]}}, e_4};

  // CYCLE 6: SLIP TEST
  logic [14:0] threshold;
  logic [15:0] e_magnitude;
  logic        slip_6;

  always_comb begin
    case (cn0_5[7:4])
      4'd10: threshold = 15'd11949;
      4'd11: threshold = 15'd7431;
      4'd12: threshold = 15'd4661;
      4'd13: threshold = 15'd2934;
      4'd14: threshold = 15'd1849;
      4'd15: threshold = 15'd1166;
      default: threshold = 15'd12288;
    endcase
  end

  assign e_magnitude = e_4[15] ? -e_4 : e_4;

  always_ff @(posedge clk)
    if (pass[6])
      slip_6 <= ~lost_3 & ~restart_3 & (e_magnitude > {1'b0, threshold});

  // CYCLE 7: PREDICTION, AIDING AND CARRIED STATE
  logic [31:0]        freq_pred_7;
  logic [31:0]        aid_7;
  logic               lost_7;
  logic               close_7;
  logic               emit_7;
  logic               partial_7;
  logic               restart_open_7;
  logic               slip_open_7;
  logic               start_7;
  logic [1:0]         band_7;
  logic [15:0]        stamp_7;
  logic [30:0]        sum_7;
  logic [23:0]        amp_i_7;
  logic [23:0]        amp_q_7;
  logic [31:0]        phase_7;
  logic signed [14:0] rate_7;

  always_ff @(posedge clk)
    if (pass[7]) begin
      freq_pred_7 <= freq_3 + product_a[34:3] + {31'd0, product_a[2]};
      aid_7 <= product_b[33:2] + {31'd0, product_b[1]};
      lost_7 <= lost_3;
      close_7 <= close_3;
      emit_7 <= emit_3;
      partial_7 <= partial_3;
      restart_open_7 <= restart_open_3;
      slip_open_7 <= slip_6 | slip_base_3;
      start_7 <= start_3;
      band_7 <= band_3;
      stamp_7 <= stamp_3;
      sum_7 <= sum_3;
      amp_i_7 <= amp_i_3;
      amp_q_7 <= amp_q_3;
      phase_7 <= phase_3;
      rate_7 <= rate_3;
    end

  // CYCLE 8: FREQUENCY AND NCO WORD
  logic [31:0] freq_new_8;
  logic [31:0] u_8;
  logic [31:0] step_2;
  logic [31:0] step_1;
  logic [6:0]  chan_4;
  logic [6:0]  chan_8;

  assign step_2 = {{11{product_a[35]}}, product_a[35:15]} + {31'd0, product_a[14]};
  assign step_1 = {{5{product_b[35]}}, product_b[35:9]} + {31'd0, product_b[8]};

  always_ff @(posedge clk)
    if (pass[8]) begin
      freq_new_8 <= freq_pred_7 + step_2;
      u_8 <= freq_pred_7 + step_2 + step_1;
      chan_8 <= chan_4;
    end

  always_ff @(posedge clk)
    if (pass[4])
      chan_4 <= chan_0;

  assign nco_carr = u_8;
  assign nco_chan = chan_8;

  // CYCLE 9: RATE, PHASE AND CODE WORD
  logic signed [16:0] rate_sum;
  logic signed [14:0] rate_new;
  logic [31:0]        phase_new;
  logic [31:0]        code_new;

  assign rate_sum = {{2{rate_7[14]}}, rate_7} + product_a[33:17] + {16'd0, product_a[16]};
  assign rate_new = (rate_sum > 17'sd16383) ? 15'sd16383 : (rate_sum < -17'sd16384) ? -15'sd16384 : rate_sum[14:0];
  assign phase_new = lost_7 ? phase_7 : phase_7 + {{10{u_8[31]}}, u_8[31:10]} + {31'd0, u_8[9]};
  assign code_new = aid_7 + product_b[35:4] + {31'd0, product_b[3]};

  // OUTPUT REGISTERS
  logic [15:0]        out_stamp;
  logic               out_lost;
  logic signed [14:0] out_rate;
  logic [31:0]        out_phase;
  logic [31:0]        out_freq;
  logic [30:0]        out_sum;
  logic               out_partial;
  logic [23:0]        out_amp_i;
  logic               out_start;
  logic               out_restart;
  logic               out_slip;
  logic [1:0]         out_band;
  logic [23:0]        out_amp_q;
  logic [7:0]         record_cn0;
  logic               record_slip;
  logic               record_restart;
  logic               record_emit;
  logic [30:0]        record_sum;
  logic [31:0]        record_phase;

  always_ff @(posedge clk)
    if (pass[9]) begin
      state_chan <= chan_8;
      nco_code <= code_new;
      out_stamp <= stamp_7;
      out_lost <= lost_7;
      out_rate <= rate_new;
      out_phase <= phase_new;
      out_freq <= freq_new_8;
      out_sum <= close_7 ? 31'd0 : sum_7;
      out_partial <= partial_7;
      out_amp_i <= amp_i_7;
      out_start <= start_7;
      out_restart <= restart_open_7 & ~emit_7;
      out_slip <= slip_open_7 & ~close_7;
      out_band <= band_7;
      out_amp_q <= amp_q_7;
      record_cn0 <= cn0_5;
      record_slip <= slip_open_7;
      record_restart <= restart_open_7;
      record_emit <= emit_7;
      record_sum <= sum_7;
      record_phase <= phase_record_5;
    end

  // Reserved state bits are written zero
  always_comb begin
    state_out = '0;
    state_out[STAMP_LSB +: STAMP_WIDTH] = out_stamp;
    state_out[LOST_BIT] = out_lost;
    state_out[RATE_LSB +: RATE_WIDTH] = out_rate;
    state_out[PHASE_LSB +: PHASE_WIDTH] = out_phase;
    state_out[FREQ_LSB +: FREQ_WIDTH] = out_freq;
    state_out[SUM_LSB +: SUM_WIDTH] = out_sum;
    state_out[PARTIAL_BIT] = out_partial;
    state_out[AMP_I_LSB +: AMP_WIDTH] = out_amp_i;
    state_out[START_BIT] = out_start;
    state_out[RESTART_BIT] = out_restart;
    state_out[SLIP_BIT] = out_slip;
    state_out[BAND_LSB +: BAND_WIDTH] = out_band;
    state_out[AMP_Q_LSB +: AMP_WIDTH] = out_amp_q;
  end

  // RECORD
  assign rec_valid = pass[ENGINE_LATENCY] & record_emit;
  assign rec_data = {
    out_rate[14],
    out_rate,
    16'd0,
    record_phase,
    1'b0,
    record_sum,
    state_chan,
    8'd0,
    record_cn0,
    record_slip,
    record_restart,
    1'b0,
    out_stamp[5:0]
  };

endmodule
