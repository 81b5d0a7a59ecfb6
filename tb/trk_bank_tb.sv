`timescale 1ns / 1ps

module trk_bank_tb;
  import trk_tb_pkg::*;

  // CLOCKS
  // CLKH takes +period_ns; the other three run at their own periods.
  real clkh_period;
  real clks_period;
  real hclk_period;
  real sclk_period;
  logic clkh;
  logic clks;
  logic hclk;
  logic sclk;

  initial begin
    if (!$value$plusargs("period_ns=%f", clkh_period))
      clkh_period = 6.5167;
    clks_period = 16.2919;
    hclk_period = 20.0;
    sclk_period = 40.0;
  end

  initial begin
    clkh = 0;
    #0.7;
    forever #(clkh_period / 2.0) clkh = ~clkh;
  end

  initial begin
    clks = 0;
    #2.3;
    forever #(clks_period / 2.0) clks = ~clks;
  end

  initial begin
    hclk = 0;
    #1.1;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  initial begin
    sclk = 0;
    #3.9;
    forever #(sclk_period / 2.0) sclk = ~sclk;
  end

  // DUT PORTS
  logic        rst_n;
  logic        hresetn;
  logic        tick [ANTENNAS];
  logic        dump_valid [ANTENNAS];
  logic        dump_ready [ANTENNAS];
  logic [6:0]  dump_chan [ANTENNAS];
  dump_t       dump [ANTENNAS];
  logic        nco_valid [ANTENNAS];
  logic [6:0]  nco_chan [ANTENNAS];
  logic [31:0] nco_carr [ANTENNAS];
  logic [31:0] nco_code [ANTENNAS];
  logic        rec_valid;
  logic        rec_ready;
  logic        rec_last;
  logic [63:0] rec_data;
  logic        rate_req;
  logic        rate_sel;
  logic        rate_ack_cor;
  logic        rate_ack_fmt;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic        hready;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [19:0] scan_out;
  logic        cor_clk;
  logic        fmt_clk;

  // The bank is the only slave, so hready is its own hreadyout.
  assign hready = hreadyout;

  trk_bank dut (
    .a0_tick(tick[0]), .a0_dump_valid(dump_valid[0]), .a0_dump_ready(dump_ready[0]), .a0_dump_chan(dump_chan[0]),
    .a0_dump_pi(dump[0].pi), .a0_dump_pq(dump[0].pq), .a0_dump_ei(dump[0].ei), .a0_dump_eq(dump[0].eq),
    .a0_dump_li(dump[0].li), .a0_dump_lq(dump[0].lq), .a0_nco_valid(nco_valid[0]), .a0_nco_chan(nco_chan[0]),
    .a0_nco_carr(nco_carr[0]), .a0_nco_code(nco_code[0]),
    .a1_tick(tick[1]), .a1_dump_valid(dump_valid[1]), .a1_dump_ready(dump_ready[1]), .a1_dump_chan(dump_chan[1]),
    .a1_dump_pi(dump[1].pi), .a1_dump_pq(dump[1].pq), .a1_dump_ei(dump[1].ei), .a1_dump_eq(dump[1].eq),
    .a1_dump_li(dump[1].li), .a1_dump_lq(dump[1].lq), .a1_nco_valid(nco_valid[1]), .a1_nco_chan(nco_chan[1]),
    .a1_nco_carr(nco_carr[1]), .a1_nco_code(nco_code[1]),
    .a2_tick(tick[2]), .a2_dump_valid(dump_valid[2]), .a2_dump_ready(dump_ready[2]), .a2_dump_chan(dump_chan[2]),
    .a2_dump_pi(dump[2].pi), .a2_dump_pq(dump[2].pq), .a2_dump_ei(dump[2].ei), .a2_dump_eq(dump[2].eq),
    .a2_dump_li(dump[2].li), .a2_dump_lq(dump[2].lq), .a2_nco_valid(nco_valid[2]), .a2_nco_chan(nco_chan[2]),
    .a2_nco_carr(nco_carr[2]), .a2_nco_code(nco_code[2]),
    .a3_tick(tick[3]), .a3_dump_valid(dump_valid[3]), .a3_dump_ready(dump_ready[3]), .a3_dump_chan(dump_chan[3]),
    .a3_dump_pi(dump[3].pi), .a3_dump_pq(dump[3].pq), .a3_dump_ei(dump[3].ei), .a3_dump_eq(dump[3].eq),
    .a3_dump_li(dump[3].li), .a3_dump_lq(dump[3].lq), .a3_nco_valid(nco_valid[3]), .a3_nco_chan(nco_chan[3]),
    .a3_nco_carr(nco_carr[3]), .a3_nco_code(nco_code[3]),
    .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_last(rec_last), .rec_data(rec_data),
    .clkh(clkh), .clks(clks), .sclk(sclk), .hclk(hclk), .rst_n(rst_n), .hresetn(hresetn),
    .rate_req(rate_req), .rate_sel(rate_sel), .rate_ack_cor(rate_ack_cor), .rate_ack_fmt(rate_ack_fmt),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hburst(hburst),
    .hprot(hprot), .hmastlock(hmastlock), .hready(hready), .hwdata(hwdata),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(20'd0), .scan_out(scan_out)
  );

  // NEIGHBOURS
  trk_tb_correlator u_cor (
    .clkh(clkh), .clks(clks), .cor_clk(cor_clk), .tick(tick), .dump_valid(dump_valid), .dump_ready(dump_ready),
    .dump_chan(dump_chan), .dump(dump), .nco_valid(nco_valid), .nco_chan(nco_chan), .nco_carr(nco_carr),
    .nco_code(nco_code), .rate_req(rate_req), .rate_sel(rate_sel), .rate_ack_cor(rate_ack_cor)
  );

  trk_tb_formatter u_fmt (
    .clkh(clkh), .clks(clks), .fmt_clk(fmt_clk), .rst_n(rst_n), .rec_valid(rec_valid), .rec_ready(rec_ready),
    .rec_last(rec_last), .rec_data(rec_data), .rate_req(rate_req), .rate_sel(rate_sel), .rate_ack_fmt(rate_ack_fmt)
  );

  trk_tb_ahb_master u_ahb (
    .hclk(hclk), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hburst(hburst),
    .hprot(hprot), .hmastlock(hmastlock), .hwdata(hwdata), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata)
  );

  trk_tb_scoreboard u_sb (
    .cor_clk(cor_clk), .fmt_clk(fmt_clk), .rst_n(rst_n), .tick(tick), .dump_valid(dump_valid),
    .dump_ready(dump_ready), .dump_chan(dump_chan), .dump(dump), .nco_valid(nco_valid), .nco_chan(nco_chan),
    .nco_carr(nco_carr), .nco_code(nco_code), .rec_valid(rec_valid), .rec_ready(rec_ready),
    .rec_last(rec_last), .rec_data(rec_data)
  );

  // RUN CONTROL
  string test;
  int seed;
  int cn0_seeds;
  real watchdog_us;
  int bench_errors;
  trk_tb_random plan;

  task automatic fail(string text);
    bench_errors++;
    $display("BENCH ERROR %s", text);
  endtask

  // The resets are low from the start, and rise for 0.1 ns at 0.5 ns, before any
  // clock edge, so that every asynchronous reset sees a falling edge from a
  // random start state.
  initial begin
    rst_n = 0;
    hresetn = 0;
    #0.5;
    rst_n = 1;
    hresetn = 1;
    #0.1;
    rst_n = 0;
    hresetn = 0;
  end

  initial begin
    bench_errors = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    watchdog_us = 5000.0;

    cn0_seeds = 4;
    void'($value$plusargs("cn0_seeds=%d", cn0_seeds));

    // The cn0 run measures several seeds, each about as long as another run.
    if (test == "cn0" && cn0_seeds > 1)
      watchdog_us *= real'(cn0_seeds);
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    plan = new(64'(seed) * 64'd7919 + 64'd17);
  end

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("BENCH ERROR watchdog: test %s did not finish in %0.0f us", test, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  // RESETS
  task automatic reset_both(real low_ns);
    rst_n = 0;
    hresetn = 0;
    #(low_ns);
    hresetn = 1;
    rst_n = 1;
  endtask

  // Waits for the sweep to end, seen as dump_ready on every antenna.
  task automatic wait_ready(int limit_cycles);
    int waited;
    waited = 0;
    while (!(dump_ready[0] === 1'b1 && dump_ready[1] === 1'b1 && dump_ready[2] === 1'b1 && dump_ready[3] === 1'b1)) begin
      @(negedge cor_clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("dump_ready not high %0d cycles after reset", limit_cycles));
        return;
      end
    end
    $display("note: ready %0d cycles after the reset release", waited);
  endtask

  // HOST
  task automatic wait_write_idle();
    logic [31:0] status;
    do
      u_ahb.read(REG_WR_STATUS, status);
    while (status[0] === 1'b1);
  endtask

  // Start values of a locked channel, from its simulated signal.
  function automatic logic [191:0] start_words(int a, int c);
    logic [191:0] words;
    trk_tb_signal s;
    s = u_cor.signal[a][c];
    words = '0;
    words[31:17] = 15'(longint'(s.doppler_rate / RATE_UNIT));
    words[63:32] = 32'd0;
    words[95:64] = trk_tb_signal::carrier_word(s.doppler);
    words[152] = 1'b1;
    words[156:155] = 2'(s.band);
    return words;
  endfunction

  // A state write that waits in the write bus holds back the solver's pairs,
  // which may then skip a due record.
  task automatic host_write_state(int a, int c, logic [191:0] words);
    u_sb.host_writing = 1;
    for (int m = 0; m < 3; m++) begin
      wait_write_idle();
      u_ahb.write(REG_WR_ADDR, {20'd0, 2'(a), 2'(m), 7'(c), 1'b0});
      u_ahb.write(REG_WR_DATA, words[64 * m +: 32]);
      u_ahb.write(REG_WR_DATA, words[64 * m + 32 +: 32]);
    end
    wait_write_idle();
    u_sb.host_writing = 0;
  endtask

  // Configures the channel's signal, writes its start values and tells the
  // scoreboard, which applies them from the channel's next pass.
  task automatic start_channel(int a, int c, real dbhz, real hz, real hz_per_s);
    logic [191:0] words;
    u_cor.signal[a][c].start(u_cor.rng, u_cor.band_of(c), dbhz, hz, hz_per_s, u_cor.epoch_number);
    words = start_words(a, c);
    host_write_state(a, c, words);
    u_sb.start_channel(a, c, words);
  endtask

  task automatic start_random(int a, int c);
    start_channel(a, c, 40.0 + 12.0 * plan.uniform(), 8000.0 * (plan.uniform() - 0.5), 0.6 * (plan.uniform() - 0.5));
  endtask

  task automatic configure(int window, int interval);
    u_ahb.write(REG_S4_WINDOW, 32'(window));
    u_ahb.write(REG_GAIN_INTERVAL, 32'(interval));
    u_sb.s4_window = 16'(window);
    u_sb.gain_interval = interval;
  endtask

  // Waits until every dump has its NCO words and the stream has gone quiet.
  task automatic drain(int quiet_cycles);
    int quiet;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(negedge fmt_clk);
      if (rec_valid === 1'b1 || u_sb.outstanding_nco() != 0)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  // VERDICT
  task automatic finish_run();
    int total;
    u_cor.lock_report();
    if (cn0_estimators == 0) begin
      $display("note: no C/N0 estimator in this build, its load timing was not checked");
    end else begin
      $display("note: C/N0 register loads two cycles after the logarithms checked %0d times in %0d estimators, %0d too early",
               cn0_loads_checked, cn0_estimators, cn0_load_errors);
      if (cn0_load_errors > 5)
        fail($sformatf("%0d more C/N0 register loads too early", cn0_load_errors - 5));
      if (cn0_loads_checked == 0 && u_sb.dumps_accepted != 0)
        fail("dumps were accepted but no C/N0 register load was checked");
    end
    total = bench_errors + u_sb.errors + u_ahb.errors + u_fmt.errors + u_cor.late_ticks;
    $display("note: %0d dumps accepted, %0d dropped as repeats, %0d NCO words, %0d records and %0d S4 packets checked",
             u_sb.dumps_accepted, u_sb.dumps_dropped, u_sb.nco_words, u_sb.records_checked, u_sb.s4_checked);
    $display("note: gain pairs taken %0d in the later pass, %0d in the earlier, %0d undecided by the NCO words, %0d skipped",
             u_sb.gain_changes_old, u_sb.gain_changes_new, u_sb.gain_ambiguous, u_sb.gain_skips);
    $display("note: %0d records missing, %0d S4 packets missing, %0d slips, %0d restarts",
             u_sb.records_missing, u_sb.s4_missing, u_sb.slips_seen, u_sb.restarts_seen);
    $display("note: %0d rate changes, a stream beat offered in %0d of their cycles", rate_changes, u_fmt.held_cycles);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  endtask

  // PORT RULES
  // While a change runs, hold keeps every dump and stream beat still; a
  // change starts only after the epoch pass; each reset holds its ports.
  bit     forbid_rate_req;
  int     rate_changes;
  logic   req_before;
  longint req_cycle;

  initial begin
    forbid_rate_req = 0;
    rate_changes = 0;
    req_before = 0;
  end

  always @(negedge cor_clk) begin
    if (rate_req === 1'b1 && req_before !== 1'b1 && rst_n === 1'b1) begin
      rate_changes++;
      req_cycle = u_cor.epoch_cycle();
      $display("note: rate_req rose for rate %0d at cycle %0d of epoch %0d", rate_sel, req_cycle, u_cor.epoch_number);
      if (forbid_rate_req)
        fail("rate_req rose for a request that a reset had cleared");
      if (u_cor.tick_sent < 0 || req_cycle <= 560)
        fail($sformatf("rate_req rose %0d cycles after the tick, inside the epoch pass", req_cycle));
      for (int a = 0; a < ANTENNAS; a++)
        if (u_cor.queue[a].size() != 0)
          fail($sformatf("rate_req rose with %0d dumps of antenna %0d still to come", u_cor.queue[a].size(), a));
    end
    if (rate_req === 1'b1 && req_before === 1'b1)
      for (int a = 0; a < ANTENNAS; a++)
        if (dump_ready[a] === 1'b1)
          fail($sformatf("antenna %0d dump_ready high during a rate change", a));
    req_before = rate_req;
  end

  // Judged only while rst_n is high, like the rate_req rule above: from a random
  // start the ports are free until the reset has reached their flops, and the
  // reset checks cover them while rst_n is low.
  logic stream_valid_before;
  always @(negedge fmt_clk) begin
    if (rst_n === 1'b1 && rate_req === 1'b1 && rec_valid === 1'b1 && stream_valid_before !== 1'b1)
      fail("a stream beat was newly offered during a rate change");
    stream_valid_before = rec_valid;
  end

  // Judged from 1 ns on, after the resets' first falling edge has acted.
  always @(negedge hclk) begin
    if ($realtime > 1.0 && hresetn === 1'b0 && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail("AHB outputs not idle while hresetn is asserted");
    if ($realtime > 1.0 && rst_n === 1'b0 && rate_req !== 1'b0)
      fail("rate_req not low while rst_n is asserted");
  end

  // Every port that rst_n holds, checked at the end of a reset of the
  // minimum length. Such a reset holds as few as two tracking clock edges,
  // or none where it falls into a handover, so an NCO register that the
  // reset does not clear can still show its last word.
  task automatic check_reset_ports(string name);
    for (int a = 0; a < ANTENNAS; a++) begin
      if (dump_ready[a] !== 1'b0 || nco_valid[a] !== 1'b0)
        fail($sformatf("antenna %0d dump_ready %b nco_valid %b at %s", a, dump_ready[a], nco_valid[a], name));
      if (nco_chan[a] !== 7'd0 || nco_carr[a] !== 32'd0 || nco_code[a] !== 32'd0)
        fail($sformatf("antenna %0d NCO words %h %h %h at %s, expected zero", a, nco_chan[a], nco_carr[a],
                       nco_code[a], name));
    end
    if (rec_valid !== 1'b0 || rate_req !== 1'b0)
      fail($sformatf("rec_valid %b rate_req %b at %s", rec_valid, rate_req, name));
  endtask

  // The same ports just after every assertion of rst_n, before the next
  // tracking clock edge can load them: their registers are cleared
  // asynchronously, the NCO words included.
  always @(negedge rst_n) begin
    #0.05;
    if ($realtime > 1.0 && rst_n === 1'b0)
      check_reset_ports("the assertion of rst_n");
  end

  // Returns at a falling edge at which every antenna shows NCO words of a
  // channel other than zero, so that a reset that follows meets them.
  task automatic wait_nco_all(int limit_cycles);
    for (int n = 0; n < limit_cycles; n++) begin
      bit all;
      @(negedge cor_clk);
      all = 1;
      for (int a = 0; a < ANTENNAS; a++)
        if (nco_valid[a] !== 1'b1 || nco_chan[a] == 7'd0)
          all = 0;
      if (all)
        return;
    end
    fail($sformatf("no cycle with NCO words on every antenna within %0d cycles", limit_cycles));
  endtask

  // The ports that rst_n holds stay low in reset and through the 258 cycles
  // of the sweep. The cycles are counted on the source that rate_sel shows,
  // which runs at least as often as the tracking clock.
  int sweep_left;
  bit reset_seen_before;

  initial begin
    sweep_left = 0;
    reset_seen_before = 0;
  end

  always @(posedge rst_n)
    sweep_left = 258;

  task automatic check_sweep_ports();
    if ($realtime > 1.0 && ((rst_n !== 1'b1 && reset_seen_before) || (rst_n === 1'b1 && sweep_left > 0))) begin
      for (int a = 0; a < ANTENNAS; a++)
        if (dump_ready[a] !== 1'b0 || nco_valid[a] !== 1'b0)
          fail($sformatf("antenna %0d dump_ready %b nco_valid %b %s", a, dump_ready[a], nco_valid[a],
                         rst_n === 1'b1 ? "in the reset sweep" : "in reset"));
      if (rec_valid !== 1'b0 || rate_req !== 1'b0)
        fail($sformatf("rec_valid %b rate_req %b %s", rec_valid, rate_req, rst_n === 1'b1 ? "in the reset sweep" : "in reset"));
    end
    if (rst_n === 1'b1 && sweep_left > 0)
      sweep_left--;
    reset_seen_before = rst_n !== 1'b1;
  endtask

  always @(negedge clkh)
    if (rate_sel !== 1'b1)
      check_sweep_ports();

  always @(negedge clks)
    if (rate_sel === 1'b1)
      check_sweep_ports();

  // Called at the first rising edge of the tracking clock after rst_n is
  // released, as edge 1. dump_ready must stay low for the 258 cycles of the
  // sweep and rise in the next accept slot, at most 4 cycles later.
  task automatic watch_sweep(string name, bit survey);
    int edges;
    bit any;
    bit all;
    edges = 1;
    forever begin
      if (survey)
        @(negedge clks);
      else
        @(negedge clkh);
      any = 0;
      all = 1;
      for (int a = 0; a < ANTENNAS; a++) begin
        any |= dump_ready[a] === 1'b1;
        all &= dump_ready[a] === 1'b1;
      end
      if (any)
        break;
      if (edges == 262) begin
        fail($sformatf("dump_ready still low 262 cycles after %s", name));
        return;
      end
      if (survey)
        @(posedge clks);
      else
        @(posedge clkh);
      edges++;
    end
    $display("note: dump_ready rose at tracking clock edge %0d after %s", edges, name);
    if (!all)
      fail($sformatf("dump_ready rose on some antennas only, at edge %0d after %s", edges, name));
    if (edges <= 258)
      fail($sformatf("dump_ready rose at edge %0d after %s, inside the 258 cycles of the sweep", edges, name));
  endtask

  // Ticks after a sweep that begins at the given correlator cycle, the one
  // of edge 1: one in the last cycle that the sweep ignores, and the first
  // epoch's in the next, with its first dump offered in the same cycle.
  task automatic ticks_after_sweep(longint first);
    for (int a = 0; a < ANTENNAS; a++)
      u_sb.ticks_ignored[a] = 1;
    u_cor.lone_tick = first + 257;
    u_cor.next_tick = first + 258;
    u_cor.stream_delay = 0;
    u_cor.run_epochs(1);
    u_cor.stream_delay = 1;
  endtask

  // RATE_STATUS
  // Bits 0, 1 and 3 reach the register through two HCLK_T flops, so a read
  // shows them as they stood at the HCLK edge two cycles before its data
  // phase ends. The test gives the moments at which the bits change.
  typedef struct {
    realtime    at;
    logic [3:0] bits;
  } status_step_t;

  status_step_t status_steps [$];
  realtime      host_reset_from [$];
  realtime      host_reset_to [$];         // the second HCLK edge after the release

  always @(negedge hresetn) begin
    host_reset_from.push_back($realtime);
    host_reset_to.push_back(1.0e12);
  end

  always @(posedge hresetn) begin
    repeat (2)
      @(posedge hclk);
    host_reset_to[$] = $realtime;
  end

  function automatic bit slave_in_reset(realtime at);
    foreach (host_reset_from[i])
      if (at >= host_reset_from[i] - 0.01 && at <= host_reset_to[i] + 0.01)
        return 1;
    return 0;
  endfunction

  // Both values where a step lies within 0.3 ns of the edge.
  function automatic void status_at(realtime at, output logic [3:0] earlier, output logic [3:0] later);
    earlier = 4'bx;
    later = 4'bx;
    foreach (status_steps[i]) begin
      if (status_steps[i].at <= at - 0.3)
        earlier = status_steps[i].bits;
      if (status_steps[i].at <= at + 0.3)
        later = status_steps[i].bits;
    end
  endfunction

  task automatic check_status_reads(string name, logic [31:0] data [$], logic resp [$], realtime sampled [$]);
    realtime period;
    int mismatches;
    period = hclk_period;
    mismatches = 0;
    foreach (data[i]) begin
      realtime ends;
      logic [3:0] earlier;
      logic [3:0] later;
      logic [31:0] expected;
      logic [31:0] other;
      ends = sampled[i] + period / 2.0;
      if (slave_in_reset(sampled[i]) || slave_in_reset(ends - period)) begin
        expected = 32'd0;
        other = 32'd0;
      end else begin
        status_at(ends - 2.0 * period, earlier, later);
        expected = {28'd0, earlier};
        other = {28'd0, later};
        if (slave_in_reset(ends - 2.0 * period)) begin
          expected[3] = 1'b0;
          expected[1:0] = 2'b00;
          other = expected;
        end
      end
      if (resp[i] !== 1'b0 || (data[i] !== expected && data[i] !== other)) begin
        mismatches++;
        fail($sformatf("RATE_STATUS read %0d of %s, data phase ending at %0.3f ns, gave 0x%h with response %b, expected 0x%h%s",
                       i, name, ends, data[i], resp[i], expected, other !== expected ? $sformatf(" or 0x%h", other) : ""));
      end
    end
    $display("note: %0d RATE_STATUS reads in every cycle through %s, %0d wrong", data.size(), name, mismatches);
  endtask

  // Reads RATE_STATUS in every HCLK cycle through a change, from the cycle
  // in which both acknowledges are high at the pins. The old source gives
  // its last pulse at its fifth rising edge after that, and the new source
  // raises its enable at its fourth edge after the last old pulse and gives
  // its first pulse at the fifth. With reset_in_gap, rst_n falls 2 ns after
  // the last old pulse for its minimum length, so that it is released while
  // the handover stops the tracking clocks, and the sweep is then watched
  // from the first new pulse. Bit 3 passes a TCLK_T register first, so the
  // reset ends it only at that pulse.
  longint gap_first;

  task automatic status_through_change(string name, bit from_survey, bit reset_in_gap);
    logic [31:0] data [$];
    logic resp [$];
    realtime sampled [$];
    logic [3:0] settled;
    wait (rate_ack_cor === 1'b1 && rate_ack_fmt === 1'b1);
    status_steps.delete();
    status_steps.push_back('{0.0, from_survey ? 4'hA : 4'h9});
    settled = from_survey ? 4'h9 : 4'hA;
    fork
      // ends before the acknowledges fall, which ends bit 3
      u_ahb.read_every_cycle(REG_RATE_STATUS, from_survey ? 10 : 14, data, resp, sampled);
      begin
        repeat (5)
          if (from_survey)
            @(posedge clks);
          else
            @(posedge clkh);
        status_steps.push_back('{$realtime, 4'h8});
        fork
          if (reset_in_gap) begin
            #2.0;
            rst_n = 0;
            u_cor.flush();
            #16.3;
            check_reset_ports("the end of rst_n in a handover");
            rst_n = 1;
          end
          begin
            repeat (4)
              if (from_survey)
                @(posedge clkh);
              else
                @(posedge clks);
            status_steps.push_back('{$realtime, settled});
            if (from_survey)
              @(posedge clkh);
            else
              @(posedge clks);
            gap_first = u_cor.cycle;
            if (reset_in_gap) begin
              status_steps.push_back('{$realtime, {1'b0, settled[2:0]}});
              for (int a = 0; a < ANTENNAS; a++)
                u_sb.ticks_ignored[a] = 1;
              u_cor.lone_tick = gap_first + 257;
              watch_sweep("rst_n released in a handover", !from_survey);
            end else begin
              // hold and rate_req fall at the seventh pulse of the new source
              for (int pulse = 2; pulse <= 7; pulse++) begin
                if (from_survey) begin
                  @(posedge clkh);
                  @(negedge clkh);
                end else begin
                  @(posedge clks);
                  @(negedge clks);
                end
                if (rate_req !== (pulse == 7 ? 1'b0 : 1'b1))
                  fail($sformatf("rate_req %b after pulse %0d of the new source in %s, expected to fall at pulse 7",
                                 rate_req, pulse, name));
              end
            end
          end
        join
      end
    join
    check_status_reads(name, data, resp, sampled);
  endtask

  // HELPERS
  task automatic bring_up(int window, int interval);
    reset_both(100.0);
    wait_ready(2000);
    configure(window, interval);
  endtask

  task automatic start_block(int first, int count, real low_dbhz, real high_dbhz);
    for (int a = 0; a < ANTENNAS; a++)
      for (int c = first; c < first + count; c++)
        start_channel(a, c, low_dbhz + (high_dbhz - low_dbhz) * plan.uniform(), 8000.0 * (plan.uniform() - 0.5),
                      0.6 * (plan.uniform() - 0.5));
  endtask

  // Returns at the given cycle of the epoch that the next tick opens.
  task automatic next_epoch_at(longint offset);
    int number;
    number = u_cor.epoch_number;
    wait (u_cor.epoch_number != number);
    u_cor.wait_epoch_cycle(offset);
  endtask

  task automatic request_rate(bit survey);
    u_ahb.write(REG_RATE_CMD, {30'd0, survey, 1'b1});
  endtask

  // Polls RATE_STATUS until the change has ended on the expected source.
  task automatic expect_rate(bit survey, int polls);
    logic [31:0] status;
    for (int n = 0; n < polls; n++) begin
      u_ahb.read(REG_RATE_STATUS, status);
      if (status[3:0] == (survey ? 4'b0010 : 4'b0001))
        return;
    end
    fail($sformatf("RATE_STATUS 0x%h, expected the bank settled on %s", status, survey ? "CLKS" : "CLKH"));
  endtask

  // Keeps ticking until the change requested for survey has run.
  task automatic run_until_rate(bit survey, int max_epochs);
    logic [31:0] status;
    for (int n = 0; n < max_epochs; n++) begin
      u_cor.run_epochs(1);
      u_cor.finish_epoch();
      u_ahb.read(REG_RATE_STATUS, status);
      if (status[3:0] == (survey ? 4'b0010 : 4'b0001) && u_cor.survey == survey && !u_cor.changing)
        return;
    end
    fail($sformatf("rate change to %s did not complete in %0d epochs", survey ? "survey" : "high-rate", max_epochs));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value);
    u_ahb.expect_read(address, value, 32'hFFFF_FFFF);
  endtask

  task automatic check_drops();
    logic [31:0] drops;
    logic [31:0] gaps;
    u_ahb.read(REG_DROPS, drops);
    u_ahb.read(REG_SEQ_GAPS, gaps);
    u_sb.flush_expectations();
    $display("note: DROPS %0d, SEQ_GAPS %0d, packets missing on the stream %0d", drops, gaps,
             u_sb.records_missing + u_sb.s4_missing);
    if (gaps != 0)
      fail($sformatf("SEQ_GAPS %0d: records were lost inside the bank", gaps));
    if (drops != 32'(u_sb.records_missing + u_sb.s4_missing))
      fail($sformatf("DROPS %0d against %0d packets missing on the stream", drops, u_sb.records_missing + u_sb.s4_missing));
    u_sb.records_missing = 0;
    u_sb.records_skipped = 0;
    u_sb.s4_missing = 0;
  endtask

  // With rec_ready held high the packer drops nothing, so every record
  // missing on the stream was dropped at a partition's FIFO and must show in
  // SEQ_GAPS.
  task automatic check_gaps();
    logic [31:0] drops;
    logic [31:0] gaps;
    u_ahb.read(REG_DROPS, drops);
    u_ahb.read(REG_SEQ_GAPS, gaps);
    u_sb.flush_expectations();
    $display("note: DROPS %0d, SEQ_GAPS %0d, records missing on the stream %0d, %0d of them before a later one",
             drops, gaps, u_sb.records_missing, u_sb.records_skipped);
    if (u_sb.records_skipped == 0)
      fail("no record was dropped at a partition, the overflow case did not happen");
    if (drops != 0)
      fail($sformatf("DROPS %0d with the stream always ready", drops));
    if (gaps != 32'(u_sb.records_skipped))
      fail($sformatf("SEQ_GAPS %0d against %0d records missing from the sequence counts", gaps, u_sb.records_skipped));
    if (u_sb.records_missing != u_sb.records_skipped || u_sb.s4_missing != 0)
      fail($sformatf("%0d records and %0d S4 packets never followed by a later one", u_sb.records_missing - u_sb.records_skipped,
                     u_sb.s4_missing));
    u_sb.records_missing = 0;
    u_sb.records_skipped = 0;
    u_sb.s4_missing = 0;
  endtask

  // The stream is quiet and nothing more is expected on it.
  task automatic expect_stream_complete();
    drain(300);
    if (u_sb.leftover_records() != 0)
      fail($sformatf("%0d records or S4 packets never reached the stream", u_sb.leftover_records()));
  endtask

  // TESTS
  // All four antennas at full rate, every channel started, every
  // decimation phase closed at least twice.
  task automatic test_workload();
    bring_up(25, 10);
    for (int a = 0; a < ANTENNAS; a++)
      for (int c = 0; c < CHANNELS; c++)
        start_random(a, c);
    u_cor.run_epochs(25);
    drain(200);
    expect_stream_complete();
    check_drops();
    $display("FIGURE nco_return_cycles %0d", u_sb.max_return);
    $display("FIGURE nco_latency_cycles %0d", u_sb.max_latency);
  endtask

  // Survey from the first epoch after the sweep, L1 only, a paused
  // correlator with a request in its epoch, then back to high rate with
  // the skipped channels resuming.
  task automatic test_survey();
    int restarts_before;
    bring_up(6000, 20);
    start_block(0, 16, 44.0, 52.0);
    request_rate(1);
    u_cor.track_survey(1);
    run_until_rate(1, 3);
    u_cor.run_epochs(6);
    u_cor.finish_epoch();

    // paused correlator: busy must wait for the late dumps
    u_sb.check_return = 0;
    u_cor.pause_at = 20;
    u_cor.pause_cycles = 460;
    fork
      u_cor.run_epochs(1);
      begin
        next_epoch_at(300);
        request_rate(1);
      end
    join
    u_cor.pause_at = -1;
    u_cor.wait_epoch_cycle(950);
    u_cor.run_epochs(2);
    u_cor.finish_epoch();
    u_sb.check_return = 1;
    expect_rate(1, 4);

    // back to high rate, skipped channels resume
    restarts_before = u_sb.restarts_seen;
    request_rate(0);
    u_cor.track_survey(0);
    run_until_rate(0, 3);
    u_cor.run_epochs(21);
    drain(200);
    expect_stream_complete();
    if (u_sb.restarts_seen - restarts_before < 4 * 8)
      fail($sformatf("only %0d restart records after the skipped channels resumed", u_sb.restarts_seen - restarts_before));
    if (rate_changes != 3)
      fail($sformatf("%0d rate changes ran, expected 3", rate_changes));
    check_drops();
  endtask

  // High rate, survey, high rate while tracking, with requests during the
  // pass, after the window and just before a tick, a replaced target, a
  // request for the rate in use and late acknowledges.
  task automatic test_rate();
    bring_up(6000, 100);
    start_block(0, 16, 46.0, 52.0);
    u_sb.check_slips = 1;
    u_fmt.ready_percent = 30;
    u_sb.records_may_drop = 1;
    u_cor.run_epochs(2);

    // during the pass: taken at this epoch's window
    fork
      u_cor.run_epochs(1);
      begin
        next_epoch_at(100);
        request_rate(1);
      end
    join
    u_cor.track_survey(1);
    u_cor.finish_epoch();
    expect_rate(1, 4);
    u_cor.run_epochs(3);

    // just before a tick: taken at the next window
    u_cor.ack_delay_cor = 40;
    u_fmt.ack_delay_fmt = 25;
    u_cor.wait_epoch_cycle(990);
    request_rate(0);
    u_cor.track_survey(0);
    run_until_rate(0, 2);
    u_cor.run_epochs(3);

    // after the window: waits an epoch; a second request replaces the target
    u_cor.wait_epoch_cycle(800);
    request_rate(1);
    request_rate(0);
    u_cor.run_epochs(1);
    u_cor.finish_epoch();
    expect_rate(0, 4);
    u_cor.run_epochs(2);
    u_cor.finish_epoch();

    // survey and back once more while tracking
    // stream beats held back by the formatter across this change
    u_cor.ack_delay_cor = 3;
    u_fmt.ack_delay_fmt = 5;
    fork
      u_cor.run_epochs(1);
      begin
        next_epoch_at(5);
        u_fmt.stall_from = u_fmt.cycle;
        u_fmt.stall_cycles = 800;
        u_cor.wait_epoch_cycle(300);
        request_rate(1);
      end
    join
    u_cor.track_survey(1);
    run_until_rate(1, 2);
    u_cor.run_epochs(3);
    request_rate(0);
    u_cor.track_survey(0);
    fork
      status_through_change("the change back to high rate", 1, 0);
      run_until_rate(0, 2);
    join
    u_cor.run_epochs(4);
    drain(200);
    expect_stream_complete();
    if (rate_changes != 5)
      fail($sformatf("%0d rate changes ran, expected 5", rate_changes));
    check_drops();
  endtask

  // rst_n alone at its minimum length in survey, mid-pass, with a request
  // pending and a state write in flight: the rate, the registers and the
  // request stay, and the first tick and dump come in the first cycle that
  // the sweep allows. Then rst_n in every cycle of a state write's crossing,
  // and once while a handover stops the tracking clocks.
  task automatic test_reset_track();
    logic [31:0] data [$];
    logic resp [$];
    realtime sampled [$];
    int changes_before;
    bring_up(25, 10);
    start_block(0, 12, 44.0, 52.0);
    request_rate(1);
    u_cor.track_survey(1);
    run_until_rate(1, 3);
    u_cor.run_epochs(4);
    u_cor.finish_epoch();

    // mid-pass, with a request for high rate pending and a state write
    // in flight, of the value that the sweep leaves
    fork
      u_cor.run_epochs(1);
    join_none
    next_epoch_at(10);
    request_rate(0);
    u_sb.host_writing = 1;
    u_ahb.write(REG_WR_ADDR, {20'd0, 2'd2, 2'd1, 7'd100, 1'b0});
    u_ahb.write(REG_WR_DATA, 32'd0);
    u_cor.wait_epoch_cycle(40 + plan.below(60));
    changes_before = rate_changes;
    status_steps.delete();
    status_steps.push_back('{0.0, 4'h6});
    fork
      u_ahb.read_every_cycle(REG_RATE_STATUS, 12, data, resp, sampled);
      begin
        repeat (2)
          @(negedge hclk);
        #(0.5 + plan.uniform() * 9.0);
        rst_n = 0;
        u_cor.flush();
        #16.3;
        check_reset_ports("the end of rst_n");
        rst_n = 1;
        @(posedge clks);
        fork
          watch_sweep("rst_n", 1);
          ticks_after_sweep(u_cor.cycle);
        join
      end
    join
    check_status_reads("rst_n", data, resp, sampled);
    expect_register(REG_S4_WINDOW, 32'd25);
    expect_register(REG_GAIN_INTERVAL, 32'd10);
    u_cor.finish_epoch();
    if (rate_changes != changes_before + 1)
      fail("the request pending across rst_n did not start at the window of the first epoch after the sweep");
    expect_rate(0, 4);
    expect_register(REG_WR_STATUS, 32'd0);
    u_sb.host_writing = 0;
    u_cor.track_survey(0);

    // rst_n in every cycle of a state write's crossing: the write waits in
    // WR_DATA, or has reached the write bus and is swept over
    u_sb.host_writing = 1;
    for (int n = 0; n < 24; n++) begin
      u_ahb.write(REG_WR_ADDR, {20'd0, 2'd1, 2'd1, 7'd101, 1'b0});
      u_ahb.write(REG_WR_DATA, 32'd0);
      #(0.5 + 5.0 * n);
      rst_n = 0;
      u_cor.flush();
      #16.3;
      rst_n = 1;
      @(posedge clkh);
      watch_sweep("rst_n in a state write's crossing", 0);
      wait_write_idle();
    end
    u_sb.host_writing = 0;
    start_block(0, 12, 44.0, 52.0);
    u_cor.run_epochs(12);
    u_cor.finish_epoch();

    // a change to survey read in every cycle, and one back with rst_n in its
    // handover gap; a request written during the sweep waits for the window
    // of the first epoch after it, also past a tick in the sweep's last cycle
    changes_before = rate_changes;
    request_rate(1);
    u_cor.track_survey(1);
    fork
      status_through_change("the change to survey", 0, 0);
      u_cor.run_epochs(1);
    join
    u_cor.finish_epoch();
    expect_rate(1, 4);
    u_cor.run_epochs(2);
    u_cor.finish_epoch();
    request_rate(0);
    u_cor.track_survey(0);
    fork
      u_cor.run_epochs(1);
      status_through_change("the change back with rst_n in its handover", 1, 1);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        #300.0;
        request_rate(1);
      end
    join
    if (rate_sel !== 1'b0)
      fail("rate_sel does not show high rate after rst_n cut the change short");
    u_cor.next_tick = gap_first + 400;
    u_cor.run_epochs(1);
    u_cor.finish_epoch();
    if (rate_changes != changes_before + 3)
      fail($sformatf("%0d rate changes, expected 3", rate_changes - changes_before));
    expect_rate(1, 4);
    u_cor.track_survey(1);
    start_block(0, 12, 44.0, 52.0);
    u_cor.run_epochs(12);
    drain(200);
    expect_stream_complete();
    check_drops();
  endtask

  // hresetn alone at its minimum length in survey, mid-pass, with a rate
  // request pending: tracking continues bit for bit, the request is gone,
  // the registers read their reset values and accesses are taken from the
  // third HCLK edge after the release. Then hresetn in every cycle of each
  // crossing into TCLK_T.
  task automatic test_reset_host();
    logic [31:0] status;
    logic [31:0] data [$];
    logic resp [$];
    realtime sampled [$];
    logic [11:0] addresses [$];
    bit writes [$];
    logic [31:0] wdata [$];
    bring_up(6000, 100);
    start_block(0, 12, 44.0, 52.0);
    request_rate(1);
    u_cor.track_survey(1);
    run_until_rate(1, 3);
    u_ahb.write(REG_WR_ADDR, 32'h0000_0ABC);
    u_cor.run_epochs(3);
    u_cor.finish_epoch();
    fork
      u_cor.run_epochs(1);
    join_none
    next_epoch_at(30);
    request_rate(0);
    u_ahb.read(REG_RATE_STATUS, status);
    if (status[2] !== 1'b1)
      fail($sformatf("RATE_STATUS 0x%h does not show the pending request", status));

    // read in every cycle through the reset
    status_steps.delete();
    status_steps.push_back('{0.0, 4'h6});
    fork
      u_ahb.read_every_cycle(REG_RATE_STATUS, 10, data, resp, sampled);
      begin
        repeat (3)
          @(negedge hclk);
        #(0.5 + plan.uniform() * 4.0);
        hresetn = 0;
        status_steps.push_back('{$realtime, 4'h2});
        forbid_rate_req = 1;
        #10.0;
        hresetn = 1;
      end
    join
    check_status_reads("hresetn", data, resp, sampled);

    // writes with their address phase at the first, second and third HCLK
    // edges after a release: only the third is taken
    @(negedge hclk);
    #(0.5 + plan.uniform() * 4.0);
    hresetn = 0;
    #10.0;
    hresetn = 1;
    addresses = '{REG_S4_WINDOW, REG_GAIN_INTERVAL, REG_WR_ADDR, REG_S4_WINDOW, REG_GAIN_INTERVAL, REG_WR_ADDR, REG_ID};
    writes = '{1, 1, 1, 0, 0, 0, 0};
    wdata = '{32'd111, 32'd222, 32'h5A6, 32'd0, 32'd0, 32'd0, 32'd0};
    u_ahb.access_every_cycle(addresses, writes, wdata, data, resp, sampled);
    foreach (resp[i])
      if (resp[i] !== 1'b0)
        fail($sformatf("access %0d after hresetn got ERROR", i));
    if (data[0] !== 32'd0 || data[1] !== 32'd0 || data[2] !== 32'd0)
      fail("a write in the first three cycles after hresetn read back nonzero data");
    if (data[3] !== 32'(S4_WINDOW_RESET) || data[4] !== 32'(GAIN_INTERVAL_RESET))
      fail($sformatf("S4_WINDOW %0d GAIN_INTERVAL %0d: a write in the first two cycles after hresetn was taken", data[3], data[4]));
    if (data[5] !== 32'h5A6)
      fail($sformatf("WR_ADDR 0x%h: the write at the third edge after hresetn was not taken", data[5]));
    if (data[6] !== ID_VALUE)
      fail($sformatf("ID read 0x%h after hresetn", data[6]));

    // hresetn in every cycle of each crossing: a state write (a lone gain
    // word 1, which the loader discards), a gain interval and a request for
    // the rate in use, none of which may take effect
    u_sb.host_writing = 1;
    for (int kind = 0; kind < 3; kind++)
      for (int n = 0; n < 24; n++) begin
        case (kind)
          0: begin
            u_ahb.write(REG_WR_ADDR, {20'd0, 2'd1, 2'd3, 7'd5, 1'b1});
            u_ahb.write(REG_WR_DATA, 32'hFFFF_FFFF);
          end
          1: u_ahb.write(REG_GAIN_INTERVAL, 32'd10);
          default: u_ahb.write(REG_RATE_CMD, 32'h3);
        endcase
        #(0.5 + 5.0 * n);
        hresetn = 0;
        #10.0;
        hresetn = 1;
        repeat (3)
          @(posedge hclk);
        expect_register(REG_WR_STATUS, 32'd0);
        expect_register(REG_GAIN_INTERVAL, 32'(GAIN_INTERVAL_RESET));
        expect_register(REG_RATE_STATUS, 32'h2);
      end
    u_sb.host_writing = 0;
    expect_register(REG_S4_WINDOW, 32'(S4_WINDOW_RESET));
    expect_register(REG_WR_ADDR, 32'd0);
    expect_register(REG_ID, ID_VALUE);
    u_cor.run_epochs(4);
    u_cor.finish_epoch();
    expect_rate(1, 2);
    start_channel(0, 14, 48.0, 1500.0, 0.1);
    u_cor.run_epochs(16);
    drain(200);
    expect_stream_complete();
    check_drops();
  endtask

  // Both resets from a random moment: during a pass, a state write or a
  // rate change; the bank comes out on CLKH and tracks again.
  task automatic test_reset_both();
    int moment;
    real length;
    logic [31:0] data [$];
    logic resp [$];
    realtime sampled [$];
    moment = seed % 3;
    bring_up(25, 10);
    start_block(0, 10, 44.0, 52.0);
    if (plan.below(2) == 1) begin
      request_rate(1);
      u_cor.track_survey(1);
      run_until_rate(1, 3);
    end
    u_cor.run_epochs(3);
    u_cor.finish_epoch();
    case (moment)
      0: begin
        fork
          u_cor.run_epochs(1);
        join_none
        next_epoch_at(20 + plan.below(u_cor.survey ? 100 : 200));
        wait_nco_all(100);
      end
      1: begin
        u_ahb.write(REG_WR_ADDR, {20'd0, 2'd0, 2'd0, 7'd100, 1'b0});
        u_ahb.write(REG_WR_DATA, 32'h1234_0000);
        #(plan.uniform() * 120.0);
      end
      default: begin
        request_rate(!u_cor.survey);
        u_cor.run_epochs(1);
        wait (rate_ack_cor === 1'b1 && rate_ack_fmt === 1'b1);
        #(plan.uniform() * 30.0);
      end
    endcase
    length = 16.3 + (plan.below(2) == 1 ? 0.0 : 300.0 * plan.uniform());
    $display("note: both resets at moment %0d for %0.1f ns", moment, length);
    #(0.1 + 3.0 * plan.uniform());
    rst_n = 0;
    hresetn = 0;
    u_cor.flush();
    status_steps.delete();
    status_steps.push_back('{$realtime, 4'h1});
    #(length);
    check_reset_ports("the end of both resets");

    // read in every cycle from the release; away from a change, the first
    // tick and dump in the first cycle that the sweep allows
    if (!u_cor.changing && !u_fmt.changing) begin
      u_cor.survey = 0;
      u_fmt.survey = 0;
      u_cor.track_survey(0);
    end
    fork
      u_ahb.read_every_cycle(REG_RATE_STATUS, 8, data, resp, sampled);
      begin
        hresetn = 1;
        rst_n = 1;
        @(posedge clkh);
        fork
          watch_sweep("both resets", 0);
          if (!u_cor.changing && !u_fmt.changing)
            ticks_after_sweep(u_cor.cycle);
        join
      end
    join
    check_status_reads("both resets", data, resp, sampled);
    wait (!u_cor.changing && !u_fmt.changing);
    u_cor.survey = 0;
    u_fmt.survey = 0;
    u_cor.track_survey(0);
    wait_ready(2000);
    expect_rate(0, 4);
    expect_register(REG_S4_WINDOW, 32'(S4_WINDOW_RESET));
    expect_register(REG_GAIN_INTERVAL, 32'(GAIN_INTERVAL_RESET));
    expect_register(REG_DROPS, 32'd0);

    // both resets in every cycle of a state write's crossing: the write is
    // lost or swept over
    if (moment == 1)
      for (int n = 0; n < 24; n++) begin
        u_ahb.write(REG_WR_ADDR, {20'd0, 2'd3, 2'd1, 7'd101, 1'b0});
        u_ahb.write(REG_WR_DATA, 32'd0);
        #(0.5 + 5.0 * n);
        reset_both(16.3);
        @(posedge clkh);
        watch_sweep("both resets in a state write's crossing", 0);
        expect_register(REG_WR_STATUS, 32'd0);
      end
    configure(25, 10);
    start_block(0, 10, 44.0, 52.0);
    u_cor.run_epochs(22);
    drain(200);
    expect_stream_complete();
    check_drops();
  endtask

  // Every register, reserved offsets, sizes, back-to-back transfers and
  // the write-to-start command.
  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] second;
    logic resp;
    logic [11:0] reserved [6] = '{12'h028, 12'h02C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    reset_both(100.0);
    wait_ready(2000);

    // reset values
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_RATE_CMD, 32'd0);
    expect_register(REG_RATE_STATUS, 32'd1);
    expect_register(REG_S4_WINDOW, 32'(S4_WINDOW_RESET));
    expect_register(REG_GAIN_INTERVAL, 32'(GAIN_INTERVAL_RESET));
    expect_register(REG_WR_ADDR, 32'd0);
    expect_register(REG_WR_DATA, 32'd0);
    expect_register(REG_WR_STATUS, 32'd0);
    expect_register(REG_DROPS, 32'd0);
    expect_register(REG_SEQ_GAPS, 32'd0);

    // read-write fields and read-only registers
    u_ahb.write(REG_S4_WINDOW, 32'hFFFF_1234);
    expect_register(REG_S4_WINDOW, 32'h0000_1234);
    u_ahb.write(REG_GAIN_INTERVAL, 32'hABCD_0321);
    expect_register(REG_GAIN_INTERVAL, 32'h0000_0321);
    u_ahb.write(REG_WR_ADDR, 32'hFFFF_F5A6);
    expect_register(REG_WR_ADDR, 32'h0000_05A6);
    u_ahb.write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE);
    u_ahb.write(REG_RATE_STATUS, 32'hF);
    expect_register(REG_RATE_STATUS, 32'd1);
    u_ahb.write(REG_WR_STATUS, 32'h1);
    expect_register(REG_WR_STATUS, 32'd0);
    u_ahb.write(REG_DROPS, 32'h55);
    expect_register(REG_DROPS, 32'd0);

    // other sizes: OKAY, no effect, read zero
    u_ahb.transfer(REG_S4_WINDOW, 1, 3'd0, 32'h0000_0077, data, resp);
    u_ahb.transfer(REG_S4_WINDOW, 1, 3'd1, 32'h0000_0777, data, resp);
    if (resp !== 1'b0)
      fail("halfword write got ERROR");
    u_ahb.transfer(REG_ID, 0, 3'd1, 32'd0, data, resp);
    if (resp !== 1'b0 || data !== 32'd0)
      fail($sformatf("halfword read of ID gave 0x%h response %b, expected zero and OKAY", data, resp));
    expect_register(REG_S4_WINDOW, 32'h0000_1234);

    // reserved offsets: two-cycle ERROR for reads and writes
    foreach (reserved[i]) begin
      u_ahb.transfer(reserved[i], 1, 3'd2, 32'hDEAD_BEEF, data, resp);
      if (resp !== 1'b1)
        fail($sformatf("write to reserved 0x%03h got OKAY", reserved[i]));
      u_ahb.transfer(reserved[i], 0, 3'd2, 32'd0, data, resp);
      if (resp !== 1'b1)
        fail($sformatf("read of reserved 0x%03h got OKAY", reserved[i]));
    end

    // back to back: the read after a write sees the written value
    u_ahb.transfer_pair(REG_GAIN_INTERVAL, 1, 32'd77, REG_GAIN_INTERVAL, 0, 32'd0, data, second);
    if (second !== 32'd77)
      fail($sformatf("read right after a write gave %0d, expected 77", second));
    u_ahb.transfer_pair(REG_ID, 0, 32'd0, REG_S4_WINDOW, 0, 32'd0, data, second);
    if (data !== ID_VALUE || second !== 32'h1234)
      fail($sformatf("back-to-back reads gave 0x%h 0x%h", data, second));

    // WR_DATA toggles WR_ADDR bit 0; default gains leave tracking as it is
    u_ahb.write(REG_WR_ADDR, {20'd0, 2'd3, 2'd3, 7'd127, 1'b0});
    u_ahb.write(REG_WR_DATA, trk_loop_pkg::DEFAULT_GAINS[31:0]);
    expect_register(REG_WR_ADDR, {20'd0, 2'd3, 2'd3, 7'd127, 1'b1});
    u_ahb.write(REG_WR_DATA, trk_loop_pkg::DEFAULT_GAINS[63:32]);
    expect_register(REG_WR_ADDR, {20'd0, 2'd3, 2'd3, 7'd127, 1'b0});
    wait_write_idle();

    // write-to-start: bit 0 clear starts nothing
    configure(6000, 100);
    start_block(0, 4, 46.0, 50.0);
    u_ahb.write(REG_RATE_CMD, 32'h2);
    u_cor.run_epochs(2);
    u_cor.finish_epoch();
    if (rate_changes != 0)
      fail("RATE_CMD without bit 0 started a change");
    expect_register(REG_RATE_STATUS, 32'd1);
    request_rate(1);
    u_cor.track_survey(1);
    run_until_rate(1, 2);
    request_rate(0);
    u_cor.track_survey(0);
    run_until_rate(0, 2);
    u_cor.run_epochs(2);
    drain(200);
    check_drops();
    expect_register(REG_DROPS, 32'd0);
  endtask

  // The formatter stops for eight epochs: packets are dropped whole and
  // counted, the engines keep their commit. Then short epochs overflow the
  // partitions' record FIFOs, and SEQ_GAPS counts the lost records.
  task automatic test_stall();
    bring_up(25, 10);
    start_block(0, CHANNELS, 42.0, 52.0);
    u_fmt.ready_percent = 70;
    u_cor.run_epochs(3);
    u_fmt.stall_from = u_fmt.cycle;
    u_fmt.stall_cycles = 8000;
    u_sb.records_may_drop = 1;
    u_cor.run_epochs(11);
    drain(300);
    check_drops();
    expect_register(REG_DROPS, 32'd0);

    // Epochs of 700 cycles, while the S4 unit needs about 820 cycles for the
    // 51 records of an epoch, so the partitions' FIFOs fill and drop. A due
    // record may be among them, so the solver starts no further pass and the
    // pairs of the open one become optional. No S4 window ends in this run.
    // A request for the rate in use in every epoch holds the merge for a
    // varying number of cycles, so that records enter a FIFO in every cycle
    // position against the reads of its head record.
    u_fmt.ready_percent = 100;
    u_ahb.write(REG_GAIN_INTERVAL, 32'd60000);
    u_sb.gain_interval = 60000;
    u_sb.link_drops = 1;
    u_cor.tick_spacing = 700;
    for (int n = 0; n < 10; n++) begin
      u_cor.ack_delay_cor = 3 + n;
      fork
        u_cor.run_epochs(1);
        begin
          next_epoch_at(100);
          request_rate(0);
        end
      join
    end
    u_cor.ack_delay_cor = 3;

    // the first 40 channels alone let the backlog clear, so that every
    // dropped record is followed by a later one of its antenna
    for (int a = 0; a < ANTENNAS; a++)
      for (int c = 40; c < CHANNELS; c++)
        u_cor.tracked[a][c] = 0;
    u_cor.tick_spacing = 1000;
    u_cor.run_epochs(3);
    drain(300);
    expect_stream_complete();
    check_gaps();
    expect_register(REG_SEQ_GAPS, 32'd0);
    $display("FIGURE nco_return_cycles %0d", u_sb.max_return);
  endtask

  // Repeated dumps, host gain pairs aimed at the reads of a pass, a lone
  // word 1, a channel started during a pass, and dumps after the commit.
  task automatic test_protocol();
    logic [31:0] status;
    bring_up(6000, 60000);
    start_block(0, 32, 44.0, 52.0);
    u_cor.run_epochs(2);
    u_cor.finish_epoch();

    // repeated dumps
    for (int a = 0; a < ANTENNAS; a++)
      for (int k = 0; k < 3; k++)
        u_cor.duplicate[a][plan.below(CHANNELS)] = 1;
    u_cor.shuffle = 1;
    u_cor.run_epochs(2);
    u_cor.finish_epoch();
    u_cor.shuffle = 0;

    // gain pairs landing around the read of their own channel; the solver
    // may skip a due record while they hold the write bus
    u_sb.host_writing = 1;
    for (int n = 0; n < 24; n++) begin
      int a;
      int c;
      int offset;
      logic [63:0] pair;
      a = n % ANTENNAS;
      c = 8 + n;
      pair = trk_loop_pkg::GAIN_TABLE[plan.below(trk_loop_pkg::BANDWIDTHS)];
      offset = 4 * c - 110 + 16 * (n % 8);
      fork
        u_cor.run_epochs(1);
        begin
          next_epoch_at(offset < 1 ? 1 : offset);
          u_sb.host_gains(a, c, pair);
          u_ahb.write(REG_WR_ADDR, {20'd0, 2'(a), 2'd3, 7'(c), 1'b0});
          u_ahb.write(REG_WR_DATA, pair[31:0]);
          u_ahb.write(REG_WR_DATA, pair[63:32]);
        end
      join
      u_cor.finish_epoch();
    end
    u_sb.host_writing = 0;

    // a word 1 alone is discarded
    u_ahb.write(REG_WR_ADDR, {20'd0, 2'd1, 2'd3, 7'd5, 1'b1});
    u_ahb.write(REG_WR_DATA, 32'hFFFF_FFFF);
    wait_write_idle();

    // a channel start written during a pass lands after it
    fork
      u_cor.run_epochs(1);
      begin
        next_epoch_at(30);
        start_channel(2, 90, 48.0, 1200.0, 0.1);
        if (u_cor.epoch_cycle() <= 560)
          fail($sformatf("start values taken at cycle %0d, inside the pass", u_cor.epoch_cycle()));
      end
    join
    if (u_cor.epoch_cycle() > 990)
      fail("the start write did not land within the epoch");
    u_cor.finish_epoch();
    u_cor.run_epochs(12);
    u_cor.finish_epoch();

    // dumps after the commit are processed like any other
    u_sb.check_return = 0;
    u_cor.stream_delay = 440;
    u_cor.run_epochs(1);
    u_cor.stream_delay = 1;
    u_cor.finish_epoch();
    u_cor.run_epochs(1);
    drain(200);
    expect_stream_complete();
    check_drops();
  endtask

  // Every decimation phase on ten channels per antenna for two S4 windows
  // of one block: constant amplitude with data bits (antenna 0), a Doppler
  // rate of 1 Hz/s (antenna 1), amplitude and phase scintillation
  // (antenna 2) and C/N0 from 30 to 55 dB-Hz (antenna 3), and two channels
  // per antenna at the ends of the power range.
  task automatic test_decimation();
    int s4_seen;
    bring_up(25, 100);
    for (int a = 0; a < ANTENNAS; a++)
      for (int c = 0; c < CHANNELS; c++)
        u_cor.tracked[a][c] = c < 12;
    for (int c = 0; c < 10; c++) begin
      start_channel(0, c, 50.0, 3000.0 * (plan.uniform() - 0.5), 0.0);
      start_channel(1, c, 50.0, 3000.0 * (plan.uniform() - 0.5), (c % 2 == 0) ? 1.0 : -1.0);
      start_channel(2, c, 48.0, 3000.0 * (plan.uniform() - 0.5), 0.2);
      u_cor.signal[2][c].fade_depth = 0.3;
      u_cor.signal[2][c].phase_scint = 0.02;
      start_channel(3, c, 30.0 + 2.5 * c, 3000.0 * (plan.uniform() - 0.5), 0.0);
    end

    // Two more channels on every antenna. Channel 10 gives dumps near full
    // scale and starts an eighth of a cycle off in carrier phase, so that
    // both late arms lie between 4,096 and 8,191. Channel 11 is weak and
    // rises by 14 dB in its second window, as when it leaves a blockage, so
    // that its power outruns the power level 16 times over.
    for (int a = 0; a < ANTENNAS; a++) begin
      start_channel(a, 10, 75.5, 3000.0 * (plan.uniform() - 0.5), 0.0);
      u_cor.signal[a][10].replica_phase = u_cor.signal[a][10].carrier_phase + 0.125;
      start_channel(a, 11, 34.5 + 0.3 * a, 3000.0 * (plan.uniform() - 0.5), 0.0);
    end
    u_cor.tick_spacing = 600;
    u_cor.run_epochs(330);
    for (int a = 0; a < ANTENNAS; a++)
      u_cor.signal[a][11].cn0_dbhz += 14.0;
    u_cor.run_epochs(200);
    drain(300);
    expect_stream_complete();
    check_drops();

    // Values are shown, not judged: a window of one block lies inside the
    // detrender's settling time, so only the bit-exact match is checked.
    s4_seen = 0;
    foreach (u_sb.s4_results[i]) begin
      logic [127:0] packet;
      packet = u_sb.s4_results[i];
      s4_seen++;
      $display("note: S4 antenna %0d channel %0d records %0d S4 %0.4f sigma-phi %0.4f rad", packet[61:60],
               packet[59:53], packet[52:37], real'(packet[127:112]) / 4096.0, real'(packet[111:96]) / 4096.0);
    end
    if (s4_seen < 4 * 12)
      fail($sformatf("only %0d S4 packets, expected one per channel", s4_seen));
  endtask

  // C/N0 STEPS
  localparam int CN0_LOW = 20;           // dB-Hz
  localparam int CN0_STEPS = 36;
  localparam int CN0_SLOTS = 72;         // channels of a step, at most

  // Below 26 dB-Hz a channel's estimate varies by several dB, against 0.5 dB
  // from 30 dB-Hz up, so the weak steps get most of the 512 channels.
  function automatic int cn0_channels(int step);
    if (CN0_LOW + step < 23)
      return 72;
    if (CN0_LOW + step < 26)
      return 36;
    if (CN0_LOW + step < 30)
      return 8;
    return 6;
  endfunction

  // Settled means of the prompt magnitudes as modelled. The loop's phase
  // error phi, of variance Bn / (C/N0) (1 + 1 / (2 T C/N0)) for the noise
  // bandwidth Bn of the solver's gains, moves signal from I into Q, so the
  // means are averaged over phi by a midpoint rule across 5 standard
  // deviations. Below 23 dB-Hz it puts M / Q up to 0.34 dB below what the
  // loops give, so the run starts from it only in its first segment.
  task automatic model_magnitudes(real dbhz, output real in_phase, output real quadrature);
    real ratio;
    real bandwidth;
    real jitter;
    real amplitude;
    real weight_sum;
    ratio = 10.0 ** (dbhz / 10.0);
    bandwidth = SPEC_LOOP_BANDWIDTH[trk_s4_model::bandwidth_index(8'(int'(4.0 * dbhz)), 16'd0)];
    jitter = $sqrt(bandwidth / ratio * (1.0 + 1.0 / (0.002 * ratio)));
    amplitude = trk_tb_signal::amplitude_of(dbhz);
    weight_sum = 0.0;
    in_phase = 0.0;
    quadrature = 0.0;
    for (int k = -20; k <= 20; k++) begin
      real phi;
      real weight;
      phi = 0.25 * real'(k) * jitter;
      weight = $exp(-0.03125 * real'(k * k));
      weight_sum += weight;
      in_phase += weight * mean_magnitude(amplitude * $cos(phi), NOISE_SIGMA);
      quadrature += weight * mean_magnitude(amplitude * $sin(phi), NOISE_SIGMA);
    end
    in_phase /= weight_sum;
    quadrature /= weight_sum;
  endtask

  // Start values with M and Q at the given mean magnitudes (x128) plus the
  // given numbers of standard deviations.
  // M and Q add |x|', one less than |x| for a negative dump, and take off
  // M >> 7, which truncates by 0.5 on average. Data bits make the dumps
  // negative half of the time, so both settle at 128 E|x| within 0.5.
  // An average over 128 epochs varies by 128 / sqrt(255) = 8.02 times one
  // magnitude. The signal keeps the offsets as the first values of its
  // deviations.
  function automatic logic [191:0] settled_words(int a, int c, real deviations_i, real deviations_q, real in_phase,
                                                 real quadrature);
    logic [191:0] words;
    real offset_i;
    real offset_q;
    offset_i = 8.02 * deviations_i * magnitude_deviation(in_phase, NOISE_SIGMA);
    offset_q = 8.02 * deviations_q * magnitude_deviation(0.0, NOISE_SIGMA);
    u_cor.signal[a][c].deviation_i = offset_i;
    u_cor.signal[a][c].deviation_q = offset_q;
    words = start_words(a, c);
    words[151:128] = 24'(longint'(128.0 * in_phase + offset_i));
    words[183:160] = 24'(longint'(128.0 * quadrature + offset_q));
    return words;
  endfunction

  // Channels of one seed, one entry per channel and segment, with the sums of
  // the magnitudes expected for the prompts without noise
  int  cn0_entry_step [$];
  real cn0_entry_i [$];
  real cn0_entry_q [$];
  real cn0_entry_count [$];

  // Channel means of the sampled segments, each with its entry
  int  cn0_point_entry [$];
  real cn0_point_mean [$];
  real cn0_point_i [$];          // mean deviations of M and Q
  real cn0_point_q [$];
  real cn0_point_weight [$];     // mean share of the start values
  real cn0_point_start_i [$];
  real cn0_point_start_q [$];

  // Intercept of the least-squares fit of a step's channel means to their
  // mean deviations of M and Q, leaving out one entry (skip below zero keeps
  // them all). The start values of a segment came from the segments before
  // it, so each deviation also takes the start value's offset from the
  // step's mean magnitudes over all entries, times the share of it left in
  // the window. It returns 0 when the deviations give no fit.
  function automatic bit cn0_intercept(int s, int skip, output real intercept);
    real reference_i;
    real reference_q;
    real reference_count;
    real count;
    real average_y;
    real average_i;
    real average_q;
    real s_ii;
    real s_iq;
    real s_qq;
    real s_iy;
    real s_qy;
    real determinant;
    reference_i = 0.0;
    reference_q = 0.0;
    reference_count = 0.0;
    foreach (cn0_entry_step[e])
      if (cn0_entry_step[e] == s && e != skip) begin
        reference_i += cn0_entry_i[e];
        reference_q += cn0_entry_q[e];
        reference_count += cn0_entry_count[e];
      end
    if (!(reference_count > 0.0))
      return 0;
    reference_i = 128.0 * reference_i / reference_count;
    reference_q = 128.0 * reference_q / reference_count;

    count = 0.0;
    average_y = 0.0;
    average_i = 0.0;
    average_q = 0.0;
    foreach (cn0_point_mean[n])
      if (cn0_entry_step[cn0_point_entry[n]] == s && cn0_point_entry[n] != skip) begin
        count += 1.0;
        average_y += cn0_point_mean[n];
        average_i += cn0_point_i[n] + cn0_point_weight[n] * (cn0_point_start_i[n] - reference_i);
        average_q += cn0_point_q[n] + cn0_point_weight[n] * (cn0_point_start_q[n] - reference_q);
      end
    if (count < 4.0)
      return 0;
    average_y /= count;
    average_i /= count;
    average_q /= count;
    s_ii = 0.0;
    s_iq = 0.0;
    s_qq = 0.0;
    s_iy = 0.0;
    s_qy = 0.0;
    foreach (cn0_point_mean[n])
      if (cn0_entry_step[cn0_point_entry[n]] == s && cn0_point_entry[n] != skip) begin
        real y;
        real i;
        real q;
        y = cn0_point_mean[n] - average_y;
        i = cn0_point_i[n] + cn0_point_weight[n] * (cn0_point_start_i[n] - reference_i) - average_i;
        q = cn0_point_q[n] + cn0_point_weight[n] * (cn0_point_start_q[n] - reference_q) - average_q;
        s_ii += i * i;
        s_iq += i * q;
        s_qq += q * q;
        s_iy += i * y;
        s_qy += q * y;
      end
    determinant = s_ii * s_qq - s_iq * s_iq;
    if (!(determinant > 0.0))
      return 0;
    intercept = average_y - (s_qq * s_iy - s_iq * s_qy) / determinant * average_i
                - (s_ii * s_qy - s_iq * s_iy) / determinant * average_q;
    return 1;
  endfunction

  // Every channel tracks one of 36 steps of 1 dB from 20 to 55 dB-Hz, with
  // the normal noise and no fades, and the estimate is averaged per step
  // from the records on the stream. The host starts the averages settled,
  // and the first epochs after a start are not sampled, so that the loops
  // pull in and the solver sets their gains.
  // A channel's averages hold it for about 255 epochs, so a long window
  // gives few independent samples, and below 26 dB-Hz the loops drift out
  // of lock within a few hundred epochs. The run therefore starts every
  // channel again for each of several short segments, with new start
  // offsets, and each segment gives an independent sample in lock.
  // A first segment, which is not sampled, measures each step's mean
  // magnitudes for the prompts without noise, and the later segments start
  // M and Q at those means, so that the window sees no decay of the start
  // values.
  // The whole measurement is repeated for cn0_seeds seeds from +seed on, each
  // with its own first segment, and the figures are the worst over the seeds.
  task automatic test_cn0();
    int warmup;
    int epochs;
    int segments;
    int settled;
    int step_of [ANTENNAS][CHANNELS];
    int slot_of [ANTENNAS][CHANNELS];
    int channels [CN0_STEPS];
    int credit [CN0_STEPS];
    trk_tb_random slot_noise [CN0_SLOTS];
    real deviations_i [CN0_STEPS][CN0_SLOTS];
    real deviations_q [CN0_STEPS][CN0_SLOTS];
    real expected_i [CN0_STEPS];
    real expected_q [CN0_STEPS];
    int expected_count [CN0_STEPS];
    real model_ratio [CN0_STEPS];
    real start_i [ANTENNAS][CHANNELS];
    real start_q [ANTENNAS][CHANNELS];
    real start_error;
    int start_error_step;
    longint sum [2][CN0_STEPS];
    int samples [2][CN0_STEPS];
    real seed_error [$];
    real seed_se [$];
    real drift;
    real drift_sum;
    real drift_worst;
    int drift_step;
    string drift_text;
    string line;
    real error_25;
    real error_30;
    real rise;
    real se_worst;
    real spread_ratio [$];
    warmup = 20;
    epochs = 60;
    segments = 4;
    settled = 1;
    void'($value$plusargs("cn0_warmup=%d", warmup));
    void'($value$plusargs("cn0_epochs=%d", epochs));
    void'($value$plusargs("cn0_segments=%d", segments));
    void'($value$plusargs("cn0_settled=%d", settled));
    if (cn0_seeds < 1 || segments < 1) begin
      fail($sformatf("%0d seeds of %0d C/N0 segments, at least one of each is needed", cn0_seeds, segments));
      return;
    end
    bring_up(6000, 10);

    // Channels go to the steps by smooth weighted round robin, antenna by
    // antenna, with each antenna's channels turned by its number so that a
    // step's channels fall in both band groups.
    foreach (channels[s]) begin
      channels[s] = 0;
      credit[s] = 0;
    end
    for (int position = 0; position < ANTENNAS * CHANNELS; position++) begin
      int a;
      int c;
      int pick;
      a = position / CHANNELS;
      c = (position + a) % CHANNELS;
      pick = 0;
      for (int s = 0; s < CN0_STEPS; s++) begin
        credit[s] += cn0_channels(s);
        if (credit[s] > credit[pick])
          pick = s;
      end
      credit[pick] -= ANTENNAS * CHANNELS;
      step_of[a][c] = pick;
      slot_of[a][c] = channels[pick];
      channels[pick]++;
    end
    for (int s = 0; s < CN0_STEPS; s++)
      if (channels[s] != cn0_channels(s))
        fail($sformatf("%0d channels at %0d dB-Hz, expected %0d", channels[s], CN0_LOW + s, cn0_channels(s)));
    $display("note: C/N0 averages %s, seeds %0d to %0d, %0d segments after the first of %0d epochs before sampling and %0d sampled",
             settled != 0 ? "started at their settled values" : "started at zero", seed, seed + cn0_seeds - 1, segments,
             warmup, epochs);

    for (int pass = 0; pass < cn0_seeds; pass++) begin
      int pass_seed;

      // SEED
      // Every random source of the run starts again from the pass's seed.
      pass_seed = seed + pass;
      plan = new(64'(pass_seed) * 64'd7919 + 64'd17);
      u_cor.seed(64'(pass_seed));
      foreach (channels[s]) begin
        expected_i[s] = 0.0;
        expected_q[s] = 0.0;
        expected_count[s] = 0;
        for (int part = 0; part < 2; part++) begin
          sum[part][s] = 0;
          samples[part][s] = 0;
        end
      end
      cn0_entry_step.delete();
      cn0_entry_i.delete();
      cn0_entry_q.delete();
      cn0_entry_count.delete();
      cn0_point_entry.delete();
      cn0_point_mean.delete();
      cn0_point_i.delete();
      cn0_point_q.delete();
      cn0_point_weight.delete();
      cn0_point_start_i.delete();
      cn0_point_start_q.delete();

      // The k-th channel of every step gets the same noise and data bits, so
      // that the steps differ by their C/N0 alone.
      for (int k = 0; k < CN0_SLOTS; k++)
        slot_noise[k] = new((64'(pass_seed) << 32) ^ (64'(k + 1) * 64'h9E37_79B9_7F4A_7C15));

      for (int segment = 0; segment <= segments; segment++) begin

        // The start offsets of a step form a Latin hypercube over the settled
        // distributions of M and Q, each channel taking one quantile band of
        // both in random pairs.
        for (int s = 0; s < CN0_STEPS; s++) begin
          int band_i [$];
          int band_q [$];
          for (int k = 0; k < channels[s]; k++) begin
            band_i.push_back(k);
            band_q.push_back(k);
          end
          for (int k = channels[s] - 1; k > 0; k--) begin
            int j;
            int swap;
            j = plan.below(k + 1);
            swap = band_i[k];
            band_i[k] = band_i[j];
            band_i[j] = swap;
            j = plan.below(k + 1);
            swap = band_q[k];
            band_q[k] = band_q[j];
            band_q[j] = swap;
          end
          for (int k = 0; k < channels[s]; k++) begin
            deviations_i[s][k] = normal_quantile((real'(band_i[k]) + plan.uniform()) / real'(channels[s]));
            deviations_q[s][k] = normal_quantile((real'(band_q[k]) + plan.uniform()) / real'(channels[s]));
          end
        end

        // channel starts
        for (int c = 0; c < CHANNELS; c++)
          for (int a = 0; a < ANTENNAS; a++) begin
            logic [191:0] words;
            real hz;
            real hz_per_s;
            real in_phase;
            real quadrature;
            int s;
            s = step_of[a][c];
            hz = 8000.0 * (plan.uniform() - 0.5);
            hz_per_s = 0.6 * (plan.uniform() - 0.5);
            u_cor.signal[a][c].start(u_cor.rng, u_cor.band_of(c), real'(CN0_LOW + step_of[a][c]), hz, hz_per_s,
                                     u_cor.epoch_number);
            u_cor.signal[a][c].noise_source = slot_noise[slot_of[a][c]];
            u_cor.signal[a][c].deviation_i = 0.0;
            u_cor.signal[a][c].deviation_q = 0.0;
            u_cor.signal[a][c].expected_sum_i = 0.0;
            u_cor.signal[a][c].expected_sum_q = 0.0;
            u_cor.signal[a][c].expected_count = 0;
            u_cor.signal[a][c].start_weight = 1.0;

            // The replica starts exactly on the signal. An acquisition error
            // would leave a transient in the averages, and the code loop,
            // about 1 Hz wide, would take longer than the run to remove it.
            u_cor.signal[a][c].replica_phase = u_cor.signal[a][c].carrier_phase;
            u_cor.signal[a][c].code_error = 0.0;
            if (expected_count[s] != 0) begin
              in_phase = expected_i[s] / real'(expected_count[s]);
              quadrature = expected_q[s] / real'(expected_count[s]);
            end else begin
              model_magnitudes(real'(CN0_LOW + s), in_phase, quadrature);
              model_ratio[s] = in_phase / quadrature;
            end
            start_i[a][c] = settled != 0 ? 128.0 * in_phase : 0.0;
            start_q[a][c] = settled != 0 ? 128.0 * quadrature : 0.0;
            words = settled != 0 ? settled_words(a, c, deviations_i[s][slot_of[a][c]], deviations_q[s][slot_of[a][c]],
                                                 in_phase, quadrature)
                                 : start_words(a, c);
            host_write_state(a, c, words);
            u_sb.start_channel(a, c, words);
          end

        // sampled epochs in two halves
        u_cor.run_epochs(warmup);
        for (int a = 0; a < ANTENNAS; a++)
          for (int c = 0; c < CHANNELS; c++) begin
            u_cor.signal[a][c].deviation_sum_i = 0.0;
            u_cor.signal[a][c].deviation_sum_q = 0.0;
            u_cor.signal[a][c].deviation_count = 0;
            u_cor.signal[a][c].start_weight_sum = 0.0;
            u_cor.signal[a][c].sampling = 1;
            for (int part = 0; part < 2; part++) begin
              u_sb.cn0_sum[part][a][c] = 0;
              u_sb.cn0_samples[part][a][c] = 0;
            end
          end
        u_sb.cn0_part = 0;
        u_cor.run_epochs(epochs / 2);
        u_sb.cn0_part = 1;
        u_cor.run_epochs(epochs - epochs / 2);
        for (int a = 0; a < ANTENNAS; a++)
          for (int c = 0; c < CHANNELS; c++)
            u_cor.signal[a][c].sampling = 0;
        drain(200);
        u_sb.cn0_part = -1;

        // per channel
        for (int a = 0; a < ANTENNAS; a++)
          for (int c = 0; c < CHANNELS; c++) begin
            expected_i[step_of[a][c]] += u_cor.signal[a][c].expected_sum_i;
            expected_q[step_of[a][c]] += u_cor.signal[a][c].expected_sum_q;
            expected_count[step_of[a][c]] += u_cor.signal[a][c].expected_count;
            cn0_entry_step.push_back(step_of[a][c]);
            cn0_entry_i.push_back(u_cor.signal[a][c].expected_sum_i);
            cn0_entry_q.push_back(u_cor.signal[a][c].expected_sum_q);
            cn0_entry_count.push_back(real'(u_cor.signal[a][c].expected_count));
          end
        if (segment == 0) begin
          start_error = 0.0;
          start_error_step = 0;
          for (int s = 0; s < CN0_STEPS; s++) begin
            real error;
            if (expected_count[s] == 0) begin
              fail($sformatf("no dumps at %0d dB-Hz in the first segment of seed %0d", CN0_LOW + s, pass_seed));
              return;
            end
            error = 20.0 * $log10(model_ratio[s] * expected_q[s] / expected_i[s]);
            if ((error < 0.0 ? -error : error) > (start_error < 0.0 ? -start_error : start_error)) begin
              start_error = error;
              start_error_step = CN0_LOW + s;
            end
          end
          $display("note: seed %0d: the modelled start values put M / Q off the first segment's means by up to %0.3f dB, at %0d dB-Hz",
                   pass_seed, start_error, start_error_step);
          continue;
        end
        for (int a = 0; a < ANTENNAS; a++)
          for (int c = 0; c < CHANNELS; c++) begin
            trk_tb_signal signal;
            int s;
            signal = u_cor.signal[a][c];
            s = step_of[a][c];
            if (u_sb.cn0_samples[0][a][c] == 0 || u_sb.cn0_samples[1][a][c] == 0 || signal.deviation_count == 0) begin
              fail($sformatf("no C/N0 estimate on the stream for antenna %0d channel %0d in one half of segment %0d of seed %0d",
                             a, c, segment, pass_seed));
              return;
            end
            cn0_point_entry.push_back(cn0_entry_step.size() - ANTENNAS * CHANNELS + a * CHANNELS + c);
            cn0_point_mean.push_back(real'(u_sb.cn0_sum[0][a][c] + u_sb.cn0_sum[1][a][c])
                                     / real'(u_sb.cn0_samples[0][a][c] + u_sb.cn0_samples[1][a][c]) / 4.0);
            cn0_point_i.push_back(signal.deviation_sum_i / real'(signal.deviation_count));
            cn0_point_q.push_back(signal.deviation_sum_q / real'(signal.deviation_count));
            cn0_point_weight.push_back(signal.start_weight_sum / real'(signal.deviation_count));
            cn0_point_start_i.push_back(start_i[a][c]);
            cn0_point_start_q.push_back(start_q[a][c]);
            for (int part = 0; part < 2; part++) begin
              sum[part][s] += u_sb.cn0_sum[part][a][c];
              samples[part][s] += u_sb.cn0_samples[part][a][c];
            end
          end
      end

      // STEP MEANS
      // A step's mean is the intercept of a least-squares fit of its channels'
      // mean estimates to their mean deviations of M and Q, whose expected
      // values are zero. The fit removes the part of the noise that the dumps'
      // own noise explains.
      // From 30 dB-Hz up the estimate is almost a fixed function of M and Q,
      // and much of the intercept's error comes from the step's mean
      // magnitudes, which every channel shares through its start values. The
      // fit's residuals do not see that part. The standard error is therefore
      // a delete-one jackknife of the whole calculation over the step's
      // entries, the unsampled first segment's included.
      drift_sum = 0.0;
      drift_worst = 0.0;
      drift_step = 0;
      $display("note: seed %0d: C/N0 estimate per step, from the records on the stream, fitted to the deviations of M and Q",
               pass_seed);
      $display("note:   true (dB-Hz)   estimate (dB-Hz)   error (dB)   standard error (dB)   plain mean   its standard error   channel means   samples");
      for (int s = 0; s < CN0_STEPS; s++) begin
        real mean;
        real left_out [$];
        real left_out_mean;
        real jackknife;
        real count;
        real points;
        real plain_sum;
        real plain_squares;
        if (!cn0_intercept(s, -1, mean)) begin
          fail($sformatf("deviations of M and Q at %0d dB-Hz give no fit for seed %0d", CN0_LOW + s, pass_seed));
          return;
        end
        foreach (cn0_entry_step[e])
          if (cn0_entry_step[e] == s) begin
            real value;
            if (!cn0_intercept(s, e, value)) begin
              fail($sformatf("deviations of M and Q at %0d dB-Hz give no fit without entry %0d for seed %0d",
                             CN0_LOW + s, e, pass_seed));
              return;
            end
            left_out.push_back(value - mean);
          end
        plain_sum = 0.0;
        plain_squares = 0.0;
        points = 0.0;
        foreach (cn0_point_mean[n])
          if (cn0_entry_step[cn0_point_entry[n]] == s) begin
            points += 1.0;
            plain_sum += cn0_point_mean[n];
            plain_squares += cn0_point_mean[n] * cn0_point_mean[n];
          end
        count = real'(left_out.size());
        left_out_mean = 0.0;
        foreach (left_out[k])
          left_out_mean += left_out[k] / count;
        jackknife = 0.0;
        foreach (left_out[k])
          jackknife += (left_out[k] - left_out_mean) * (left_out[k] - left_out_mean);
        jackknife = $sqrt(jackknife * (count - 1.0) / count);
        seed_error.push_back(mean - real'(CN0_LOW + s));
        seed_se.push_back(jackknife);

        drift = (real'(sum[1][s]) / real'(samples[1][s]) - real'(sum[0][s]) / real'(samples[0][s])) / 4.0;
        drift_sum += drift;
        if ((drift < 0.0 ? -drift : drift) > (drift_worst < 0.0 ? -drift_worst : drift_worst)) begin
          drift_worst = drift;
          drift_step = CN0_LOW + s;
        end
        $display("note:   %14d   %16.2f   %10.2f   %19.3f   %10.2f   %18.3f   %13d   %7d", CN0_LOW + s, mean,
                 mean - real'(CN0_LOW + s), jackknife, plain_sum / points,
                 $sqrt((plain_squares - plain_sum * plain_sum / points) / (points - 1.0) / points), int'(points),
                 samples[0][s] + samples[1][s]);
      end
      drift_text = $sformatf("%0.3f dB on average, at most %0.3f dB at %0d dB-Hz", drift_sum / real'(CN0_STEPS),
                             drift_worst, drift_step);
      $display("note: seed %0d: from the first half of the sampled epochs to the second the plain mean moved by %s",
               pass_seed, drift_text);
    end
    expect_stream_complete();
    check_drops();

    // PER SEED AND STEP
    $display("note: C/N0 error per step (dB) for each seed, with the worst and the largest standard error");
    line = "note:   true (dB-Hz)";
    for (int pass = 0; pass < cn0_seeds; pass++)
      line = {line, $sformatf("   seed %2d", seed + pass)};
    $display("%s   worst    standard error", line);
    error_25 = 0.0;
    error_30 = 0.0;
    rise = 1.0e9;
    se_worst = 0.0;
    for (int s = 0; s < CN0_STEPS; s++) begin
      real worst;
      real step_se;
      real average;
      real spread;
      real se_squares;
      worst = 0.0;
      step_se = 0.0;
      average = 0.0;
      se_squares = 0.0;
      line = $sformatf("note:   %14d", CN0_LOW + s);
      for (int pass = 0; pass < cn0_seeds; pass++) begin
        real error;
        error = seed_error[pass * CN0_STEPS + s];
        line = {line, $sformatf("   %7.3f", error)};
        average += error / real'(cn0_seeds);
        se_squares += seed_se[pass * CN0_STEPS + s] * seed_se[pass * CN0_STEPS + s] / real'(cn0_seeds);
        if ((error < 0.0 ? -error : error) > (worst < 0.0 ? -worst : worst))
          worst = error;
        if (seed_se[pass * CN0_STEPS + s] > step_se)
          step_se = seed_se[pass * CN0_STEPS + s];
        if (s < 5 && seed_error[pass * CN0_STEPS + s + 1] + 1.0 - error < rise)
          rise = seed_error[pass * CN0_STEPS + s + 1] + 1.0 - error;
      end
      $display("%s   %6.3f   %14.3f", line, worst, step_se);
      if (CN0_LOW + s >= 25 && (worst < 0.0 ? -worst : worst) > error_25)
        error_25 = worst < 0.0 ? -worst : worst;
      if (CN0_LOW + s >= 30 && (worst < 0.0 ? -worst : worst) > error_30)
        error_30 = worst < 0.0 ? -worst : worst;
      if (step_se > se_worst)
        se_worst = step_se;
      if (cn0_seeds > 1) begin
        spread = 0.0;
        for (int pass = 0; pass < cn0_seeds; pass++)
          spread += (seed_error[pass * CN0_STEPS + s] - average) * (seed_error[pass * CN0_STEPS + s] - average);
        spread_ratio.push_back($sqrt(spread / real'(cn0_seeds - 1) / se_squares));
      end
    end

    // A ratio near one shows that the standard error describes the seeds.
    if (cn0_seeds > 1) begin
      spread_ratio.sort();
      $display("note: the step means spread over the seeds by %0.2f times their standard error (median over the steps, %0.2f to %0.2f)",
               spread_ratio[CN0_STEPS / 2], spread_ratio[0], spread_ratio[CN0_STEPS - 1]);
    end

    // figures, judged by sign-off
    $display("FIGURE cn0_error_max_db_25_55 %0.3f", error_25);
    $display("FIGURE cn0_error_max_db_30_55 %0.3f", error_30);
    $display("FIGURE cn0_rise_min_db_20_25 %0.3f", rise);
    $display("FIGURE cn0_error_se_max_db %0.3f", se_worst);
  endtask

  // The reference models take their tables from the loop package, so the
  // package is held to the loop specification first.
  task automatic check_constants();
    for (int i = 0; i < 8; i++)
      if (trk_loop_pkg::GAIN_TABLE[i] !== SPEC_GAINS[i])
        fail($sformatf("gain table index %0d is %h, the loop specification gives %h", i,
                       trk_loop_pkg::GAIN_TABLE[i], SPEC_GAINS[i]));
    if (trk_loop_pkg::DEFAULT_GAINS !== SPEC_GAINS[3])
      fail("default gains are not index 3");
    if (trk_loop_pkg::STATE_IDLE !== (192'd1 << 16))
      fail("the idle state is not a lost channel with zero state");
    if (trk_loop_pkg::MAX_GAP != 4096 || trk_loop_model::MAX_GAP != 4096)
      fail("MAX_GAP is not 4096 epochs");
  endtask

  initial begin
    #1;
    check_constants();
    u_cor.seed(64'(seed));
    case (test)
      "workload": test_workload();
      "survey": test_survey();
      "rate": test_rate();
      "reset_track": test_reset_track();
      "reset_host": test_reset_host();
      "reset_both": test_reset_both();
      "ahb": test_ahb();
      "stall": test_stall();
      "protocol": test_protocol();
      "decimation": test_decimation();
      "cn0": test_cn0();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
