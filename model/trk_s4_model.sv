// Bit-exact reference of the S4 unit and the gain solver's choice.
package trk_s4_model;

  import trk_pkg::*;
  import trk_s4_pkg::*;
  import trk_loop_pkg::*;

  // ARITHMETIC HELPERS

  function automatic longint round_shift(input longint value, input int shift);
    if (shift <= 0) begin
      return value;
    end
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(input longint value, input int width);
    longint top;
    top = (64'sd1 <<< (width - 1)) - 1;
    if (value > top) begin
      return top;
    end
    if (value < -top - 1) begin
      return -top - 1;
    end
    return value;
  endfunction

  function automatic longint signed_field(input logic [95:0] half, input int lsb, input int width);
    longint value;
    value = longint'((half >> lsb) & ((96'd1 << width) - 96'd1));
    if (value >= (64'sd1 <<< (width - 1))) begin
      value = value - (64'sd1 <<< width);
    end
    return value;
  endfunction

  function automatic longint unsigned_field(input logic [95:0] half, input int lsb, input int width);
    return longint'((half >> lsb) & ((96'd1 << width) - 96'd1));
  endfunction

  function automatic logic [95:0] put_field(input logic [95:0] half, input int lsb, input int width,
                                            input longint value);
    logic [95:0] mask;
    logic [95:0] bits;
    mask = ((96'd1 << width) - 96'd1) << lsb;
    bits = (96'(value) << lsb) & mask;
    return (half & ~mask) | bits;
  endfunction

  // Adds a signed term to an energy held as mantissa x 2^exponent
  function automatic void energy_add(input longint mantissa, input longint exponent, input longint term,
                                     output longint mantissa_out, output longint exponent_out);
    longint total;
    int shift;
    total = mantissa + round_shift(term, int'(exponent));
    if (total < 0) begin
      total = 0;
    end
    shift = 0;
    while ((total >>> shift) >= (64'sd1 <<< SUM_M_W)) begin
      shift++;
    end
    mantissa_out = total >>> shift;
    exponent_out = exponent + longint'(shift);
    if (exponent_out > 31) begin
      exponent_out = 31;
      mantissa_out = (64'sd1 <<< SUM_M_W) - 1;
    end
  endfunction

  // Largest r below 2^20 with r^2 x count <= mantissa x 2^(exponent + 8)
  function automatic longint root_mean(input longint mantissa, input longint exponent, input longint count);
    longint remainder;
    longint partial;
    longint trial;
    longint root;
    remainder = mantissa <<< (exponent + 8);
    partial = 0;
    root = 0;
    for (int k = ROOT_W - 1; k >= 0; k--) begin
      trial = remainder - (partial <<< (k + 1)) - (count <<< (2 * k));
      if (trial >= 0) begin
        remainder = trial;
        partial = partial + (count <<< k);
        root = root | (64'sd1 <<< k);
      end
    end
    return root;
  endfunction

  // log2 of the baseline at a capture point, or -1 for any other record
  function automatic int capture_shift(input longint blocks, input longint j);
    if ((blocks == 0) && (j == 1)) begin
      return 0;
    end
    if ((blocks == 0) && (j == 2)) begin
      return 1;
    end
    if ((blocks == 0) && (j == 4)) begin
      return 2;
    end
    if ((blocks == 0) && (j == 8)) begin
      return 3;
    end
    if ((blocks == 0) && (j == 16)) begin
      return 4;
    end
    if ((blocks == 1) && (j == 7)) begin
      return 5;
    end
    if ((blocks == 2) && (j == 14)) begin
      return 6;
    end
    if ((blocks == 5) && (j == 3)) begin
      return 7;
    end
    return -1;
  endfunction

  // Share of beta4 in beta3 at a block end, truncated toward zero below two LSB of beta3
  function automatic longint beta4_share(input longint beta4);
    if ((beta4 >= -16) && (beta4 < 16)) begin
      return (beta4 < 0) ? -((-beta4) >>> 3) : (beta4 >>> 3);
    end
    return round_shift(beta4, 3);
  endfunction

  function automatic int leading_one(input longint value);
    int position;
    position = -1;
    for (int k = 0; k < 63; k++) begin
      if (value[k]) begin
        position = k;
      end
    end
    return position;
  endfunction

  // S4 PACKET
  function automatic logic [127:0] s4_packet(input logic [1:0] antenna, input logic [6:0] channel,
                                             input longint count, input longint s4, input longint sigma);
    logic [63:0] beat0;
    logic [63:0] beat1;
    beat0 = '0;
    beat0[PKT_TYPE_MSB:PKT_TYPE_LSB] = PACKET_S4;
    beat0[PKT_ANT_MSB:PKT_ANT_LSB] = antenna;
    beat0[PKT_CHAN_MSB:PKT_CHAN_LSB] = channel;
    beat0[PKT_COUNT_MSB:PKT_COUNT_LSB] = 16'(count);
    beat1 = '0;
    beat1[PKT_S4_MSB:PKT_S4_LSB] = 16'(s4);
    beat1[PKT_SIGMA_MSB:PKT_SIGMA_LSB] = 16'(sigma);
    return {beat1, beat0};
  endfunction

  // ONE RECORD
  // state is {word5, ..., word0}; the early half is {word4, word2, word0}, the late half {word5, word3, word1}.
  function automatic void s4_step(input logic [191:0] state_in, input logic [1:0] antenna,
                                  input logic [127:0] record, input logic [15:0] window,
                                  output logic [191:0] state_out, output logic result_valid,
                                  output logic [127:0] result_data);
    logic [95:0] early;
    logic [95:0] late;
    logic [31:0] beat0;
    logic [31:0] power;
    logic [31:0] phase;
    longint j;
    longint blocks;
    longint settled;
    longint epoch_last;
    longint epoch_now;
    longint theta;
    longint omega;
    longint alpha;
    longint beta3;
    longint beta4;
    longint beta5;
    longint acc;
    longint level;
    longint scale;
    longint psum_m;
    longint psum_e;
    longint asum_m;
    longint asum_e;
    logic empty;
    logic gap;
    logic start;
    logic capture;
    int shift;
    logic block_end;
    logic window_end;
    longint trend;
    longint residual;
    longint fine;
    longint coarse;
    longint term;
    longint acc_new;
    longint scaled;
    longint high;
    longint divisor;
    longint magnitude;
    longint ratio;
    longint correction;
    longint partial;
    longint count;
    longint root_phase;
    longint root_ratio;
    longint sigma;
    longint theta_n;
    longint omega_n;
    longint alpha_n;
    longint beta3_n;
    longint beta4_n;
    longint beta5_n;

    early = {state_in[159:128], state_in[95:64], state_in[31:0]};
    late = {state_in[191:160], state_in[127:96], state_in[63:32]};
    beat0 = record[31:0];
    power = record[63:32];
    phase = record[95:64];
    result_valid = 1'b0;
    result_data = '0;

    j = unsigned_field(early, J_LSB, J_W);
    blocks = unsigned_field(early, BLOCKS_LSB, BLOCKS_W);
    settled = unsigned_field(early, SETTLED_BIT, 1);
    epoch_last = unsigned_field(early, EPOCH_LSB, EPOCH_W);
    theta = unsigned_field(early, THETA_LSB, THETA_W);
    omega = unsigned_field(early, OMEGA_LSB, OMEGA_W);
    alpha = signed_field(early, ALPHA_LSB, ALPHA_W);
    level = unsigned_field(early, LEVEL_LSB, LEVEL_W);
    scale = unsigned_field(early, SCALE_LSB, SCALE_W);
    beta3 = signed_field(late, BETA3_LSB, BETA_W);
    beta4 = signed_field(late, BETA4_LSB, BETA_W);
    beta5 = signed_field(late, BETA5_LSB, BETA_W);
    acc = signed_field(late, ACC_LSB, ACC_W);
    psum_m = unsigned_field(late, PSUM_M_LSB, SUM_M_W);
    psum_e = unsigned_field(early, PSUM_E_LSB, SUM_E_W);
    asum_m = unsigned_field(late, ASUM_M_LSB, SUM_M_W);
    asum_e = unsigned_field(late, ASUM_E_LSB, SUM_E_W);

    // restart decision
    epoch_now = longint'(beat0[2:1]);
    empty = (j == 0) && (blocks == 0) && (settled == 0);
    gap = !empty && (epoch_now != ((epoch_last + 1) & 3));
    start = beat0[OBS_RESTART] | beat0[OBS_LOST] | empty | gap;
    capture = !start && (settled == 0) && (blocks < longint'(CAPTURE_BLOCKS));

    if (start) begin
      scale = longint'(leading_one(longint'(power))) - 11;
      if (scale < 0) begin
        scale = 0;
      end
      early = '0;
      late = '0;
      early = put_field(early, J_LSB, J_W, 1);
      early = put_field(early, EPOCH_LSB, EPOCH_W, epoch_now);
      early = put_field(early, THETA_LSB, THETA_W, longint'(phase[17:3]));
      early = put_field(early, LEVEL_LSB, LEVEL_W, (longint'(power) >> scale) <<< 5);
      early = put_field(early, SCALE_LSB, SCALE_W, scale);
      state_out = {late[95:64], early[95:64], late[63:32], early[63:32], late[31:0], early[31:0]};
      return;
    end

    // phase residual against the block trend
    trend = (theta <<< 3) + round_shift((omega * j) & 64'hFFFFF, 2)
            + round_shift(alpha * longint'(pairs(5'(j))), 11);
    residual = (longint'(phase[17:0]) - trend) & 64'h3FFFF;
    if (residual >= (64'sd1 <<< 17)) begin
      residual = residual - (64'sd1 <<< 18);
    end
    fine = round_shift(residual, 4);
    coarse = saturate(round_shift(residual, 5), CLIP_W);
    if (capture) begin
      shift = capture_shift(blocks, j);
      if (shift >= 0) begin
        omega = (omega + round_shift(residual <<< 2, shift)) & 64'hFFFFF;
      end
      if ((shift == 5) || (shift == 6)) begin
        theta = (theta + round_shift(residual * 25, 8)) & 64'h7FFF;
      end
      if (shift == 7) begin
        theta = (theta + round_shift(residual * 125, 10)) & 64'h7FFF;
      end
      fine = 0;
      coarse = 0;
    end
    acc_new = acc + coarse;
    block_end = (j == longint'(BLOCK - 1));

    // phase energy, with the block-mean share taken back at the block end
    term = fine * fine;
    if (block_end) begin
      partial = round_shift(acc_new * longint'(BLOCK_ENERGY), 9);
      correction = round_shift(partial * acc_new, 7);
      term = term - correction;
    end
    energy_add(psum_m, psum_e, term, psum_m, psum_e);

    // intensity ratio against the level
    scaled = longint'(power) >> scale;
    if (scaled > (64'sd1 <<< POWER_W) - 1) begin
      scaled = (64'sd1 <<< POWER_W) - 1;
    end
    high = (scaled <<< 5) - level;
    divisor = (level == 0) ? 1 : level;
    magnitude = (scaled <<< 17) / divisor;
    if (magnitude > 65535) begin
      magnitude = 65535;
    end
    ratio = magnitude - 4096;
    energy_add(asum_m, asum_e, ratio * ratio, asum_m, asum_e);
    level = level + round_shift(high, LEVEL_SHIFT);
    if (level >= (64'sd1 <<< LEVEL_W)) begin
      if (scale < 31) begin
        scale = scale + 1;
        level = level >>> 1;
      end else begin
        level = (64'sd1 <<< LEVEL_W) - 1;
      end
    end else if ((level < (64'sd1 <<< (LEVEL_W - 1))) && (scale > 0)) begin
      scale = scale - 1;
      level = level <<< 1;
    end

    // observer update at the block end
    theta_n = theta;
    omega_n = omega;
    alpha_n = alpha;
    beta3_n = beta3;
    beta4_n = beta4;
    beta5_n = beta5;
    if (block_end) begin
      theta_n = (theta + round_shift((25 * omega) & 64'hFFFFF, 5) + round_shift(300 * alpha, 14)
                 + round_shift(acc_new * longint'(GAIN_THETA), GAIN_SHIFT_LOW)) & 64'h7FFF;
      omega_n = (omega + round_shift(25 * alpha, 9)
                 + round_shift(acc_new * longint'(GAIN_OMEGA), GAIN_SHIFT_LOW)) & 64'hFFFFF;
      alpha_n = saturate(alpha + beta3
                         + round_shift(acc_new * longint'(GAIN_ALPHA), GAIN_SHIFT_LOW), ALPHA_W);
      beta3_n = saturate(beta3 + beta4_share(beta4)
                         + round_shift(acc_new * longint'(GAIN_BETA3), GAIN_SHIFT_HIGH), BETA_W);
      beta4_n = saturate(beta4 + round_shift(beta5, 5)
                         + round_shift(acc_new * longint'(GAIN_BETA4), GAIN_SHIFT_HIGH), BETA_W);
      beta5_n = saturate(beta5 + round_shift(acc_new * longint'(GAIN_BETA5), GAIN_SHIFT_HIGH), BETA_W);
      acc_new = 0;
      j = 0;
      blocks = blocks + 1;
    end else begin
      j = j + 1;
    end

    // window end
    window_end = block_end && ((blocks * BLOCK >= longint'(window)) || (blocks == longint'(MAX_BLOCKS)));
    if (window_end) begin
      if (settled != 0) begin
        count = blocks * BLOCK;
        root_phase = root_mean(psum_m, psum_e, count);
        root_ratio = root_mean(asum_m, asum_e, count);
        result_valid = 1'b1;
        sigma = round_shift(root_phase * longint'(TWO_PI), 17);
        if (sigma > 65535) begin
          sigma = 65535;
        end
        root_ratio = round_shift(root_ratio, 4);
        if (root_ratio > 65535) begin
          root_ratio = 65535;
        end
        result_data = s4_packet(antenna, beat0[OBS_CHAN_MSB:OBS_CHAN_LSB], count, root_ratio, sigma);
      end
      settled = 1;
      blocks = 0;
      psum_m = 0;
      psum_e = 0;
      asum_m = 0;
      asum_e = 0;
    end

    early = put_field(early, J_LSB, J_W, j);
    early = put_field(early, BLOCKS_LSB, BLOCKS_W, blocks);
    early = put_field(early, SETTLED_BIT, 1, settled);
    early = put_field(early, EPOCH_LSB, EPOCH_W, epoch_now);
    early = put_field(early, THETA_LSB, THETA_W, theta_n);
    early = put_field(early, OMEGA_LSB, OMEGA_W, omega_n);
    early = put_field(early, ALPHA_LSB, ALPHA_W, alpha_n);
    early = put_field(early, LEVEL_LSB, LEVEL_W, level);
    early = put_field(early, SCALE_LSB, SCALE_W, scale);
    late = put_field(late, BETA3_LSB, BETA_W, beta3_n);
    late = put_field(late, BETA4_LSB, BETA_W, beta4_n);
    late = put_field(late, BETA5_LSB, BETA_W, beta5_n);
    late = put_field(late, ACC_LSB, ACC_W, acc_new);
    late = put_field(late, PSUM_M_LSB, SUM_M_W, psum_m);
    early = put_field(early, PSUM_E_LSB, SUM_E_W, psum_e);
    late = put_field(late, ASUM_M_LSB, SUM_M_W, asum_m);
    late = put_field(late, ASUM_E_LSB, SUM_E_W, asum_e);
    state_out = {late[95:64], early[95:64], late[63:32], early[63:32], late[31:0], early[31:0]};
  endfunction

  // GAIN SOLVER CHOICE
  function automatic int bandwidth_index(input logic [7:0] cn0, input logic [15:0] rate);
    int index;
    int magnitude;
    index = 0;
    for (int k = 0; k < 5; k++) begin
      if (cn0 >= CN0_STEP[k]) begin
        index = k + 1;
      end
    end
    magnitude = (rate[15]) ? 65536 - int'(rate) : int'(rate);
    if (magnitude >= RATE_STEP_HIGH) begin
      index = index + 2;
    end else if (magnitude >= RATE_STEP_LOW) begin
      index = index + 1;
    end
    return index;
  endfunction

  function automatic logic [63:0] gain_pair(input logic [7:0] cn0, input logic [15:0] rate);
    return GAIN_TABLE[bandwidth_index(cn0, rate)];
  endfunction

endpackage
