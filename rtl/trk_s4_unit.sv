// S4 and sigma-phi of every channel over its window, one record every 16 cycles.
module trk_s4_unit
  import trk_pkg::*;
  import trk_s4_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         epoch,          // unused, the window counts records
  input  logic [15:0]  s4_window,
  input  logic         obs_valid,
  output logic         obs_ready,
  input  logic [1:0]   obs_antenna,
  input  logic [127:0] obs_record,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic         busy
);

  // SWEEP AND SEQUENCE
  logic        sweeping;
  logic [7:0]  sweep_addr;
  logic        active;
  logic [3:0]  step;
  logic        accept;
  logic        hold_last;
  logic        finish;

  // RECORD
  logic [1:0]  antenna_q;
  logic [6:0]  channel_q;
  logic [31:0] power_q;
  logic [17:0] phase_q;
  logic        restart_q;
  logic [1:0]  epoch_q;
  logic [15:0] window_q;

  // MACROS
  logic [11:0] macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [31:0] macro_din [3];
  logic [31:0] macro_dout [12];
  // Packed, so that readers take the read registers, which load on two gated clocks, for registers and not for
  // a memory.
  logic [1:0][2:0][31:0] read_q;
  logic [95:0] half_read;
  logic [1:0]  access_antenna;

  // EARLY FIELDS
  logic [4:0]  j_q;
  logic [8:0]  blocks_q;
  logic        settled_q;
  logic [14:0] theta_q;
  logic [19:0] omega_q;
  logic [16:0] alpha_q;
  logic [16:0] level_q;
  logic [4:0]  scale_q;
  logic [4:0]  psum_e_q;

  // LATE FIELDS
  logic [12:0] beta3_q;
  logic [12:0] beta4_q;
  logic [12:0] beta5_q;
  logic [16:0] acc_q;
  logic [16:0] psum_m_q;
  logic [16:0] asum_m_q;
  logic [4:0]  asum_e_q;

  // DECISIONS
  logic        empty;
  logic        gap;
  logic        start;
  logic        start_q;
  logic        capture_q;
  logic        capture_point;
  logic        capture_point_q;
  logic [2:0]  capture_shift;
  logic [2:0]  capture_shift_q;
  logic        block_end_q;
  logic        window_end_q;
  logic        report_q;
  logic [13:0] window_count;
  logic [13:0] count_q;

  // POWER
  logic [31:0] shifted_power;
  logic [14:0] scaled;
  logic [14:0] scaled_q;
  logic [21:0] high;
  logic [17:0] level_sum;
  logic [16:0] level_n_q;
  logic [4:0]  scale_n_q;
  logic [15:0] quotient;
  logic [16:0] ratio;
  logic [4:0]  start_scale;
  logic [11:0] start_shifted;

  // PHASE
  logic [17:0] trend;
  logic [17:0] residual_q;
  logic [18:0] residual_wide;
  logic [29:0] square_q;
  logic [14:0] fine;
  logic [13:0] coarse_round;
  logic [11:0] coarse;
  logic [16:0] acc_new;
  logic [16:0] acc_new_q;
  logic [33:0] term_q;
  logic [19:0] partial;
  logic [20:0] residual_slope;
  logic [19:0] omega_step;
  logic [22:0] residual_25;
  logic [24:0] residual_125;
  logic [14:0] theta_step;

  // OBSERVER RESULTS
  logic [14:0] theta_n_q;
  logic [19:0] omega_n_q;
  logic [16:0] alpha_n_q;
  logic [12:0] beta3_n_q;
  logic [12:0] beta4_n_q;
  logic [12:0] beta5_n_q;

  // ENERGIES
  logic [33:0] phase_term;
  logic [33:0] ratio_term;
  logic [33:0] psum_total;
  logic [33:0] asum_total;
  logic [33:0] psum_total_q;
  logic [16:0] psum_m_n;
  logic [16:0] psum_m_n_q;
  logic [4:0]  psum_e_n;
  logic [33:0] asum_total_q;
  logic [16:0] asum_m_n;
  logic [4:0]  asum_e_n;

  // MULTIPLIERS
  logic [19:0] mult1_a;
  logic [17:0] mult1_b;
  logic [37:0] product1;
  logic [19:0] mult2_a;
  logic [17:0] mult2_b;
  logic [37:0] product2;

  // WRITE DATA
  logic [95:0] early_out;
  logic [95:0] late_out;
  logic        result_busy;

  // RESET SWEEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'hFF) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign busy = sweeping;

  // DATAPATH CLOCK
  // Every register but the sweep, the sequencer and the macros runs on a clock that stops when no record
  // is taken or in its steps, no root is being worked out and no result waits for the packer. The
  // registers keep their per-step load terms.
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = accept | active | result_busy | result_valid | ~rst_n;

  trk_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gclk(datapath_clk)
  );

  // SEQUENCER
  // A record is taken only while the sequencer is idle, so a record of one channel never meets
  // the write-back of the same channel.
  assign obs_ready = ~sweeping & ~active;
  assign accept = obs_valid & obs_ready;
  assign hold_last = (step == 4'd15) & report_q & result_busy;
  assign finish = (step == 4'd15) & ~hold_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
    end else if (accept) begin
      active <= 1'b1;
      step <= 4'd1;
    end else if (active) begin
      if (finish) begin
        active <= 1'b0;
        step <= '0;
      end else if (!hold_last) begin
        step <= step + 4'd1;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (accept) begin
      antenna_q <= obs_antenna;
      channel_q <= obs_record[OBS_CHAN_MSB:OBS_CHAN_LSB];
      power_q <= obs_record[63:32];
      phase_q <= obs_record[81:64];
      restart_q <= obs_record[OBS_RESTART] | obs_record[OBS_LOST];
      epoch_q <= obs_record[2:1];
      window_q <= s4_window;
    end
  end

  // MACRO ACCESS
  // Word 0 is read in the accept cycle, word 1 a cycle later; word 0 is written in step 14 and
  // word 1 in step 15.
  assign access_antenna = accept ? obs_antenna : antenna_q;
  assign macro_write = sweeping | (active & (step >= 4'd14));

  always_comb begin
    if (sweeping) begin
      macro_addr = sweep_addr;
    end else if (accept) begin
      macro_addr = {obs_record[OBS_CHAN_MSB:OBS_CHAN_LSB], 1'b0};
    end else begin
      macro_addr = {channel_q, (step == 4'd1) | (step == 4'd15)};
    end
  end

  for (genvar m = 0; m < 12; m++) begin : g_enable
    assign macro_enable[m] = sweeping | ((accept | (active & ((step == 4'd1) | (step >= 4'd14))))
                                         & (access_antenna == 2'(m / 3)));
  end

  for (genvar r = 0; r < 3; r++) begin : g_din
    always_comb begin
      if (sweeping) begin
        macro_din[r] = '0;
      end else if (step == 4'd14) begin
        macro_din[r] = early_out[32 * r +: 32];
      end else begin
        macro_din[r] = late_out[32 * r +: 32];
      end
    end
  end

  trk_sram_1p u_ram0 (.clk(clk), .men(macro_enable[0]), .wen(macro_write), .addr(macro_addr), .din(macro_din[0]), .dout(macro_dout[0]));
  trk_sram_1p u_ram1 (.clk(clk), .men(macro_enable[1]), .wen(macro_write), .addr(macro_addr), .din(macro_din[1]), .dout(macro_dout[1]));
  trk_sram_1p u_ram2 (.clk(clk), .men(macro_enable[2]), .wen(macro_write), .addr(macro_addr), .din(macro_din[2]), .dout(macro_dout[2]));
  trk_sram_1p u_ram3 (.clk(clk), .men(macro_enable[3]), .wen(macro_write), .addr(macro_addr), .din(macro_din[0]), .dout(macro_dout[3]));
  trk_sram_1p u_ram4 (.clk(clk), .men(macro_enable[4]), .wen(macro_write), .addr(macro_addr), .din(macro_din[1]), .dout(macro_dout[4]));
  trk_sram_1p u_ram5 (.clk(clk), .men(macro_enable[5]), .wen(macro_write), .addr(macro_addr), .din(macro_din[2]), .dout(macro_dout[5]));
  trk_sram_1p u_ram6 (.clk(clk), .men(macro_enable[6]), .wen(macro_write), .addr(macro_addr), .din(macro_din[0]), .dout(macro_dout[6]));
  trk_sram_1p u_ram7 (.clk(clk), .men(macro_enable[7]), .wen(macro_write), .addr(macro_addr), .din(macro_din[1]), .dout(macro_dout[7]));
  trk_sram_1p u_ram8 (.clk(clk), .men(macro_enable[8]), .wen(macro_write), .addr(macro_addr), .din(macro_din[2]), .dout(macro_dout[8]));
  trk_sram_1p u_ram9 (.clk(clk), .men(macro_enable[9]), .wen(macro_write), .addr(macro_addr), .din(macro_din[0]), .dout(macro_dout[9]));
  trk_sram_1p u_ram10 (.clk(clk), .men(macro_enable[10]), .wen(macro_write), .addr(macro_addr), .din(macro_din[1]), .dout(macro_dout[10]));
  trk_sram_1p u_ram11 (.clk(clk), .men(macro_enable[11]), .wen(macro_write), .addr(macro_addr), .din(macro_din[2]), .dout(macro_dout[11]));

  // The macros' output is late in the cycle. Each pair of facing macros in a block
  // (antennas 0 and 1 in one, 2 and 3 in the other) goes through one 2:1 select
  // into a register beside its pins, so that only 96 read wires leave a block.
  // Each block's read registers have a gate of their own beside them, with the datapath's enable.
  for (genvar b = 0; b < 2; b++) begin : g_read
    logic read_clk;

    trk_clock_gate u_read_gate (
      .clk(clk),
      .enable(datapath_enable),
      .test_enable(scan_en),
      .gclk(read_clk)
    );

    for (genvar r = 0; r < 3; r++) begin : g_word
      always_ff @(posedge read_clk) begin
        read_q[b][r] <= antenna_q[0] ? macro_dout[6 * b + 3 + r] : macro_dout[6 * b + r];
      end
    end
  end

  assign half_read = antenna_q[1] ? {read_q[1][2], read_q[1][1], read_q[1][0]}
                                  : {read_q[0][2], read_q[0][1], read_q[0][0]};

  // STEP 2, EARLY HALF AND DECISIONS
  assign empty = (half_read[J_LSB +: J_W] == '0) & (half_read[BLOCKS_LSB +: BLOCKS_W] == '0)
                 & ~half_read[SETTLED_BIT];
  assign gap = ~empty & (epoch_q != half_read[EPOCH_LSB +: EPOCH_W] + 2'd1);
  assign start = restart_q | empty | gap;

  assign shifted_power = power_q >> half_read[SCALE_LSB +: SCALE_W];
  assign scaled = (shifted_power[31:15] != '0) ? 15'h7FFF : shifted_power[14:0];

  always_ff @(posedge datapath_clk) begin
    if (active & (step == 4'd2)) begin
      j_q <= half_read[J_LSB +: J_W];
      blocks_q <= half_read[BLOCKS_LSB +: BLOCKS_W];
      settled_q <= half_read[SETTLED_BIT];
      theta_q <= half_read[THETA_LSB +: THETA_W];
      omega_q <= half_read[OMEGA_LSB +: OMEGA_W];
      alpha_q <= half_read[ALPHA_LSB +: ALPHA_W];
      level_q <= half_read[LEVEL_LSB +: LEVEL_W];
      scale_q <= half_read[SCALE_LSB +: SCALE_W];
      psum_e_q <= half_read[PSUM_E_LSB +: SUM_E_W];
      scaled_q <= scaled;
      start_q <= start;
      block_end_q <= ~start & (half_read[J_LSB +: J_W] == 5'(BLOCK - 1));
    end
  end

  trk_s4_divider u_divider (
    .clk(datapath_clk),
    .start(active & (step == 4'd2)),
    .scaled(scaled),
    .divisor((half_read[LEVEL_LSB +: LEVEL_W] == '0) ? 17'd1 : half_read[LEVEL_LSB +: LEVEL_W]),
    .quotient(quotient)
  );

  // STEP 3, LATE HALF, LEVEL AND WINDOW
  assign high = {2'b00, scaled_q, 5'd0} - {5'd0, level_q};
  assign level_sum = {1'b0, level_q} + 18'(($signed(high) + 22'sd128) >>> 8);
  assign window_count = 14'(blocks_q + 9'd1) * 14'(BLOCK);

  // CAPTURE POINTS
  // Records 1, 2, 4, ..., 128 after a start, as block and record in the block, with log2 of the baseline.
  always_comb begin
    capture_point = 1'b0;
    capture_shift = 3'd0;
    case (blocks_q)
      9'd0: begin
        capture_point = (j_q == 5'd1) | (j_q == 5'd2) | (j_q == 5'd4) | (j_q == 5'd8) | (j_q == 5'd16);
        capture_shift[0] = j_q[1] | j_q[3];
        capture_shift[1] = j_q[2] | j_q[3];
        capture_shift[2] = j_q[4];
      end
      9'd1: begin
        capture_point = (j_q == 5'd7);
        capture_shift = 3'd5;
      end
      9'd2: begin
        capture_point = (j_q == 5'd14);
        capture_shift = 3'd6;
      end
      9'd5: begin
        capture_point = (j_q == 5'd3);
        capture_shift = 3'd7;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    if (active & (step == 4'd3)) begin
      beta3_q <= half_read[BETA3_LSB +: BETA_W];
      beta4_q <= half_read[BETA4_LSB +: BETA_W];
      beta5_q <= half_read[BETA5_LSB +: BETA_W];
      acc_q <= half_read[ACC_LSB +: ACC_W];
      psum_m_q <= half_read[PSUM_M_LSB +: SUM_M_W];
      asum_m_q <= half_read[ASUM_M_LSB +: SUM_M_W];
      asum_e_q <= half_read[ASUM_E_LSB +: SUM_E_W];
      count_q <= window_count;
      capture_q <= ~start_q & ~settled_q & (blocks_q < 9'(CAPTURE_BLOCKS));
      capture_point_q <= ~start_q & ~settled_q & capture_point;
      capture_shift_q <= capture_shift;
      window_end_q <= block_end_q & ((16'(window_count) >= window_q) | (blocks_q == 9'(MAX_BLOCKS - 1)));
      report_q <= block_end_q & settled_q
                  & ((16'(window_count) >= window_q) | (blocks_q == 9'(MAX_BLOCKS - 1)));
      if (level_sum[17]) begin
        if (scale_q != 5'd31) begin
          level_n_q <= level_sum[17:1];
          scale_n_q <= scale_q + 5'd1;
        end else begin
          level_n_q <= 17'h1FFFF;
          scale_n_q <= scale_q;
        end
      end else if (!level_sum[16] && (scale_q != 5'd0)) begin
        level_n_q <= {level_sum[15:0], 1'b0};
        scale_n_q <= scale_q - 5'd1;
      end else begin
        level_n_q <= level_sum[16:0];
        scale_n_q <= scale_q;
      end
    end
  end

  // MULTIPLIER SCHEDULE
  // Operands are loaded at the end of a step and their product is read three steps later.
  always_ff @(posedge datapath_clk) begin
    case (step)
      4'd2: begin
        mult1_a <= half_read[OMEGA_LSB +: OMEGA_W];
        mult1_b <= 18'(half_read[J_LSB +: J_W]);
        mult2_a <= 20'(signed'(half_read[ALPHA_LSB +: ALPHA_W]));
        mult2_b <= 18'(pairs(half_read[J_LSB +: J_W]));
      end
      4'd6: begin
        mult1_a <= 20'(signed'(acc_new));
        mult1_b <= 18'(BLOCK_ENERGY);
        mult2_a <= capture_q ? 20'd0 : 20'(signed'(fine));
        mult2_b <= capture_q ? 18'd0 : 18'(signed'(fine));
      end
      4'd7: begin
        mult1_a <= 20'(signed'(acc_new_q));
        mult1_b <= 18'(GAIN_THETA);
        mult2_a <= 20'(signed'(acc_new_q));
        mult2_b <= 18'(GAIN_OMEGA);
      end
      4'd8: begin
        mult1_a <= 20'(signed'(acc_new_q));
        mult1_b <= 18'(GAIN_ALPHA);
        mult2_a <= 20'(signed'(acc_new_q));
        mult2_b <= 18'(GAIN_BETA3);
      end
      4'd9: begin
        mult1_a <= partial;
        mult1_b <= 18'(signed'(acc_new_q));
        mult2_a <= 20'(signed'(acc_new_q));
        mult2_b <= 18'(GAIN_BETA5);
      end
      4'd10: begin
        mult1_a <= 20'(signed'(acc_new_q));
        mult1_b <= 18'(GAIN_BETA4);
      end
      4'd11: begin
        mult2_a <= 20'(signed'(ratio));
        mult2_b <= 18'(signed'(ratio));
      end
      default: begin
      end
    endcase
  end

  trk_s4_multiplier u_mult1 (.clk(datapath_clk), .a(mult1_a), .b(mult1_b), .product(product1));
  trk_s4_multiplier u_mult2 (.clk(datapath_clk), .a(mult2_a), .b(mult2_b), .product(product2));

  // STEP 5, PHASE RESIDUAL
  assign trend = {theta_q, 3'd0} + 18'((product1[19:0] + 20'd2) >> 2)
                 + 18'(($signed(product2[27:0]) + 28'sd1024) >>> 11);

  always_ff @(posedge datapath_clk) begin
    if (step == 4'd5) begin
      residual_q <= phase_q - trend;
    end
  end

  // STEP 6, BLOCK SUM
  assign residual_wide = {residual_q[17], residual_q};
  assign fine = 15'(($signed(residual_wide) + 19'sd8) >>> 4);
  assign coarse_round = 14'(($signed(residual_wide) + 19'sd16) >>> 5);

  always_comb begin
    if ($signed(coarse_round) > 14'sd2047) begin
      coarse = 12'h7FF;
    end else if ($signed(coarse_round) < -14'sd2048) begin
      coarse = 12'h800;
    end else begin
      coarse = coarse_round[11:0];
    end
  end

  assign acc_new = capture_q ? acc_q : acc_q + 17'(signed'(coarse));

  always_ff @(posedge datapath_clk) begin
    if (step == 4'd6) begin
      acc_new_q <= acc_new;
    end
  end

  // STEP 9, ENERGY SHARE
  assign partial = 20'(($signed(product1[29:0]) + 30'sd256) >>> 9);

  // STEP 6, CAPTURE
  // A capture point moves the line through the start record onto the record: the slope takes the residual
  // over the baseline 2^shift, and from block 1 on theta takes the share of the blocks already passed.
  assign residual_slope = $signed({residual_q[17], residual_q, 2'd0} + ((21'd1 << capture_shift_q) >> 1))
                          >>> capture_shift_q;
  assign omega_step = residual_slope[19:0];
  assign residual_25 = {residual_q[17], residual_q, 4'd0} + {{2{residual_q[17]}}, residual_q, 3'd0}
                       + 23'(signed'(residual_q));
  assign residual_125 = {residual_q, 7'd0} - {{6{residual_q[17]}}, residual_q, 1'd0} - 25'(signed'(residual_q));

  always_comb begin
    case (capture_shift_q)
      3'd5, 3'd6: theta_step = 15'(($signed(residual_25) + 23'sd128) >>> 8);
      3'd7: theta_step = 15'(($signed(residual_125) + 25'sd512) >>> 10);
      default: theta_step = 15'd0;
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    if (step == 4'd6) begin
      omega_n_q <= omega_q + omega_step;
    end else if ((step == 4'd10) && block_end_q) begin
      omega_n_q <= omega_q + 20'(($signed(23'(signed'(alpha_q)) * 23'sd25) + 23'sd256) >>> 9)
                   + 20'(($signed(product2[33:0]) + 34'sd32768) >>> 16);
    end
  end

  // STEP 10 AND 11, PHASE, FREQUENCY, ALPHA AND BETA3
  // The Butterworth terms 25 omega and 300 alpha of the block transition are fixed shifts and adds.
  logic [19:0] omega_advance;
  logic [30:0] alpha_advance;
  logic signed [14:0] beta3_sum;
  logic        beta4_small;
  logic [2:0]  beta4_round;
  logic signed [13:0] beta4_share;
  logic signed [18:0] alpha_sum;
  logic signed [14:0] beta5_sum;
  logic signed [14:0] beta4_sum;

  assign omega_advance = 20'(omega_q * 20'd25);
  assign alpha_advance = 31'(signed'(alpha_q)) * 31'sd300;

  // Beta4 enters beta3 truncated toward zero while it is below two LSB of beta3, and rounded above. Rounded near
  // zero, half an LSB would count twice its weight and keep the loop ringing on a noiseless input.
  assign beta4_small = (beta4_q[12:4] == 9'h000) | (beta4_q[12:4] == 9'h1FF);
  assign beta4_round = beta4_small ? (beta4_q[12] ? 3'd7 : 3'd0) : 3'd4;
  assign beta4_share = ($signed(14'(signed'(beta4_q))) + $signed({11'd0, beta4_round})) >>> 3;
  assign beta3_sum = 15'(signed'(beta3_q)) + 15'(beta4_share)
                     + 15'(($signed(product2[36:0]) + 37'sd524288) >>> 20);

  always_ff @(posedge datapath_clk) begin
    if (step == 4'd6) begin
      theta_n_q <= theta_q + theta_step;
    end else if ((step == 4'd10) && block_end_q) begin
      theta_n_q <= theta_q + 15'((omega_advance + 20'd16) >> 5)
                   + 15'(($signed(alpha_advance) + 31'sd8192) >>> 14)
                   + 15'(($signed(product1[33:0]) + 34'sd32768) >>> 16);
    end
    if ((step == 4'd11) && block_end_q) begin
      beta3_n_q <= saturate13(beta3_sum);
    end
  end

  // STEP 11 AND 12, ALPHA AND BETA5
  assign alpha_sum = 19'(signed'(alpha_q)) + 19'(signed'(beta3_q))
                     + 19'(($signed(product1[35:0]) + 36'sd32768) >>> 16);
  assign beta5_sum = 15'(signed'(beta5_q)) + 15'(($signed(product2[36:0]) + 37'sd524288) >>> 20);

  always_ff @(posedge datapath_clk) begin
    if ((step == 4'd11) && block_end_q) begin
      if (alpha_sum > 19'sd65535) begin
        alpha_n_q <= 17'h0FFFF;
      end else if (alpha_sum < -19'sd65536) begin
        alpha_n_q <= 17'h10000;
      end else begin
        alpha_n_q <= alpha_sum[16:0];
      end
    end
    if ((step == 4'd12) && block_end_q) begin
      beta5_n_q <= saturate13(beta5_sum);
    end
  end

  // STEP 12 TO 14, PHASE ENERGY
  always_ff @(posedge datapath_clk) begin
    if (step == 4'd9) begin
      square_q <= product2[29:0];
    end
    if (step == 4'd12) begin
      term_q <= 34'(square_q) - ((block_end_q) ? 34'(($signed(product1[37:0]) + 38'sd64) >>> 7) : 34'd0);
    end
  end

  assign phase_term = term_q;

  trk_s4_energy u_phase_energy (
    .mantissa(psum_m_q),
    .exponent(psum_e_q),
    .term(phase_term),
    .total(psum_total)
  );

  // STEP 13 TO 15, BETA4 AND INTENSITY ENERGY
  assign ratio = {1'b0, quotient} - 17'd4096;
  assign beta4_sum = 15'(signed'(beta4_q)) + 15'(($signed(14'(signed'(beta5_q))) + 14'sd16) >>> 5)
                     + 15'(($signed(product1[36:0]) + 37'sd524288) >>> 20);
  assign ratio_term = product2[33:0];

  trk_s4_energy u_ratio_energy (
    .mantissa(asum_m_q),
    .exponent(asum_e_q),
    .term(ratio_term),
    .total(asum_total)
  );

  always_ff @(posedge datapath_clk) begin
    if (step == 4'd13) begin
      psum_total_q <= psum_total;
    end
    if (step == 4'd14) begin
      psum_m_n_q <= psum_m_n;
    end
    if ((step == 4'd13) && block_end_q) begin
      beta4_n_q <= saturate13(beta4_sum);
    end
    if (step == 4'd14) begin
      asum_total_q <= asum_total;
    end
  end

  function automatic logic [12:0] saturate13(input logic signed [14:0] value);
    if (value > 15'sd4095) begin
      return 13'h0FFF;
    end
    if (value < -15'sd4096) begin
      return 13'h1000;
    end
    return value[12:0];
  endfunction

  // NORMALIZATION
  // Each total is normalized in the step after its sum, from the register,
  // because the sum and the leading-one search together miss the clock. The
  // held exponents stay put until step 2 of the next pass.
  trk_s4_normalize u_phase_normalize (
    .total(psum_total_q),
    .exponent(psum_e_q),
    .mantissa(psum_m_n),
    .exponent_out(psum_e_n)
  );

  trk_s4_normalize u_ratio_normalize (
    .total(asum_total_q),
    .exponent(asum_e_q),
    .mantissa(asum_m_n),
    .exponent_out(asum_e_n)
  );

  // WRITE-BACK
  always_comb begin
    early_out = '0;
    late_out = '0;
    if (start_q) begin
      early_out[J_LSB +: J_W] = 5'd1;
      early_out[EPOCH_LSB +: EPOCH_W] = epoch_q;
      early_out[THETA_LSB +: THETA_W] = phase_q[17:3];
      early_out[LEVEL_LSB +: LEVEL_W] = {start_shifted, 5'd0};
      early_out[SCALE_LSB +: SCALE_W] = start_scale;
    end else begin
      early_out[J_LSB +: J_W] = block_end_q ? 5'd0 : j_q + 5'd1;
      early_out[BLOCKS_LSB +: BLOCKS_W] = (!block_end_q) ? blocks_q : (window_end_q ? 9'd0 : blocks_q + 9'd1);
      early_out[SETTLED_BIT] = settled_q | window_end_q;
      early_out[EPOCH_LSB +: EPOCH_W] = epoch_q;
      early_out[THETA_LSB +: THETA_W] = (block_end_q | capture_point_q) ? theta_n_q : theta_q;
      early_out[OMEGA_LSB +: OMEGA_W] = (block_end_q | capture_point_q) ? omega_n_q : omega_q;
      early_out[ALPHA_LSB +: ALPHA_W] = block_end_q ? alpha_n_q : alpha_q;
      early_out[LEVEL_LSB +: LEVEL_W] = level_n_q;
      early_out[SCALE_LSB +: SCALE_W] = scale_n_q;
      early_out[PSUM_E_LSB +: SUM_E_W] = window_end_q ? 5'd0 : psum_e_n;
      late_out[BETA3_LSB +: BETA_W] = block_end_q ? beta3_n_q : beta3_q;
      late_out[BETA4_LSB +: BETA_W] = block_end_q ? beta4_n_q : beta4_q;
      late_out[BETA5_LSB +: BETA_W] = block_end_q ? beta5_n_q : beta5_q;
      late_out[ACC_LSB +: ACC_W] = block_end_q ? 17'd0 : acc_new_q;
      late_out[PSUM_M_LSB +: SUM_M_W] = window_end_q ? 17'd0 : psum_m_n_q;
      late_out[ASUM_M_LSB +: SUM_M_W] = window_end_q ? 17'd0 : asum_m_n;
      late_out[ASUM_E_LSB +: SUM_E_W] = window_end_q ? 5'd0 : asum_e_n;
    end
  end

  // START VALUES
  always_comb begin
    start_scale = 5'd0;
    for (int k = 12; k < 32; k++) begin
      if (power_q[k]) begin
        start_scale = 5'(k - 11);
      end
    end
  end

  assign start_shifted = 12'(power_q >> start_scale);

  // WINDOW RESULT
  trk_s4_result u_result (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .load((step == 4'd15) & active & report_q & ~result_busy),
    .antenna(antenna_q),
    .channel(channel_q),
    .count(count_q),
    .phase_mantissa(psum_m_n_q),
    .phase_exponent(psum_e_n),
    .ratio_mantissa(asum_m_n),
    .ratio_exponent(asum_e_n),
    .busy(result_busy),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data)
  );

endmodule
