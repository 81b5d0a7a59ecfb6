// Self-checking testbench of the S4 unit against the reference model.
`timescale 1ns / 1ps
module tb_s4_unit;

  import trk_s4_pkg::*;
  import trk_s4_model::*;

  localparam int CHANNELS = 12;
  localparam int QUIET_MAX = 18;
  localparam int QUIET_WINDOW = 6000;
  localparam real TOLERANCE = 0.1;        // sigma-phi against the record noise, relative
  localparam int RAMPS = 4;
  localparam real RAMP_SIGMA = 0.003;     // rad, sigma-phi of a noiseless ramp in its first packet
  localparam int RAMP_SUM = 64;           // 2^-11 cycle, block sum of a noiseless ramp in its first packet window

  logic         clk;
  logic         rst_n;
  logic [15:0]  s4_window;
  logic         obs_valid;
  logic         obs_ready;
  logic [1:0]   obs_antenna;
  logic [127:0] obs_record;
  logic         result_valid;
  logic         result_ready;
  logic [127:0] result_data;
  logic         busy;

  trk_s4_unit u_s4 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .epoch(1'b0),
    .s4_window(s4_window),
    .obs_valid(obs_valid),
    .obs_ready(obs_ready),
    .obs_antenna(obs_antenna),
    .obs_record(obs_record),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .busy(busy)
  );

  initial begin
    clk = 1'b0;
    forever #3.25 clk = ~clk;
  end

  // CHANNEL GENERATORS
  logic [1:0]   gen_antenna [CHANNELS];
  logic [6:0]   gen_channel [CHANNELS];
  longint       gen_phase [CHANNELS];      // 2^-32 cycle
  longint       gen_frequency [CHANNELS];  // 2^-32 cycle per record
  longint       gen_rate [CHANNELS];       // 2^-32 cycle per record^2
  longint       gen_level [CHANNELS];
  int           gen_epoch [CHANNELS];
  int           gen_count [CHANNELS];

  // QUIET CHANNELS
  // Record noise of 0.13 rad at 45 dB-Hz, growing as 1/sqrt(C/N0) towards 30 dB-Hz.
  int           quiet_count;
  real          quiet_cn0 [QUIET_MAX];
  real          quiet_noise [QUIET_MAX];     // rad rms per record
  real          quiet_rate [QUIET_MAX];      // Hz/s
  real          quiet_doppler [QUIET_MAX];   // Hz
  longint       quiet_phase [QUIET_MAX];     // 2^-32 cycle
  longint       quiet_frequency [QUIET_MAX]; // 2^-32 cycle per record
  longint       quiet_step [QUIET_MAX];      // 2^-32 cycle per record^2
  int           quiet_epoch [QUIET_MAX];
  int           quiet_packets [QUIET_MAX];
  real          quiet_worst;
  logic [63:0]  quiet_random;

  // NOISELESS RAMPS
  // The first two are the noiseless cases of the error script, with the same records.
  real          ramp_rate [RAMPS] = '{1.0, -1.0, 0.5, -0.8};        // Hz/s
  real          ramp_doppler [RAMPS] = '{2000.0, -4000.0, 1500.0, 2500.0}; // Hz
  int           ramp_packets [RAMPS];
  int           ramp_sum_worst;
  real          ramp_sigma_worst;

  // MODEL
  logic [191:0] model_state [512];
  logic [127:0] expected [$];
  int           errors;
  int           records;
  int           results;
  int           windows_checked;
  int           state_checks;
  int           spacing_min;
  int           spacing_max;
  longint       cycle;
  longint       last_accept;
  int           pending_slot;
  logic         pending;

  function automatic logic [31:0] memory_word(input int macro, input int address);
    case (macro)
      0: return u_s4.u_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return u_s4.u_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return u_s4.u_ram2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      3: return u_s4.u_ram3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4: return u_s4.u_ram4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      5: return u_s4.u_ram5.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      6: return u_s4.u_ram6.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      7: return u_s4.u_ram7.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      8: return u_s4.u_ram8.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      9: return u_s4.u_ram9.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      10: return u_s4.u_ram10.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return u_s4.u_ram11.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  function automatic logic [191:0] stored_state(input logic [1:0] antenna, input logic [6:0] channel);
    logic [191:0] state;
    for (int r = 0; r < 3; r++) begin
      for (int w = 0; w < 2; w++) begin
        state[64 * r + 32 * w +: 32] = memory_word(3 * int'(antenna) + r, 2 * int'(channel) + w);
      end
    end
    return state;
  endfunction

  function automatic void fill_memories();
    for (int a = 0; a < 256; a++) begin
      u_s4.u_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = $urandom;
      u_s4.u_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = $urandom;
      u_s4.u_ram2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = $urandom;
      u_s4.u_ram3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = $urandom;
      u_s4.u_ram4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = $urandom;
      u_s4.u_ram5.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = $urandom;
      u_s4.u_ram6.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = $urandom;
      u_s4.u_ram7.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = $urandom;
      u_s4.u_ram8.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = $urandom;
      u_s4.u_ram9.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = $urandom;
      u_s4.u_ram10.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = $urandom;
      u_s4.u_ram11.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = $urandom;
    end
  endfunction

  function automatic longint noise(input int amplitude);
    return longint'($urandom_range(2 * amplitude, 0)) - longint'(amplitude);
  endfunction

  // Next record of generator g, with its rare events
  function automatic logic [127:0] next_record(input int g);
    logic [127:0] record;
    longint       power;
    int           event_draw;
    record = '0;
    event_draw = $urandom_range(999, 0);
    gen_frequency[g] += gen_rate[g];
    gen_phase[g] += gen_frequency[g] + noise(32'h0100_0000) * longint'(g % 4 + 1);
    if (event_draw == 0) begin
      gen_phase[g] += 64'sh8000_0000 * longint'($urandom_range(3, 1));
    end
    power = gen_level[g] + (gen_level[g] * noise(1000)) / 4000;
    if (event_draw == 1) begin
      power = gen_level[g] * 40;
    end
    if (event_draw == 2) begin
      power = 0;
    end
    if ((event_draw >= 3) && (event_draw < 6)) begin
      gen_level[g] = gen_level[g] * longint'($urandom_range(4, 1)) / 2 + 1;
    end
    if (power < 0) begin
      power = 0;
    end
    if (power > 64'hFFFF_FFFF) begin
      power = 64'hFFFF_FFFF;
    end
    gen_epoch[g] = (gen_epoch[g] + 10) % 64;
    if (event_draw == 7) begin
      gen_epoch[g] = (gen_epoch[g] + 10) % 64;
    end
    record[31:25] = gen_channel[g];
    record[7] = (gen_count[g] == 0) || (event_draw == 8);
    record[6] = (event_draw == 9);
    record[5:0] = 6'(gen_epoch[g]);
    record[63:32] = 32'(power);
    record[95:64] = 32'(gen_phase[g] >>> 16);
    gen_count[g]++;
    return record;
  endfunction

  // The quiet channels draw from a generator of their own (xorshift64), so that their records do not depend on
  // how many draws the result stalls took before them.
  function automatic int unsigned quiet_draw();
    quiet_random ^= quiet_random << 13;
    quiet_random ^= quiet_random >> 7;
    quiet_random ^= quiet_random << 17;
    return quiet_random[63:32];
  endfunction

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = (real'(quiet_draw()) + 1.0) / 4294967296.0;
    u2 = real'(quiet_draw()) / 4294967296.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  function automatic logic [6:0] quiet_channel(input int q);
    return 7'((q * 11 + 1) % 128);
  endfunction

  // Next record of quiet channel q: constant Doppler, a constant Doppler rate and Gaussian record noise
  function automatic logic [127:0] next_quiet(input int q, input logic first);
    logic [127:0] record;
    longint       noisy;
    record = '0;
    quiet_frequency[q] += quiet_step[q];
    quiet_phase[q] += quiet_frequency[q];
    noisy = quiet_phase[q] + longint'(gaussian() * quiet_noise[q] / 6.283185307179586 * 4294967296.0);
    quiet_epoch[q] = (quiet_epoch[q] + 10) % 64;
    record[31:25] = quiet_channel(q);
    record[7] = first;
    record[5:0] = 6'(quiet_epoch[q]);
    record[63:32] = 32'(64'sd1048576 + longint'(quiet_draw() % 2049) - 64'sd1024);
    record[95:64] = 32'(noisy >>> 16);
    return record;
  endfunction

  // DRIVER
  task automatic send(input int g);
    send_record(gen_antenna[g], next_record(g));
  endtask

  task automatic send_record(input logic [1:0] antenna, input logic [127:0] record);
    logic [191:0] next_state;
    logic         valid;
    logic [127:0] packet;
    int           slot;
    slot = {antenna, record[31:25]};
    // Inputs change 100 ps after the edge, as a register's output would, so that a gated clock's edge
    // in the same time step still takes the values from before it.
    obs_valid <= #0.1 1'b1;
    obs_antenna <= #0.1 antenna;
    obs_record <= #0.1 record;
    @(negedge clk);
    while (!obs_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    s4_step(model_state[slot], antenna, record, s4_window, next_state, valid, packet);
    model_state[slot] = next_state;
    if (valid) begin
      expected.push_back(packet);
    end
    records++;
    obs_valid <= #0.1 1'b0;
  endtask

  // STATE AND RESULT CHECKS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (obs_valid && obs_ready) begin
      if (last_accept >= 0) begin
        if (cycle - last_accept < longint'(spacing_min)) begin
          spacing_min = int'(cycle - last_accept);
        end
        if (cycle - last_accept > longint'(spacing_max)) begin
          spacing_max = int'(cycle - last_accept);
        end
      end
      last_accept <= cycle;
      pending_slot <= {obs_antenna, obs_record[31:25]};
    end
    if (u_s4.active && u_s4.finish) begin
      pending <= 1'b1;
    end
    if (pending) begin
      pending <= 1'b0;
      state_checks++;
      if (stored_state(2'(pending_slot >> 7), 7'(pending_slot)) !== model_state[pending_slot]) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH state of slot %0d after record %0d\n  rtl   %h\n  model %h", pending_slot, records,
                   stored_state(2'(pending_slot >> 7), 7'(pending_slot)), model_state[pending_slot]);
        end
      end
    end
    if (result_valid && result_ready) begin
      results++;
      if (expected.size() == 0) begin
        errors++;
        $display("MISMATCH unexpected packet %h", result_data);
      end else begin
        if (result_data !== expected[0]) begin
          errors++;
          $display("MISMATCH packet\n  rtl   %h\n  model %h", result_data, expected[0]);
        end
        void'(expected.pop_front());
      end
      check_quiet(result_data);
      check_ramp(result_data);
    end
    result_ready <= #0.1 ($urandom_range(3, 0) != 0);
  end

  function automatic real distance(input real ratio);
    return (ratio > 1.0) ? ratio - 1.0 : 1.0 - ratio;
  endfunction

  // A quiet channel's packet must read its record noise
  function automatic void check_quiet(input logic [127:0] packet);
    real sigma;
    real ratio;
    for (int q = 0; q < quiet_count; q++) begin
      if ((packet[61:60] == 2'(q % 4)) && (packet[59:53] == quiet_channel(q))) begin
        quiet_packets[q]++;
        sigma = real'(packet[111:96]) / 4096.0;
        ratio = sigma / quiet_noise[q];
        if (distance(ratio) > distance(quiet_worst)) begin
          quiet_worst = ratio;
        end
        $display("QUIET %0.0f dB-Hz, %0.1f Hz/s, %0.0f Hz: sigma-phi %0.4f rad, record noise %0.4f rad", quiet_cn0[q],
                 quiet_rate[q], quiet_doppler[q], sigma, quiet_noise[q]);
        if ((ratio > 1.0 + TOLERANCE) || (ratio < 1.0 - TOLERANCE)) begin
          errors++;
          $display("MISMATCH quiet channel %0d of antenna %0d reads sigma-phi %0.4f rad against %0.4f rad",
                   quiet_channel(q), q % 4, sigma, quiet_noise[q]);
        end
      end
    end
  endfunction

  function automatic logic [6:0] ramp_channel(input int r);
    return 7'(90 + r);
  endfunction

  // Record n of ramp r, rounded to 2^-16 cycle as the error script does
  function automatic logic [127:0] next_ramp(input int r, input int n);
    logic [127:0] record;
    real          t;
    real          cycles;
    record = '0;
    t = real'(n) / 100.0;
    cycles = ramp_doppler[r] * t + 0.5 * ramp_rate[r] * t * t;
    record[31:25] = ramp_channel(r);
    record[7] = (n == 0);
    record[5:0] = 6'((n * 10) % 64);
    record[63:32] = 32'd1048576;
    record[95:64] = 32'(longint'(cycles * 65536.0));
    return record;
  endfunction

  // A noiseless ramp's first packet must read its residual near zero
  function automatic void check_ramp(input logic [127:0] packet);
    real sigma;
    for (int r = 0; r < RAMPS; r++) begin
      if ((packet[61:60] == 2'(r % 4)) && (packet[59:53] == ramp_channel(r))) begin
        ramp_packets[r]++;
        sigma = real'(packet[111:96]) / 4096.0;
        if (sigma > ramp_sigma_worst) begin
          ramp_sigma_worst = sigma;
        end
        $display("RAMP %0.1f Hz/s, %0.0f Hz: sigma-phi %0.4f rad", ramp_rate[r], ramp_doppler[r], sigma);
        if (sigma > RAMP_SIGMA) begin
          errors++;
          $display("MISMATCH noiseless ramp of channel %0d reads sigma-phi %0.4f rad", ramp_channel(r), sigma);
        end
      end
    end
  endfunction

  // STIMULUS
  initial begin
    int seed;
    int total;
    int g;
    int quiet_records;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("records=%d", total)) begin
      total = 20000;
    end
    void'($urandom(seed));
    errors = 0;
    records = 0;
    results = 0;
    state_checks = 0;
    spacing_min = 1000;
    spacing_max = 0;
    cycle = 0;
    last_accept = -1;
    pending = 1'b0;
    s4_window = 16'd75;
    obs_valid = 1'b0;
    obs_antenna = '0;
    obs_record = '0;
    result_ready = 1'b1;
    rst_n = 1'b0;
    foreach (model_state[k]) begin
      model_state[k] = '0;
    end
    for (int k = 0; k < CHANNELS; k++) begin
      gen_antenna[k] = 2'(k % 4);
      gen_channel[k] = 7'(k * 11 % 128);
      gen_phase[k] = longint'($urandom) <<< 16;
      gen_frequency[k] = (longint'($urandom_range(12000, 0)) - 6000) * 64'sd42949673;
      gen_rate[k] = (longint'($urandom_range(800, 0)) - 400) * 64'sd429;
      gen_level[k] = longint'(1) <<< $urandom_range(28, 6);
      gen_epoch[k] = $urandom_range(63, 0);
      gen_count[k] = 0;
    end
    fill_memories();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // reset sweep
    @(posedge clk);
    while (busy) begin
      if (obs_ready) begin
        errors++;
        $display("MISMATCH obs_ready high during the sweep");
      end
      @(posedge clk);
    end
    for (int a = 0; a < 4; a++) begin
      for (int c = 0; c < 128; c++) begin
        if (stored_state(2'(a), 7'(c)) != '0) begin
          errors++;
          $display("MISMATCH state of antenna %0d channel %0d not cleared by the sweep", a, c);
        end
      end
    end

    // records, back to back and with gaps
    for (int n = 0; n < total; n++) begin
      g = $urandom_range(CHANNELS - 1, 0);
      if (n == total / 2) begin
        s4_window = 16'd40;
      end
      send(g);
      if ($urandom_range(3, 0) == 0) begin
        repeat ($urandom_range(20, 1)) @(posedge clk);
      end
    end
    repeat (80) @(posedge clk);

    // residual at the top of the clip
    // A noiseless channel at constant phase holds its trend exactly, so one record 2 cycles less 8 LSB above it
    // gives the largest positive residual, which the block sum must clip at +1 cycle.
    for (int n = 0; n < 300; n++) begin
      logic [127:0] record;
      record = '0;
      record[31:25] = 7'd127;
      record[7] = (n == 0);
      record[5:0] = 6'((n * 10) % 64);
      record[63:32] = 32'd1048576;
      record[95:64] = (n == 200) ? 32'h0002_1FF8 : 32'h0000_2000;
      send_record(2'd3, record);
    end
    repeat (80) @(posedge clk);

    // noiseless ramps over two windows
    // The block sum before the last record of each block is read from the model's state, which the macros match
    // after every record. In the second window, which the first packet covers, it must stay near zero.
    s4_window = 16'(QUIET_WINDOW);
    ramp_sum_worst = 0;
    ramp_sigma_worst = 0.0;
    for (int r = 0; r < RAMPS; r++) begin
      ramp_packets[r] = 0;
    end
    for (int n = 0; n < 2 * QUIET_WINDOW; n++) begin
      for (int r = 0; r < RAMPS; r++) begin
        logic [191:0] state;
        longint       sum;
        send_record(2'(r % 4), next_ramp(r, n));
        state = model_state[{2'(r % 4), ramp_channel(r)}];
        sum = signed_field({state[191:160], state[127:96], state[63:32]}, ACC_LSB, ACC_W);
        if ((n >= QUIET_WINDOW) && (state[J_LSB +: J_W] == 5'(BLOCK - 1))) begin
          if (sum < 0) begin
            sum = -sum;
          end
          if (sum > longint'(ramp_sum_worst)) begin
            ramp_sum_worst = int'(sum);
          end
        end
      end
    end
    repeat (80) @(posedge clk);
    for (int r = 0; r < RAMPS; r++) begin
      if (ramp_packets[r] != 1) begin
        errors++;
        $display("MISMATCH noiseless ramp of channel %0d sent %0d packets", ramp_channel(r), ramp_packets[r]);
      end
    end
    if (ramp_sum_worst > RAMP_SUM) begin
      errors++;
      $display("MISMATCH noiseless ramps reach a block sum of %0d in their first packet", ramp_sum_worst);
    end
    $display("FIGURE s4_ramp_block_sum_worst %0d", ramp_sum_worst);
    $display("FIGURE s4_ramp_sigma_phi_worst %0.4f", ramp_sigma_worst);

    // quiet channels, started together and sent in turn over two windows
    // The default runs one channel for each C/N0 with rates 0, +1 and -1 Hz/s in turn, +quiet_all every pair.
    quiet_count = $test$plusargs("quiet_all") ? 18 : 6;
    if (!$value$plusargs("quiet_records=%d", quiet_records)) begin
      quiet_records = 2 * QUIET_WINDOW;
    end
    quiet_worst = 1.0;
    quiet_random = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    for (int q = 0; q < quiet_count; q++) begin
      quiet_cn0[q] = 30.0 + 5.0 * real'(q % 6);
      quiet_noise[q] = 0.13 * $pow(10.0, (45.0 - quiet_cn0[q]) / 20.0);
      case (((q % 6) + (q / 6)) % 3)
        0: quiet_rate[q] = 0.0;
        1: quiet_rate[q] = 1.0;
        default: quiet_rate[q] = -1.0;
      endcase
      quiet_doppler[q] = real'(quiet_draw() % 6001) - 3000.0;
      quiet_phase[q] = longint'(quiet_draw()) <<< 16;
      quiet_frequency[q] = longint'(quiet_doppler[q] * 0.01 * 4294967296.0);
      quiet_step[q] = longint'(quiet_rate[q] * 1.0e-4 * 4294967296.0);
      quiet_epoch[q] = int'(quiet_draw() % 64);
      quiet_packets[q] = 0;
    end
    s4_window = 16'(QUIET_WINDOW);
    for (int n = 0; n < quiet_records; n++) begin
      for (int q = 0; q < quiet_count; q++) begin
        send_record(2'(q % 4), next_quiet(q, n == 0));
      end
    end
    repeat (400) @(posedge clk);
    for (int q = 0; q < quiet_count; q++) begin
      if (quiet_packets[q] != quiet_records / QUIET_WINDOW - 1) begin
        errors++;
        $display("MISMATCH quiet channel %0d of antenna %0d sent %0d packets", quiet_channel(q), q % 4,
                 quiet_packets[q]);
      end
    end
    $display("FIGURE s4_quiet_sigma_phi_of_noise_worst %0.3f", quiet_worst);

    if (expected.size() != 0) begin
      errors++;
      $display("MISMATCH %0d packets missing", expected.size());
    end
    if (spacing_min != RECORD_SPACING) begin
      errors++;
      $display("MISMATCH shortest record spacing %0d cycles", spacing_min);
    end
    $display("FIGURE s4_record_spacing_cycles %0d", spacing_min);
    $display("FIGURE s4_records %0d", records);
    $display("FIGURE s4_packets %0d", results);
    $display("FIGURE s4_state_checks %0d", state_checks);
    $display("%0d passed, %0d failed", state_checks + results - errors, errors);
    if (errors != 0) begin
      $fatal(1, "S4 unit differs from the model");
    end
    $finish;
  end

endmodule
