// Partition shell bench with a stand-in engine, checked against a per-channel model.
`timescale 1ns/1ps
module tb_trk_ant;
  import trk_loop_pkg::*;

  parameter int ENGINES = 2;

  localparam real HALF_PERIOD = 3.25835;
  localparam int SPACING = 4 / ENGINES;
  localparam int SWEEP_CYCLES = 256;
  localparam int LONG_EPOCHS = MAX_GAP + 200;
  localparam int ACTIVE_CHANNELS = 16;
  localparam int FIFO_RECORDS = 16;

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
  logic        obs_ready = 1'b0;
  logic [31:0] obs_data;
  logic        wr_valid = 1'b0;
  logic        wr_ready;
  logic [9:0]  wr_addr = 10'd0;
  logic [31:0] wr_data = 32'd0;
  logic        busy;
  logic        hold = 1'b0;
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
    .hold(hold),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) tclk = ~tclk;

  // CYCLE COUNT
  // Samplers wake on the rising edge and see the values of the cycle that just ended, numbered cycle.
  int cycle = 0;
  always @(posedge tclk) cycle <= cycle + 1;

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  // MODEL
  typedef struct {
    int          chan;
    logic [31:0] count;
    logic [31:0] host;
    int          accepted;
  } nco_expect_t;

  typedef struct {
    int          chan;
    int          index;
    logic [31:0] count;
    logic [31:0] check;
    logic [15:0] epoch;
  } record_expect_t;

  logic [31:0] model_count [128];
  logic [31:0] model_host [128];
  logic [31:0] gain0 [128];
  logic [31:0] gain1 [128];
  logic [31:0] new_gain0 [128];
  logic [31:0] new_gain1 [128];
  bit          gain_pending [128];
  bit          model_lost [128];
  bit          seen [128];
  int          model_epoch = 0;
  int          produced = 0;
  nco_expect_t    nco_queue [$];
  record_expect_t record_queue [$];

  int  last_accept = -100;
  int  dump_index = 0;
  bit  full_rate = 1'b0;
  int  max_latency = 0;
  int  last_nco = 0;
  int  max_return = 0;
  int  tick_cycle = 0;
  int  duplicates = 0;
  int  drops = 0;
  bit  drops_allowed = 1'b0;
  int  records_seen = 0;
  int  gain_pairs = 0;
  int  gain_new_seen = 0;
  bit  in_reset = 1'b1;
  logic [31:0] beats [4];
  int  beat = 0;

  function automatic logic [31:0] dump_check(logic [17:0] pi, pq, ei, eq, li, lq);
    return {14'd0, pi} + {14'd0, pq} + {14'd0, ei} + {14'd0, eq} + {14'd0, li} + {lq, 14'd0};
  endfunction

  function automatic void model_reset();
    for (int c = 0; c < 128; c++) begin
      model_count[c] = STATE_IDLE[63:32];
      model_host[c] = STATE_IDLE[159:128];
      gain0[c] = DEFAULT_GAINS[31:0];
      gain1[c] = DEFAULT_GAINS[63:32];
      gain_pending[c] = 1'b0;
      model_lost[c] = STATE_IDLE[LOST_BIT];
      seen[c] = 1'b0;
    end
    model_epoch = 0;
    produced = 0;
    beat = 0;
    nco_queue.delete();
    record_queue.delete();
  endfunction

  function automatic void model_accept(int c, logic [31:0] check);
    nco_expect_t n;
    record_expect_t r;
    if (seen[c]) begin
      duplicates++;
      return;
    end
    seen[c] = 1'b1;
    if (!model_lost[c]) model_count[c] = model_count[c] + 1;
    n.chan = c;
    n.count = model_count[c];
    n.host = model_host[c];
    n.accepted = cycle;
    nco_queue.push_back(n);
    if (!model_lost[c] && (model_epoch % 10) == (c % 10)) begin
      r.chan = c;
      r.index = produced;
      r.count = model_count[c];
      r.check = check;
      r.epoch = 16'(model_epoch);
      record_queue.push_back(r);
      produced++;
    end
  endfunction

  // NCO CHECK
  always @(posedge tclk) begin
    if (nco_valid) begin
      nco_expect_t n;
      bit old_pair;
      bit new_pair;
      if (nco_queue.size() == 0) begin
        fail($sformatf("NCO words for channel %0d with none expected", nco_chan));
      end else begin
        n = nco_queue.pop_front();
        last_nco = cycle;
        if (cycle - n.accepted > max_latency) max_latency = cycle - n.accepted;
        if (cycle - n.accepted > 24) fail($sformatf("NCO latency %0d", cycle - n.accepted));
        if (32'(nco_chan) != 32'(n.chan)) fail($sformatf("NCO channel %0d, expected %0d", nco_chan, n.chan));
        old_pair = nco_carr == gain1[n.chan] + n.count && nco_code == gain0[n.chan] + n.host;
        new_pair = gain_pending[n.chan] && nco_carr == new_gain1[n.chan] + n.count
                   && nco_code == new_gain0[n.chan] + n.host;
        if (new_pair) begin
          gain0[n.chan] = new_gain0[n.chan];
          gain1[n.chan] = new_gain1[n.chan];
          gain_pending[n.chan] = 1'b0;
          gain_new_seen++;
        end else if (!old_pair) begin
          fail($sformatf("NCO words of channel %0d: %h %h, count %0d", n.chan, nco_carr, nco_code, n.count));
        end
      end
    end
  end

  // RECORD CHECK

  always @(posedge tclk) begin
    if (obs_valid && obs_ready) begin
      beats[beat] = obs_data;
      beat = (beat + 1) % 4;
      if (beat == 0) begin
        record_expect_t r;
        logic [7:0] sequence_count;
        records_seen++;
        sequence_count = beats[0][24:17];
        while (record_queue.size() > 0 && 8'(record_queue[0].index) != sequence_count) begin
          void'(record_queue.pop_front());
          drops++;
          if (!drops_allowed) fail("record missing outside a jam");
        end
        if (record_queue.size() == 0) begin
          fail($sformatf("record with sequence %0d not expected", sequence_count));
        end else begin
          r = record_queue.pop_front();
          if (beats[0] != {7'(r.chan), sequence_count, r.count[7:0], 3'd0, r.epoch[5:0]}) fail("record beat 0");
          if (beats[1] != r.check) fail("record beat 1");
          if (beats[2] != r.count) fail("record beat 2");
          if (beats[3] != {r.epoch, 16'd0}) fail("record beat 3");
        end
      end
    end
  end

  // PORT RULES
  logic hold_seen = 1'b0;

  always @(posedge tclk) begin
    if (scan_out != 4'd0) fail("scan_out not low");
    if (hold && hold_seen && (obs_valid || wr_ready)) fail("obs_valid or wr_ready high in a later cycle of hold");
    if (hold && hold_seen && dump_ready) fail("dump_ready high in a later cycle of hold");
    hold_seen <= hold;
    if ((in_reset || u_dut.sweep) && (dump_ready || wr_ready || obs_valid || nco_valid)) begin
      fail("handshake output high in reset or sweep");
    end
    if ((in_reset || u_dut.sweep) && !busy && rst_n) fail("busy low during sweep");
    if (dump_valid && dump_ready) begin
      if (full_rate && cycle - last_accept != SPACING) fail($sformatf("dump spacing %0d", cycle - last_accept));
      last_accept = cycle;
      model_accept(int'(dump_chan), dump_check(dump_pi, dump_pq, dump_ei, dump_eq, dump_li, dump_lq));
    end
  end

  // MACRO PORTS
  // Port A and port B never meet on one address, and gain pairs held back by a read are counted.
  int gain_deferrals = 0;

  always @(posedge tclk) begin
    for (int m = 0; m < 4; m++) begin
      if (u_dut.u_store.a_ren[m] && u_dut.u_store.port_wen[m] && u_dut.u_store.a_addr == u_dut.u_store.port_addr[m]) begin
        fail($sformatf("macro %0d read and written at address %0d", m, u_dut.u_store.a_addr));
      end
    end
    if (u_dut.u_loader.pair_full && u_dut.u_loader.odd_slot && !u_dut.u_loader.pair_go) gain_deferrals++;
  end

  // DRIVERS
  task automatic send_dump(int c, bit last, bit burst);
    @(negedge tclk);
    full_rate = burst;
    dump_valid = 1'b1;
    dump_chan = 7'(c);
    dump_pi = 18'($urandom);
    dump_pq = 18'($urandom);
    dump_ei = 18'($urandom);
    dump_eq = 18'($urandom);
    dump_li = 18'($urandom);
    dump_lq = 18'($urandom);
    do @(posedge tclk); while (!dump_ready);
    if (last) begin
      @(negedge tclk);
      dump_valid = 1'b0;
    end
  endtask

  task automatic write_beat(logic [9:0] address, logic [31:0] data);
    @(negedge tclk);
    wr_valid = 1'b1;
    wr_addr = address;
    wr_data = data;
    do @(posedge tclk); while (!wr_ready);
    @(negedge tclk);
    wr_valid = 1'b0;
  endtask

  // A pair still pending from an earlier epoch has been written by now.
  task automatic write_gains(int c, logic [31:0] word0, logic [31:0] word1);
    if (gain_pending[c]) begin
      gain0[c] = new_gain0[c];
      gain1[c] = new_gain1[c];
    end
    new_gain0[c] = word0;
    new_gain1[c] = word1;
    gain_pending[c] = 1'b1;
    gain_pairs++;
    write_beat({2'd3, 7'(c), 1'b0}, word0);
    write_beat({2'd3, 7'(c), 1'b1}, word1);
  endtask

  task automatic send_tick();
    @(negedge tclk);
    tick = 1'b1;
    @(negedge tclk);
    tick = 1'b0;
    tick_cycle = cycle - 1;
    model_epoch++;
    for (int c = 0; c < 128; c++) seen[c] = 1'b0;
  endtask

  task automatic wait_idle(int extra);
    do @(posedge tclk); while (busy);
    if (last_nco - tick_cycle > max_return) max_return = last_nco - tick_cycle;
    repeat (extra) @(posedge tclk);
  endtask

  // One epoch: a tick, then the listed channels at full rate.
  task automatic run_epoch(int channels [$]);
    send_tick();
    foreach (channels[k]) begin
      dump_index = k;
      send_dump(channels[k], k == channels.size() - 1, k != 0);
    end
    full_rate = 1'b0;
  endtask

  function automatic void shuffled(ref int channels [$], input int count);
    channels.delete();
    for (int c = 0; c < count; c++) channels.push_back(c);
    channels.shuffle();
  endfunction

  function automatic logic [31:0] ram_word(int macro, int address);
    case (macro)
      0: return u_dut.u_store.u_ram0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      1: return u_dut.u_store.u_ram1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      2: return u_dut.u_store.u_ram2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      default: return u_dut.u_store.u_ram3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
    endcase
  endfunction

  task automatic check_reset_state();
    logic [255:0] expected;
    expected = {DEFAULT_GAINS, STATE_IDLE};
    for (int address = 0; address < 256; address++) begin
      for (int macro = 0; macro < 4; macro++) begin
        if (ram_word(macro, address) != expected[64 * macro + 32 * (address % 2) +: 32]) begin
          fail($sformatf("macro %0d address %0d not swept", macro, address));
        end
      end
    end
  endtask

  // Releases reset with a tick inside the sweep and returns the cycles from release to busy falling.
  task automatic reset_partition(output int sweep_length);
    int released;
    in_reset = 1'b1;
    rst_n = 1'b0;
    repeat (4) @(negedge tclk);
    rst_n = 1'b1;
    released = cycle;
    repeat (3) @(posedge tclk);
    in_reset = 1'b0;
    repeat (100) @(negedge tclk);
    tick = 1'b1;
    @(negedge tclk);
    tick = 1'b0;
    do @(posedge tclk); while (busy);
    sweep_length = cycle - released;
    model_reset();
    if (u_dut.u_epoch.epoch != 16'd0) fail("tick in the sweep was taken");
    check_reset_state();
  endtask

  // Starts a channel with its stamp at the current epoch, as the host does.
  task automatic start_channel(int c, logic [31:0] count, logic [31:0] host);
    logic [31:0] stamp_word;
    stamp_word = 32'(model_epoch) << STAMP_LSB;
    write_beat({2'd0, 7'(c), 1'b0}, stamp_word);
    write_beat({2'd0, 7'(c), 1'b1}, count);
    write_beat({2'd2, 7'(c), 1'b0}, host);
    model_count[c] = count;
    model_host[c] = host;
    model_lost[c] = 1'b0;
  endtask

  // MAIN SEQUENCE
  int channels [$];
  int sweep_length;
  int writes_blocked;
  int jam_start;
  int jam_records;

  initial begin
    bit self_test;
    self_test = $test$plusargs("self_test");
    if (self_test) force u_dut.u_dispatch.duplicate = 1'b0;

    // reset with a tick in the sweep
    reset_partition(sweep_length);
    $display("FIGURE sweep_cycles %0d", sweep_length);
    if (sweep_length > SWEEP_CYCLES + 4) fail("sweep too long");

    // start every channel from idle
    for (int c = 0; c < 128; c++) start_channel(c, 32'(1000 * c), $urandom);

    // full-rate epochs over every decimation phase, with gain pairs aimed at the channels in flight
    obs_ready = 1'b1;
    for (int e = 0; e < 12; e++) begin
      shuffled(channels, 128);
      if (e == 4) begin
        channels.insert(20, channels[3]);
        channels.insert(90, channels[60]);
        channels.push_back(channels[0]);
      end
      fork
        forever begin
          @(negedge tclk);
          obs_ready = ($urandom % 10) < 7;
        end
      join_none
      fork
        run_epoch(channels);
        if (e >= 2 && e < 9 && e != 6) begin
          repeat (e) @(posedge tclk);
          for (int k = 0; k < 40; k++) begin
            if (k % 2 == 0) write_gains(channels[(k * 3 + e) % 128], $urandom, $urandom);
            else write_gains(channels[(dump_index + $urandom % 6) % 128], $urandom, $urandom);
          end
        end
        if (e == 6) begin
          // a start value during the pass waits until busy falls
          repeat (30) @(posedge tclk);
          write_beat({2'd2, 7'd5, 1'b0}, 32'h5a5a_0005);
          writes_blocked = 0;
          while (busy) begin
            @(posedge tclk);
            if (wr_ready) writes_blocked++;
          end
          if (writes_blocked != 0) fail("wr_ready high before the start value was written");
          model_host[5] = 32'h5a5a_0005;
        end
      join
      disable fork;
      wait_idle(50);
    end
    obs_ready = 1'b1;
    wait_idle(200);

    // jam the link for three epochs, so all but the FIFO's records are dropped
    obs_ready = 1'b0;
    drops_allowed = 1'b1;
    jam_start = produced;
    for (int e = 0; e < 3; e++) begin
      shuffled(channels, 128);
      run_epoch(channels);
      wait_idle(50);
    end
    jam_records = produced - jam_start;
    obs_ready = 1'b1;
    wait_idle(300);

    // hold with records waiting and a write offered; half the channels keep the records within the FIFO
    obs_ready = 1'b0;
    shuffled(channels, 64);
    run_epoch(channels);
    wait_idle(20);
    @(negedge tclk);
    hold = 1'b1;
    obs_ready = 1'b1;
    fork
      write_gains(9, 32'h1234_5678, 32'h8765_4321);
      begin
        repeat (40) @(negedge tclk);
        hold = 1'b0;
      end
    join
    wait_idle(200);
    drops_allowed = 1'b0;
    $display("FIGURE jam_records %0d dropped %0d", jam_records, drops);
    if (drops != jam_records - FIFO_RECORDS) fail("records dropped in the jam differ from all but the FIFO depth");

    // a long run on a few channels, so the stamp scan marks the silent ones lost
    shuffled(channels, ACTIVE_CHANNELS);
    for (int e = 0; e < LONG_EPOCHS; e++) begin
      run_epoch(channels);
      wait_idle(20);
    end
    for (int c = 0; c < 128; c++) begin
      logic [31:0] word;
      word = ram_word(STAMP_WORD / 2, 2 * c + STAMP_WORD % 2);
      if (word[LOST_BIT - 32 * STAMP_WORD] != (c >= ACTIVE_CHANNELS)) fail($sformatf("channel %0d lost flag", c));
      model_lost[c] = c >= ACTIVE_CHANNELS;
    end

    // lost channels answer with held words and no records; a start brings one back
    shuffled(channels, 128);
    run_epoch(channels);
    wait_idle(50);
    start_channel(20, 32'd77, 32'd7);
    shuffled(channels, 128);
    run_epoch(channels);
    wait_idle(300);

    // reset in mid-pass, then a pass from the reset state
    shuffled(channels, 128);
    fork
      run_epoch(channels);
      begin
        repeat (60) @(posedge tclk);
        @(negedge tclk);
        dump_valid = 1'b0;
      end
    join_any
    disable fork;
    dump_valid = 1'b0;
    full_rate = 1'b0;
    reset_partition(sweep_length);
    shuffled(channels, 128);
    run_epoch(channels);
    wait_idle(300);

    $display("FIGURE nco_latency_cycles %0d", max_latency);
    $display("FIGURE nco_return_cycles %0d", max_return);
    $display("FIGURE duplicates %0d", duplicates);
    $display("FIGURE gain_pairs %0d seen_new %0d", gain_pairs, gain_new_seen);
    $display("FIGURE records %0d", records_seen);
    $display("FIGURE gain_deferrals %0d", gain_deferrals);
    if (nco_queue.size() != 0) fail("NCO words missing");
    if (record_queue.size() != 0) fail("records missing");
    if (gain_new_seen == 0) fail("no new gain pair seen");
    if (gain_deferrals == 0) fail("no gain pair met a read of its channel");
    if (errors == 0) $display("PASS ENGINES=%0d", ENGINES);
    else $display("FAIL ENGINES=%0d errors %0d", ENGINES, errors);
    $finish;
  end

endmodule
