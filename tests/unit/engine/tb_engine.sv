// Unit testbench of trk_engine against the loop reference model.
module tb_engine;
  import trk_loop_pkg::*;
  import trk_loop_model::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [6:0]   chan;
  logic [17:0]  pi;
  logic [17:0]  pq;
  logic [17:0]  ei;
  logic [17:0]  eq;
  logic [17:0]  li;
  logic [17:0]  lq;
  logic [15:0]  epoch;
  logic [3:0]   decim_count;
  logic [191:0] state_in;
  logic [63:0]  gains_in;
  logic         state_valid;
  logic [6:0]   state_chan;
  logic [191:0] state_out;
  logic         nco_valid;
  logic [6:0]   nco_chan;
  logic [31:0]  nco_carr;
  logic [31:0]  nco_code;
  logic         rec_valid;
  logic [127:0] rec_data;

  trk_engine u_dut (.*);

  always #5 clk = ~clk;

  // CHANNEL MEMORY AND EXPECTED PASSES
  typedef struct {
    int           start_cycle;
    logic [6:0]   chan;
    logic [191:0] state;
    logic [63:0]  gains;
    pass_result_t result;
  } pass_t;

  logic [191:0] state_memory [128];
  logic [63:0]  gain_memory [128];
  pass_t        in_flight [$];
  int           cycle = 0;
  int           passes = 0;
  int           errors = 0;
  int           records = 0;
  int           lost_passes = 0;
  int           restart_passes = 0;
  int           slips = 0;

  function automatic logic [17:0] random_dump(input int kind);
    int choice;
    choice = $urandom_range(0, 9);
    if (kind == 0 || choice == 0)
      return 18'($urandom);
    if (choice == 1)
      return (($urandom & 1) != 0) ? 18'h20000 : 18'h1ffff;
    if (choice == 2)
      return 18'($signed($urandom_range(0, 8)) - 4);
    return 18'($signed($urandom_range(0, 4000)) - 2000);
  endfunction

  function automatic logic [191:0] random_state();
    logic [191:0] s;
    for (int i = 0; i < 6; i++)
      s[32 * i +: 32] = $urandom;
    // Keep most channels out of the lost state so that every path is exercised
    if ($urandom_range(0, 3) != 0)
      s[LOST_BIT] = 1'b0;
    if ($urandom_range(0, 3) != 0)
      s[STAMP_LSB +: STAMP_WIDTH] = epoch - 16'($urandom_range(0, 6));
    return s;
  endfunction

  // Tracking start: the host's start values
  function automatic logic [191:0] start_state(input logic [31:0] freq, input logic [1:0] band);
    logic [191:0] s;
    s = '0;
    s[FREQ_LSB +: FREQ_WIDTH] = freq;
    s[BAND_LSB +: BAND_WIDTH] = band;
    s[START_BIT] = 1'b1;
    return s;
  endfunction

  // DRIVE ONE PASS
  task automatic run_pass(input logic [6:0] c, input logic [17:0] d [6], input logic [15:0] ep,
                          input logic [3:0] dc);
    pass_t p;
    @(negedge clk);
    p.start_cycle = cycle;
    p.chan = c;
    p.state = state_memory[c];
    p.gains = gain_memory[c];
    p.result = engine_pass(p.state, p.gains, d[0], d[1], d[2], d[3], d[4], d[5], ep, dc, c);
    state_memory[c] = p.result.state;
    in_flight.push_back(p);
    passes++;
    if (p.result.rec_valid)
      records++;
    if (p.result.state[LOST_BIT])
      lost_passes++;
    if (p.result.rec_valid && p.result.rec_data[7])
      restart_passes++;
    if (p.result.rec_valid && p.result.rec_data[8])
      slips++;
    start = 1'b1;
    chan = c;
    pi = d[0];
    pq = d[1];
    ei = d[2];
    eq = d[3];
    li = d[4];
    lq = d[5];
    epoch = ep;
    decim_count = dc;
    @(negedge clk);
    start = 1'b0;
    chan = 7'($urandom);
    pi = 18'($urandom);
    pq = 18'($urandom);
    ei = 18'($urandom);
    eq = 18'($urandom);
    li = 18'($urandom);
    lq = 18'($urandom);
    epoch = 16'($urandom);
    decim_count = 4'($urandom);
    repeat (2) @(negedge clk);
  endtask

  task automatic idle(input int slots);
    repeat (4 * slots) @(negedge clk);
  endtask

  // Inputs change on the falling edge, so the engine samples them without a race
  always @(posedge clk)
    cycle <= cycle + 1;

  // MEMORY READ AND CHECKS
  always @(negedge clk) begin : check
    state_in = {6{$urandom}};
    gains_in = {2{$urandom}};
    foreach (in_flight[i]) begin
      if (cycle == in_flight[i].start_cycle + READ_LATENCY) begin
        state_in = in_flight[i].state;
        gains_in = in_flight[i].gains;
      end
    end
    if (rst_n) begin
      logic nco_expected;
      logic state_expected;
      nco_expected = 1'b0;
      state_expected = 1'b0;
      foreach (in_flight[i]) begin
        if (cycle == in_flight[i].start_cycle + NCO_LATENCY) begin
          nco_expected = 1'b1;
          if (!nco_valid || nco_chan !== in_flight[i].chan || nco_carr !== in_flight[i].result.nco_carr ||
              nco_code !== in_flight[i].result.nco_code) begin
            errors++;
            if (errors < 10)
              $display("ERROR nco chan %0d: carr %h code %h, expected %h %h", in_flight[i].chan, nco_carr,
                       nco_code, in_flight[i].result.nco_carr, in_flight[i].result.nco_code);
          end
        end
        if (cycle == in_flight[i].start_cycle + ENGINE_LATENCY ||
            cycle == in_flight[i].start_cycle + ENGINE_LATENCY + 1) begin
          if (state_chan !== in_flight[i].chan || state_out !== in_flight[i].result.state) begin
            errors++;
            if (errors < 10)
              $display("ERROR state chan %0d:\n  got      %h\n  expected %h", in_flight[i].chan, state_out,
                       in_flight[i].result.state);
          end
        end
        if (cycle == in_flight[i].start_cycle + ENGINE_LATENCY) begin
          state_expected = 1'b1;
          if (!state_valid || rec_valid !== in_flight[i].result.rec_valid ||
              (rec_valid && rec_data !== in_flight[i].result.rec_data)) begin
            errors++;
            if (errors < 10)
              $display("ERROR record chan %0d: valid %b %h, expected %b %h", in_flight[i].chan, rec_valid,
                       rec_data, in_flight[i].result.rec_valid, in_flight[i].result.rec_data);
          end
        end
      end
      if (nco_valid && !nco_expected) begin
        errors++;
        $display("ERROR nco_valid without a pass in cycle %0d", cycle);
      end
      if ((state_valid || rec_valid) && !state_expected) begin
        errors++;
        $display("ERROR state_valid or rec_valid without a pass in cycle %0d", cycle);
      end
      while (in_flight.size() > 0 && cycle > in_flight[0].start_cycle + ENGINE_LATENCY + 1)
        void'(in_flight.pop_front());
    end
  end

  // TEST SEQUENCE
  logic [17:0] dump [6];
  logic [15:0] epoch_count;
  int          kind;
  real         doppler;
  real         carrier;

  initial begin
    chan = '0;
    pi = '0;
    pq = '0;
    ei = '0;
    eq = '0;
    li = '0;
    lq = '0;
    epoch = '0;
    decim_count = '0;
    for (int c = 0; c < 128; c++) begin
      state_memory[c] = STATE_IDLE;
      gain_memory[c] = GAIN_TABLE[c % BANDWIDTHS];
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Idle channels after the reset sweep: lost, NCO words zero
    epoch_count = 16'd7;
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 6; k++)
        dump[k] = random_dump(1);
      run_pass(7'(c), dump, epoch_count, 4'(epoch_count % 10));
    end

    // Tracking: started channels on a synthetic carrier with a Doppler ramp, every epoch
    for (int c = 0; c < 32; c++)
      state_memory[c] = start_state(32'($signed(-50000 + 3000 * c) * 67), 2'(c % 4));
    carrier = 0.0;
    doppler = 0.0;
    for (int n = 0; n < 300; n++) begin
      epoch_count++;
      doppler = doppler + 0.0001;
      carrier = carrier + doppler;
      for (int c = 0; c < 32; c++) begin
        // Survey-like gaps on a few channels
        if (c >= 28 && n > 100 && n < 100 + 3 * c)
          continue;
        dump[0] = 18'($rtoi(3000.0 * $cos(6.2831853 * carrier * 0.01 * (c + 1))) + $urandom_range(0, 400) - 200);
        dump[1] = 18'($rtoi(3000.0 * $sin(6.2831853 * carrier * 0.01 * (c + 1))) + $urandom_range(0, 400) - 200);
        dump[2] = 18'(1500 + $urandom_range(0, 300) + c * 10);
        dump[3] = 18'($urandom_range(0, 400) - 200);
        dump[4] = 18'(1500 + $urandom_range(0, 300));
        dump[5] = 18'($urandom_range(0, 400) - 200);
        run_pass(7'(c), dump, epoch_count, 4'(epoch_count % 10));
      end
      idle($urandom_range(0, 2));
    end

    // Gaps around MAX_GAP, loss and restart by the host
    for (int c = 40; c < 48; c++)
      state_memory[c] = start_state(32'd123456789, 2'd0);
    for (int c = 40; c < 48; c++) begin
      for (int k = 0; k < 6; k++)
        dump[k] = random_dump(2);
      run_pass(7'(c), dump, epoch_count, 4'(epoch_count % 10));
    end
    for (int c = 40; c < 48; c++) begin
      logic [15:0] gap;
      case (c)
        40: gap = 16'd2;
        41: gap = 16'(MAX_GAP - 1);
        42: gap = 16'(MAX_GAP);
        43: gap = 16'(MAX_GAP + 1);
        44: gap = 16'd65535;
        45: gap = 16'd0;
        default: gap = 16'd1;
      endcase
      for (int k = 0; k < 6; k++)
        dump[k] = random_dump(2);
      run_pass(7'(c), dump, epoch_count + gap, 4'((epoch_count + gap) % 10));
      for (int k = 0; k < 6; k++)
        dump[k] = random_dump(2);
      run_pass(7'(c), dump, epoch_count + gap + 1, 4'((epoch_count + gap + 1) % 10));
    end
    state_memory[43] = start_state(32'd5000000, 2'd2);
    for (int n = 0; n < 25; n++) begin
      for (int k = 0; k < 6; k++)
        dump[k] = random_dump(2);
      run_pass(7'd43, dump, epoch_count + 16'(n), 4'((epoch_count + n) % 10));
      idle(2);
    end

    // Random states, gains and dumps, with starts 4 to 16 cycles apart
    for (int n = 0; n < 200000; n++) begin
      logic [6:0] c;
      c = 7'(n % 128);
      if ($urandom_range(0, 3) == 0)
        state_memory[c] = random_state();
      else if (state_memory[c][LOST_BIT] && $urandom_range(0, 1) == 0)
        state_memory[c] = start_state($urandom, 2'($urandom));
      if ($urandom_range(0, 3) == 0)
        gain_memory[c] = {$urandom, $urandom};
      kind = $urandom_range(0, 2);
      for (int k = 0; k < 6; k++)
        dump[k] = random_dump(kind);
      if (c == 0)
        epoch_count++;
      run_pass(c, dump, ($urandom_range(0, 31) == 0) ? 16'($urandom) : epoch_count,
               ($urandom_range(0, 7) == 0) ? 4'($urandom) : 4'(epoch_count % 10));
      if ($urandom_range(0, 15) == 0)
        idle($urandom_range(1, 3));
    end

    idle(6);
    $display("passes %0d, records %0d (restart %0d, slip %0d), lost passes %0d, errors %0d", passes, records,
             restart_passes, slips, lost_passes, errors);
    if (errors != 0)
      $fatal(1, "FAIL trk_engine unit bench");
    $display("PASS trk_engine unit bench");
    $finish;
  end

endmodule
