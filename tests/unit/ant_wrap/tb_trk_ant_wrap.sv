// Whole-partition bench that runs the epoch count past its wrap against the loop reference model.
`timescale 1ns/1ps
module tb_trk_ant_wrap;
  import trk_loop_pkg::*;
  import trk_loop_model::*;

  parameter int ENGINES = 1;

  localparam real HALF_PERIOD = 3.25835;
  localparam int WRAP = 65536;
  localparam int LAST_EPOCH = 68000;
  localparam int SCAN_CYCLES = 8;      // idle cycles after busy falls, for the scan visit
  localparam int USED_CHANNELS = 18;

  logic        tclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tick = 1'b0;
  logic        dump_valid = 1'b0;
  logic        dump_ready;
  logic [6:0]  dump_chan = 7'd0;
  logic [17:0] dump_pi = 18'd0;
  logic [17:0] dump_pq = 18'd0;
  logic [17:0] dump_ei = 18'd0;
  logic [17:0] dump_eq = 18'd0;
  logic [17:0] dump_li = 18'd0;
  logic [17:0] dump_lq = 18'd0;
  logic        nco_valid;
  logic [6:0]  nco_chan;
  logic [31:0] nco_carr;
  logic [31:0] nco_code;
  logic        obs_valid;
  logic        obs_ready = 1'b1;
  logic [31:0] obs_data;
  logic        wr_valid = 1'b0;
  logic        wr_ready;
  logic [9:0]  wr_addr = 10'd0;
  logic [31:0] wr_data = 32'd0;
  logic        busy;
  logic [3:0]  scan_out;

  trk_ant #(
    .ENGINES(ENGINES)
  ) u_dut (
    .tclk(tclk),
    .rst_n(rst_n),
    .tick(tick),
    .dump_valid(dump_valid),
    .dump_ready(dump_ready),
    .dump_chan(dump_chan),
    .dump_pi(dump_pi),
    .dump_pq(dump_pq),
    .dump_ei(dump_ei),
    .dump_eq(dump_eq),
    .dump_li(dump_li),
    .dump_lq(dump_lq),
    .nco_valid(nco_valid),
    .nco_chan(nco_chan),
    .nco_carr(nco_carr),
    .nco_code(nco_code),
    .obs_valid(obs_valid),
    .obs_ready(obs_ready),
    .obs_data(obs_data),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .busy(busy),
    .hold(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) tclk = ~tclk;

  int cycle = 0;
  always @(posedge tclk) cycle <= cycle + 1;

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 30) $display("ERROR epoch %0d cycle %0d: %s", model_epoch, cycle, what);
  endfunction

  // MODEL STATE
  typedef struct {
    int          chan;
    logic [31:0] carr;
    logic [31:0] code;
    int          accepted;
  } nco_expect_t;

  typedef struct {
    int           index;
    logic [127:0] data;
  } record_expect_t;

  logic [191:0] model_state [128];
  logic [63:0]  model_gains [128];
  int           model_epoch = 0;   // epochs since reset, not wrapped
  int           visits = 0;
  int           produced = 0;
  nco_expect_t    nco_queue [$];
  record_expect_t record_queue [$];

  int passes = 0;
  int lost_passes = 0;
  int restart_records = 0;
  int records_seen = 0;
  int wrap_passes = 0;
  int normal_after_wrap = 0;
  int max_latency = 0;

  function automatic logic [15:0] epoch_count();
    return 16'(model_epoch);
  endfunction

  function automatic logic [3:0] decimation_count();
    return 4'(model_epoch % 10);
  endfunction

  function automatic logic [15:0] gap_of(int c);
    return epoch_count() - model_state[c][STAMP_LSB +: STAMP_WIDTH];
  endfunction

  // SCHEDULE
  // Channels 0 to 3 and 16 are dumped every epoch (16 skips ten epochs over the wrap), 4 every 1,000 and
  // 5 every 4,096. 6 to 11 stop at a stamp in the scan phase that puts a visit at a gap of exactly
  // 4,096 or 4,097, or let a dump at 4,097 find the channel first, before the wrap (6 to 8) and across it
  // (9 to 11). 12 is silent for 65,536 epochs and more, 13 to 15 are restarted after being lost, and 17
  // is started and never dumped. Lost channels get a few dumps later on.
  function automatic bit dumped(int c, int e);
    case (c)
      0, 1, 2, 3: return 1'b1;
      4:          return e % 1000 == 4;
      5:          return e % 4096 == 5;
      6, 7:       return e <= 5127 || (e >= 9400 && e % 2500 == 0);
      8:          return e <= 5127 || e == 9224 || (e >= 9400 && e % 2500 == 0);
      9:          return e <= 63498 || e == 67800 || e == 67900;
      10:         return e <= 63498 || e == 67800;
      11:         return e <= 63498 || e == 67595 || e == 67800;
      12:         return e <= 200 || e == 30000 || e == 65736 || e == 65737 || e == 65738 || e == 65900;
      13:         return e <= 1000 || e == 20000 || e > 65496;
      14:         return e <= 1000 || e == 20000 || (e >= 67400 && e % 100 == 0);
      15:         return e <= 1000 || e > 65836;
      16:         return e <= 65530 || e > 65540;
      17:         return e > 4114 && e % 7000 == 17;
      default:    return 1'b0;
    endcase
  endfunction

  function automatic bit restarted(int c, int e);
    return (c == 13 && e == 65496) || (c == 14 && e == 63000) || (c == 15 && e == 65836);
  endfunction

  // Epoch in which each channel must become lost, from the rule of the stamp scan with channel
  // (visit mod 128) seen in each epoch, or from the pass rule for 8 and 11.
  typedef struct {
    int chan;
    int epoch;
    int gap;
    bit by_pass;
  } mark_t;

  localparam int MARKS = 12;
  mark_t expected_marks [MARKS] = '{
    '{17, 4114, 4114, 1'b0},
    '{12, 4365, 4165, 1'b0},
    '{13, 5134, 4134, 1'b0},
    '{14, 5135, 4135, 1'b0},
    '{15, 5136, 4136, 1'b0},
    '{8, 9224, 4097, 1'b1},
    '{7, 9224, 4097, 1'b0},
    '{6, 9351, 4224, 1'b0},
    '{14, 67215, 4215, 1'b0},
    '{11, 67595, 4097, 1'b1},
    '{10, 67595, 4097, 1'b0},
    '{9, 67722, 4224, 1'b0}
  };

  int marks_seen = 0;

  function automatic void record_mark(int c, logic [15:0] gap, bit by_pass);
    mark_t expected;
    expected = '{-1, 0, 0, 1'b0};
    if (marks_seen < MARKS) expected = expected_marks[marks_seen];
    $display("FIGURE lost channel %0d epoch %0d count %0d gap %0d by %s", c, model_epoch, epoch_count(), gap,
             by_pass ? "pass" : "scan");
    if (expected.chan != c || expected.epoch != model_epoch || expected.gap != int'(gap)
        || expected.by_pass != by_pass) begin
      fail($sformatf("channel %0d lost in epoch %0d at gap %0d, expected channel %0d in epoch %0d at gap %0d",
                     c, model_epoch, gap, expected.chan, expected.epoch, expected.gap));
    end
    if (int'(gap) <= MAX_GAP || (!by_pass && int'(gap) > MAX_GAP + 128)) fail("lost outside the gap rule");
    marks_seen++;
  endfunction

  // MODEL PASS
  function automatic void model_accept(int c, logic [17:0] dump [6]);
    pass_result_t result;
    nco_expect_t n;
    record_expect_t r;
    logic [15:0] gap;
    bit was_lost;
    bit start;
    gap = gap_of(c);
    was_lost = model_state[c][LOST_BIT];
    start = model_state[c][START_BIT];
    result = engine_pass(model_state[c], model_gains[c], dump[0], dump[1], dump[2], dump[3], dump[4], dump[5],
                         epoch_count(), decimation_count(), 7'(c));
    passes++;
    if (result.state[LOST_BIT]) lost_passes++;
    if (!was_lost && result.state[LOST_BIT]) record_mark(c, gap, 1'b1);

    // pass types that the schedule fixes
    if (model_epoch == WRAP) wrap_passes++;
    if ((c <= 3 || (c == 16 && model_epoch != 65541)) && model_epoch > 1
        || c == 13 && model_epoch > 65497 || c == 15 && model_epoch > 65837) begin
      if (gap != 16'd1 || was_lost || start) fail($sformatf("channel %0d pass at gap %0d, not a normal pass", c, gap));
      if (model_epoch >= WRAP) normal_after_wrap++;
    end
    if (c == 16 && model_epoch == 65541 && gap != 16'd11) fail($sformatf("channel 16 gap %0d over the wrap", gap));
    if ((c == 13 && model_epoch == 65497 || c == 15 && model_epoch == 65837) && (!start || was_lost)) begin
      fail($sformatf("channel %0d not started by the host's write", c));
    end
    if ((c == 5 && model_epoch > 5 || c == 4 && model_epoch > 4) && (gap != 16'(c == 5 ? 4096 : 1000) || was_lost)) begin
      fail($sformatf("channel %0d gap %0d", c, gap));
    end
    if (c == 12 && model_epoch > 200 && !result.state[LOST_BIT]) fail("channel 12 resumed after its silence");
    if (result.state[LOST_BIT] && (result.nco_carr != model_state[c][FREQ_LSB +: FREQ_WIDTH] || result.rec_valid)) begin
      fail($sformatf("lost pass of channel %0d not frozen", c));
    end

    model_state[c] = result.state;
    n.chan = c;
    n.carr = result.nco_carr;
    n.code = result.nco_code;
    n.accepted = cycle;
    nco_queue.push_back(n);
    if (result.rec_valid) begin
      r.index = produced;
      r.data = result.rec_data;
      r.data[24:17] = 8'(produced);
      if (result.rec_data[7]) restart_records++;
      record_queue.push_back(r);
      produced++;
    end
  endfunction

  // Stamp scan visit: one channel per epoch in channel order, after the passes of the epoch.
  function automatic void model_scan();
    int c;
    logic [15:0] gap;
    c = visits % 128;
    visits++;
    gap = gap_of(c);
    if (!model_state[c][LOST_BIT] && int'(gap) > MAX_GAP) begin
      model_state[c][LOST_BIT] = 1'b1;
      record_mark(c, gap, 1'b0);
    end
  endfunction

  // NCO CHECK
  always @(posedge tclk) begin
    if (nco_valid) begin
      nco_expect_t n;
      if (nco_queue.size() == 0) begin
        fail($sformatf("NCO words for channel %0d with none expected", nco_chan));
      end else begin
        n = nco_queue.pop_front();
        if (cycle - n.accepted > max_latency) max_latency = cycle - n.accepted;
        if (cycle - n.accepted > 24) fail($sformatf("NCO latency %0d", cycle - n.accepted));
        if (32'(nco_chan) != 32'(n.chan) || nco_carr != n.carr || nco_code != n.code) begin
          fail($sformatf("NCO words of channel %0d: %0d %h %h, expected %h %h", n.chan, nco_chan, nco_carr,
                         nco_code, n.carr, n.code));
        end
      end
    end else if (nco_chan != 7'd0 || nco_carr != 32'd0 || nco_code != 32'd0) begin
      fail("NCO words not zero without nco_valid");
    end
  end

  // RECORD CHECK
  logic [31:0] beats [4];
  int beat = 0;

  always @(posedge tclk) begin
    if (obs_valid && obs_ready) begin
      beats[beat] = obs_data;
      beat = (beat + 1) % 4;
      if (beat == 0) begin
        record_expect_t r;
        records_seen++;
        if (record_queue.size() == 0) begin
          fail("record with none expected");
        end else begin
          r = record_queue.pop_front();
          if ({beats[3], beats[2], beats[1], beats[0]} != r.data) begin
            fail($sformatf("record %0d of channel %0d: %h %h %h %h", r.index, r.data[31:25], beats[0], beats[1],
                           beats[2], beats[3]));
          end
        end
      end
    end
    if (scan_out != 4'd0) fail("scan_out not low");
  end

  // STORE CHECK
  function automatic logic [31:0] ram_word(int macro, int address);
    case (macro)
      0: return u_dut.u_store.u_ram0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      1: return u_dut.u_store.u_ram1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      2: return u_dut.u_store.u_ram2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      default: return u_dut.u_store.u_ram3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
    endcase
  endfunction

  // Every channel's state and gains, word by word, at the end of each epoch.
  function automatic void check_store();
    logic [255:0] expected;
    logic [31:0] word;
    for (int c = 0; c < 128; c++) begin
      expected = {model_gains[c], model_state[c]};
      for (int w = 0; w < 8; w++) begin
        word = ram_word(w / 2, 2 * c + w % 2);
        if (word != expected[32 * w +: 32]) begin
          fail($sformatf("channel %0d state word %0d %h, expected %h", c, w, word, expected[32 * w +: 32]));
        end
      end
    end
    if (u_dut.u_epoch.epoch != epoch_count()) fail($sformatf("epoch count %0d", u_dut.u_epoch.epoch));
    if (u_dut.u_epoch.decim_count != decimation_count()) fail($sformatf("decimation count %0d", u_dut.u_epoch.decim_count));
  endfunction

  // DRIVERS
  task automatic write_beat(logic [1:0] macro, int c, bit word, logic [31:0] data);
    @(negedge tclk);
    wr_valid = 1'b1;
    wr_addr = {macro, 7'(c), word};
    wr_data = data;
    do @(posedge tclk); while (!wr_ready);
    @(negedge tclk);
    wr_valid = 1'b0;
  endtask

  // Start values in the order of the host's start sequence, with a stamp that the loader must replace.
  task automatic start_channel(int c);
    logic [191:0] state;
    state = '0;
    state[STAMP_LSB +: STAMP_WIDTH] = 16'hbeef;
    state[RATE_LSB +: RATE_WIDTH] = 15'($urandom_range(0, 2047)) - 15'd1024;
    state[PHASE_LSB +: PHASE_WIDTH] = $urandom;
    state[FREQ_LSB +: FREQ_WIDTH] = 32'($signed($urandom_range(0, 1 << 26)) - (1 << 25));
    state[START_BIT] = 1'b1;
    state[BAND_LSB +: BAND_WIDTH] = 2'($urandom);
    write_beat(2'd2, c, 1'b0, state[128 +: 32]);
    write_beat(2'd2, c, 1'b1, state[160 +: 32]);
    write_beat(2'd1, c, 1'b0, state[64 +: 32]);
    write_beat(2'd1, c, 1'b1, state[96 +: 32]);
    write_beat(2'd0, c, 1'b1, state[32 +: 32]);
    write_beat(2'd0, c, 1'b0, state[0 +: 32]);
    state[STAMP_LSB +: STAMP_WIDTH] = epoch_count();
    model_state[c] = state;
  endtask

  task automatic write_gains(int c);
    logic [63:0] gains;
    gains = {16'($urandom_range(200, 20000)), 16'($urandom_range(2000, 8000)),
             16'($urandom_range(8000, 30000)), 16'($urandom_range(1500, 20000))};
    write_beat(2'd3, c, 1'b0, gains[31:0]);
    write_beat(2'd3, c, 1'b1, gains[63:32]);
    model_gains[c] = gains;
  endtask

  // The gain pair waits for an even slot, so the macro may take its second word four cycles after the beat.
  task automatic wait_written();
    repeat (8) @(negedge tclk);
  endtask

  task automatic send_dump(int c, bit last);
    logic [17:0] dump [6];
    @(negedge tclk);
    foreach (dump[k]) dump[k] = ($urandom_range(0, 7) == 0) ? 18'($urandom) : 18'($signed($urandom_range(0, 8000)) - 4000);
    dump_valid = 1'b1;
    dump_chan = 7'(c);
    dump_pi = dump[0];
    dump_pq = dump[1];
    dump_ei = dump[2];
    dump_eq = dump[3];
    dump_li = dump[4];
    dump_lq = dump[5];
    do @(posedge tclk); while (!dump_ready);
    model_accept(c, dump);
    if (last) begin
      @(negedge tclk);
      dump_valid = 1'b0;
    end
  endtask

  task automatic send_tick();
    @(negedge tclk);
    tick = 1'b1;
    @(negedge tclk);
    tick = 1'b0;
    model_epoch++;
  endtask

  task automatic wait_idle();
    do @(posedge tclk); while (busy);
    repeat (SCAN_CYCLES) @(posedge tclk);
  endtask

  // One epoch: the tick, the scheduled dumps in random order, the scan visit, then any restart.
  task automatic run_epoch();
    int channels [$];
    send_tick();
    for (int c = 0; c < USED_CHANNELS; c++) if (dumped(c, model_epoch)) channels.push_back(c);
    channels.shuffle();
    foreach (channels[k]) send_dump(channels[k], k == channels.size() - 1);
    wait_idle();
    model_scan();
    for (int c = 0; c < USED_CHANNELS; c++) begin
      if (restarted(c, model_epoch)) begin
        $display("FIGURE restart channel %0d epoch %0d count %0d", c, model_epoch, epoch_count());
        start_channel(c);
        write_gains(c);
        wait_written();
      end
    end
    check_store();
  endtask

  // MAIN SEQUENCE
  initial begin
    int last_epoch;
    bit self_test;
    int release_cycle;
    int last_cycle;
    self_test = $test$plusargs("self_test");
    if (!$value$plusargs("epochs=%d", last_epoch)) last_epoch = LAST_EPOCH;

    // Self test: a stamp scan that never marks must fail the bench.
    if (self_test) force u_dut.u_store.scan_mark = 1'b0;

    // reset and sweep
    repeat (4) @(negedge tclk);
    rst_n = 1'b1;
    release_cycle = cycle;
    do @(posedge tclk); while (busy);
    for (int c = 0; c < 128; c++) begin
      model_state[c] = STATE_IDLE;
      model_gains[c] = DEFAULT_GAINS;
    end
    check_store();

    // start the used channels before the first tick
    for (int c = 0; c < USED_CHANNELS; c++) begin
      start_channel(c);
      write_gains(c);
    end
    wait_written();
    check_store();

    for (int e = 1; e <= last_epoch; e++) begin
      run_epoch();
      if (model_epoch % 8192 == 0) $display("epoch %0d, count %0d, errors %0d", model_epoch, epoch_count(), errors);
      if (model_epoch == WRAP) begin
        $display("FIGURE wrap epoch %0d count %0d decimation %0d", model_epoch, u_dut.u_epoch.epoch,
                 u_dut.u_epoch.decim_count);
      end
    end
    repeat (100) @(posedge tclk);
    last_cycle = cycle;

    $display("FIGURE epochs %0d cycles %0d", model_epoch, last_cycle - release_cycle);
    $display("FIGURE passes %0d lost_passes %0d", passes, lost_passes);
    $display("FIGURE records %0d restart_records %0d", records_seen, restart_records);
    $display("FIGURE wrap_epoch_passes %0d normal_passes_after_wrap %0d", wrap_passes, normal_after_wrap);
    $display("FIGURE nco_latency_cycles %0d", max_latency);
    $display("FIGURE marks %0d of %0d", marks_seen, MARKS);
    if (nco_queue.size() != 0) fail("NCO words missing");
    if (record_queue.size() != 0) fail("records missing");
    if (last_epoch == LAST_EPOCH && marks_seen != MARKS) fail("lost marks missing");
    if (errors == 0) $display("PASS ENGINES=%0d", ENGINES);
    else $display("FAIL ENGINES=%0d errors %0d", ENGINES, errors);
    $finish;
  end

endmodule
