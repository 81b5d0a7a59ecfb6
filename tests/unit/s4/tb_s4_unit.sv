// Self-checking testbench of the S4 unit against the reference model.
`timescale 1ns / 1ps
module tb_s4_unit;

  import trk_s4_pkg::*;
  import trk_s4_model::*;

  localparam int CHANNELS = 12;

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

  // DRIVER
  task automatic send(input int g);
    logic [127:0] record;
    logic [191:0] next_state;
    logic         valid;
    logic [127:0] packet;
    int           slot;
    record = next_record(g);
    slot = {gen_antenna[g], gen_channel[g]};
    // Inputs change 100 ps after the edge, as a register's output would, so that a gated clock's edge
    // in the same time step still takes the values from before it.
    obs_valid <= #0.1 1'b1;
    obs_antenna <= #0.1 gen_antenna[g];
    obs_record <= #0.1 record;
    @(negedge clk);
    while (!obs_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    s4_step(model_state[slot], gen_antenna[g], record, s4_window, next_state, valid, packet);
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
    end
    result_ready <= #0.1 ($urandom_range(3, 0) != 0);
  end

  // STIMULUS
  initial begin
    int seed;
    int total;
    int g;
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
