`timescale 1ns / 1ps

module trk_power_tb;
  import trk_tb_pkg::*;

  localparam real CLKH_NS = 6.5167;
  localparam real CLKS_NS = 16.2919;
  localparam real HCLK_NS = 20.0;
  localparam real SCLK_NS = 40.0;
  localparam int S4_RECORDS = 6000;      // 60 s of 100 Hz records
  localparam int IDLE_CYCLES = 3000;
  localparam int IDLE_WINDOW = 2000;     // the last cycles of the idle stretch
  localparam int SETTLING_EPOCHS = 4;    // at least
  localparam int WINDOW_EPOCHS = 10;
  localparam int PASS_EPOCHS = 10;       // closing epochs that one gain pass covers
  localparam int MAX_SETTLING = 40;

  // CLOCKS
  logic clkh;
  logic clks;
  logic hclk;
  logic sclk;

  initial begin
    clkh = 0;
    #0.7;
    forever #(CLKH_NS / 2.0) clkh = ~clkh;
  end

  initial begin
    clks = 0;
    #2.3;
    forever #(CLKS_NS / 2.0) clks = ~clks;
  end

  initial begin
    hclk = 0;
    #1.1;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  initial begin
    sclk = 0;
    #3.9;
    forever #(SCLK_NS / 2.0) sclk = ~sclk;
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

  // SETTINGS
  string mode;
  string window;
  string saif;
  int    gain_interval;
  int    seed;
  bit    survey;
  bit    late_dumps;                     // one epoch's dumps held past the commit
  real   watchdog_us;
  int    errors;
  trk_tb_random plan;

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "hr";
    if (!$value$plusargs("window=%s", window))
      window = "epochs";
    if (!$value$plusargs("saif=%s", saif))
      saif = "";
    if (!$value$plusargs("gain_interval=%d", gain_interval))
      gain_interval = 10;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 2000.0;
    late_dumps = $test$plusargs("late_dumps");
    survey = mode == "sv";
    errors = 0;
  end

  task automatic fail(string text);
    errors++;
    $display("POWER HARNESS ERROR %s", text);
  endtask

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
    $display("POWER HARNESS FAIL");
    $finish;
  end

  // PARTITION PROBES
  // Partition ports, which both the RTL and the top's netlist keep. The host
  // writes no gains here, so every write to macro 3 is half of a solver pair.
  logic record_out [ANTENNAS];
  logic gain_write [ANTENNAS];
  logic bus_write [ANTENNAS];

  assign record_out[0] = dut.u_ant0.obs_valid === 1'b1;
  assign record_out[1] = dut.u_ant1.obs_valid === 1'b1;
  assign record_out[2] = dut.u_ant2.obs_valid === 1'b1;
  assign record_out[3] = dut.u_ant3.obs_valid === 1'b1;
  assign bus_write[0] = dut.u_ant0.wr_valid === 1'b1;
  assign bus_write[1] = dut.u_ant1.wr_valid === 1'b1;
  assign bus_write[2] = dut.u_ant2.wr_valid === 1'b1;
  assign bus_write[3] = dut.u_ant3.wr_valid === 1'b1;
  assign gain_write[0] = bus_write[0] && dut.u_ant0.wr_ready === 1'b1 && dut.u_ant0.wr_addr[9:8] == trk_pkg::GAIN_MACRO;
  assign gain_write[1] = bus_write[1] && dut.u_ant1.wr_ready === 1'b1 && dut.u_ant1.wr_addr[9:8] == trk_pkg::GAIN_MACRO;
  assign gain_write[2] = bus_write[2] && dut.u_ant2.wr_ready === 1'b1 && dut.u_ant2.wr_addr[9:8] == trk_pkg::GAIN_MACRO;
  assign gain_write[3] = bus_write[3] && dut.u_ant3.wr_ready === 1'b1 && dut.u_ant3.wr_addr[9:8] == trk_pkg::GAIN_MACRO;

  // GAIN WORDS AND FIRST RECORDS
  // Counted per epoch, by the number of the last tick.
  int gain_words [int];
  int first_records;                     // epoch of the first record after the reset

  initial
    first_records = 0;

  always @(negedge cor_clk)
    if (rst_n === 1'b1)
      for (int a = 0; a < ANTENNAS; a++) begin
        if (gain_write[a]) begin
          if (!gain_words.exists(u_cor.epoch_number))
            gain_words[u_cor.epoch_number] = 0;
          gain_words[u_cor.epoch_number]++;
        end
        if (record_out[a] && first_records == 0)
          first_records = u_cor.epoch_number;
      end

  // IDLE RULE
  // While hush is set, nothing may move at the ports or on the write bus.
  bit hush;
  bit noise_seen;

  initial begin
    hush = 0;
    noise_seen = 0;
  end

  always @(negedge cor_clk)
    if (hush && !noise_seen) begin
      for (int a = 0; a < ANTENNAS; a++)
        if (tick[a] === 1'b1 || dump_valid[a] === 1'b1 || nco_valid[a] === 1'b1 || bus_write[a])
          noise_seen = 1;
      if (rec_valid === 1'b1 || htrans !== 2'b00)
        noise_seen = 1;
      if (noise_seen)
        fail($sformatf("activity in the idle stretch at cycle %0d", u_cor.cycle));
    end

  // HOST
  task automatic configure();
    u_ahb.write(REG_S4_WINDOW, 32'(S4_RECORDS));
    u_ahb.write(REG_GAIN_INTERVAL, 32'(gain_interval));
    u_sb.s4_window = 16'(S4_RECORDS);
    u_sb.gain_interval = gain_interval;
  endtask

  task automatic wait_write_bus();
    logic [31:0] status;
    u_ahb.read(REG_WR_STATUS, status);
    while (status[0] !== 1'b0)
      u_ahb.read(REG_WR_STATUS, status);
  endtask

  // One macro's two words, first_word first.
  task automatic write_macro(int a, int c, int macro, bit first_word, logic [191:0] words);
    wait_write_bus();
    u_ahb.write(REG_WR_ADDR, {20'd0, 2'(a), 2'(macro), 7'(c), first_word});
    u_ahb.write(REG_WR_DATA, words[64 * macro + (first_word ? 32 : 0) +: 32]);
    u_ahb.write(REG_WR_DATA, words[64 * macro + (first_word ? 0 : 32) +: 32]);
  endtask

  // State of a channel in lock, from its simulated signal.
  function automatic logic [191:0] lock_state(int a, int c);
    logic [191:0] words;
    real rate;
    rate = u_cor.signal[a][c].doppler_rate / RATE_UNIT;
    words = '0;
    words[trk_loop_pkg::RATE_LSB +: trk_loop_pkg::RATE_WIDTH] = 15'(longint'(rate));
    words[trk_loop_pkg::FREQ_LSB +: trk_loop_pkg::FREQ_WIDTH] = trk_tb_signal::carrier_word(u_cor.signal[a][c].doppler);
    words[trk_loop_pkg::START_BIT] = 1'b1;
    words[trk_loop_pkg::BAND_LSB +: trk_loop_pkg::BAND_WIDTH] = 2'(u_cor.signal[a][c].band);
    return words;
  endfunction

  // Macro 0 goes last, word 1 before word 0, so that the lost flag in word 0
  // clears only when the rest is in place.
  task automatic start_channel(int a, int c);
    logic [191:0] words;
    real dbhz;
    real hz;
    real hz_per_s;
    dbhz = 40.0 + 12.0 * plan.uniform();
    hz = 8000.0 * (plan.uniform() - 0.5);
    hz_per_s = 0.6 * (plan.uniform() - 0.5);
    u_cor.signal[a][c].start(u_cor.rng, u_cor.band_of(c), dbhz, hz, hz_per_s, u_cor.epoch_number);
    words = lock_state(a, c);
    u_sb.host_writing = 1;
    write_macro(a, c, 2, 0, words);
    write_macro(a, c, 1, 0, words);
    write_macro(a, c, 0, 1, words);
    wait_write_bus();
    u_sb.host_writing = 0;
    u_sb.start_channel(a, c, words);
  endtask

  // SURVEY
  // The request waits for the window of the first epoch after the sweep, so
  // the ticks go on until RATE_STATUS shows all five muxes on CLKS.
  task automatic enter_survey();
    logic [31:0] status;
    u_ahb.write(REG_RATE_CMD, 32'h3);
    u_cor.track_survey(1);
    for (int n = 0; n < 4; n++) begin
      u_cor.run_epochs(1);
      u_cor.finish_epoch();
      u_ahb.read(REG_RATE_STATUS, status);
      if (status[3:0] == 4'b0010 && u_cor.survey && !u_cor.changing) begin
        $display("note: on CLKS after epoch %0d", u_cor.epoch_number);
        return;
      end
    end
    fail($sformatf("RATE_STATUS 0x%h after %0d epochs, the change to survey did not end", status, u_cor.epoch_number));
  endtask

  // WINDOWS
  realtime window_from;
  longint  cycle_from;

  task automatic open_window();
    window_from = $realtime;
    cycle_from = u_cor.cycle;
    if (saif != "") begin
      $dumpfile(saif);
      $dumpvars(0, dut);
    end
  endtask

  task automatic close_window();
    $display("ACTIVITY from %0d to %0d cycles %0d window %s", longint'(window_from * 1000.0),
             longint'($realtime * 1000.0), u_cor.cycle - cycle_from, window);
  endtask

  function automatic bit bank_quiet();
    if (rec_valid === 1'b1 || u_sb.outstanding_nco() != 0 || u_sb.leftover_records() != 0 || u_cor.epochs_left != 0)
      return 0;
    for (int a = 0; a < ANTENNAS; a++)
      if (u_cor.queue[a].size() != 0 || bus_write[a])
        return 0;
    return 1;
  endfunction

  task automatic idle_stretch();
    longint start;
    start = u_cor.cycle;
    while (!bank_quiet()) begin
      @(negedge cor_clk);
      if (u_cor.cycle - start > 20000) begin
        fail("the bank did not go quiet within 20000 cycles");
        return;
      end
    end
    start = u_cor.cycle;
    hush = 1;
    wait (u_cor.cycle == start + IDLE_CYCLES - IDLE_WINDOW);
    if (window == "idle")
      open_window();
    wait (u_cor.cycle == start + IDLE_CYCLES);
    hush = 0;
  endtask

  // GAIN PASSES
  // The solver arms at the reset, so the first records open a pass, and then
  // starts one at every max(GAIN_INTERVAL, 10)th tick counted from the reset.
  // A pass covers 10 closing epochs, or fewer where the next one starts.
  function automatic int pass_of(int epoch);
    int spacing;
    int start;
    spacing = gain_interval < PASS_EPOCHS ? PASS_EPOCHS : gain_interval;
    start = epoch / spacing * spacing;
    if (first_records > start && first_records <= epoch)
      start = first_records;
    if (start == 0 || epoch - start >= PASS_EPOCHS)
      return 0;
    return start;
  endfunction

  // A window fits when it holds one whole pass and nothing of another, or no
  // pass at all.
  function automatic bit window_fits(int first);
    bit whole;
    bit none;
    whole = pass_of(first) == first;
    none = 1;
    for (int n = first; n < first + WINDOW_EPOCHS; n++) begin
      whole &= pass_of(n) == first;
      none &= pass_of(n) == 0;
    end
    return whole || none;
  endfunction

  task automatic check_passes(int first);
    int expected;
    int total;
    int tracked;
    string counts;
    expected = pass_of(first) == first ? 1 : 0;
    total = 0;
    counts = "";
    for (int n = first; n < first + WINDOW_EPOCHS; n++) begin
      int words;
      words = gain_words.exists(n) ? gain_words[n] : 0;
      total += words;
      counts = {counts, $sformatf(" %0d", words)};
    end
    tracked = survey ? ANTENNAS * CHANNELS / 2 : ANTENNAS * CHANNELS;
    $display("note: gain words per window epoch:%s", counts);
    if (expected == 1) begin
      $display("GAIN PASSES 1 from tick %0d at %0d ps, %0d gain words in the window", first,
               longint'(window_from * 1000.0), total);
      if (!gain_words.exists(first) || total > 2 * tracked)
        fail($sformatf("%0d gain words in the window, expected a pass from its first epoch and at most %0d",
                       total, 2 * tracked));
    end else begin
      $display("GAIN PASSES 0, the last from tick %0d ended before tick %0d", pass_of(first - 1) != 0 ?
               pass_of(first - 1) : first_records, first);
      if (total != 0)
        fail($sformatf("%0d gain words in a window without a gain pass", total));
    end
  endtask

  task automatic epoch_window();
    int settling;
    int first;
    settling = 0;
    while (settling < SETTLING_EPOCHS || first_records == 0 || !window_fits(u_cor.epoch_number + 1)) begin
      if (settling == MAX_SETTLING) begin
        fail($sformatf("no window fits the gain passes after %0d settling epochs", settling));
        return;
      end
      if (late_dumps && settling == 0) begin
        u_cor.pause_at = 48;
        u_cor.pause_cycles = 400;
      end
      u_cor.run_epochs(1);
      u_cor.pause_at = -1;
      settling++;
    end
    first = u_cor.epoch_number + 1;
    $display("note: %0d settling epochs, first records in epoch %0d, window from tick %0d", settling, first_records,
             first);

    fork
      u_cor.run_epochs(WINDOW_EPOCHS);
      begin
        wait (u_cor.epoch_number == first);
        open_window();
      end
    join
    wait (u_cor.cycle == u_cor.next_tick);
    check_passes(first);
  endtask

  // VERDICT
  // A traced run ends with its window, so the last epoch's words and records
  // must be through by then.
  task automatic finish_run();
    int total;
    close_window();
    if (u_sb.outstanding_nco() != 0 || u_sb.leftover_records() != 0)
      fail($sformatf("%0d NCO words and %0d records still due at the window end", u_sb.outstanding_nco(),
                     u_sb.leftover_records()));
    total = errors + u_sb.errors + u_ahb.errors + u_fmt.errors + u_cor.late_ticks;
    $display("note: %0d dumps accepted, %0d NCO words, %0d records checked, %0d missing, %0d slips, longest return %0d cycles",
             u_sb.dumps_accepted, u_sb.nco_words, u_sb.records_checked, u_sb.records_missing, u_sb.slips_seen,
             u_sb.max_return);
    if (total == 0)
      $display("POWER HARNESS PASS");
    else
      $display("POWER HARNESS FAIL %0d errors", total);
    $finish;
  endtask

  // RESETS
  // Both resets rise for 0.1 ns at 0.5 ns, before any clock edge, so that
  // every asynchronous reset sees a falling edge from the random start state.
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

  // SEQUENCE
  initial begin
    int waited;
    #1;
    if (mode != "hr" && mode != "sv")
      fail($sformatf("unknown mode %s", mode));
    if (window != "idle" && window != "epochs")
      fail($sformatf("unknown window %s", window));
    if (errors != 0) begin
      $display("POWER HARNESS FAIL");
      $finish;
    end
    u_cor.seed(64'(seed));
    plan = new(64'(seed) + 64'd4099);
    #100.0;
    rst_n <= 1'b1;
    hresetn <= 1'b1;

    // reset sweep
    waited = 0;
    do begin
      @(negedge cor_clk);
      waited++;
    end while (waited < 2000 && !(dump_ready[0] === 1'b1 && dump_ready[1] === 1'b1 && dump_ready[2] === 1'b1
                                  && dump_ready[3] === 1'b1));
    if (waited == 2000)
      fail("dump_ready not high on every antenna 2000 cycles after the reset");
    configure();

    for (int a = 0; a < ANTENNAS; a++)
      for (int c = 0; c < CHANNELS; c++)
        start_channel(a, c);
    $display("note: %0d channels started by %0d ns", ANTENNAS * CHANNELS, longint'($realtime));

    if (survey)
      enter_survey();
    idle_stretch();
    if (window == "epochs")
      epoch_window();
    finish_run();
  end

endmodule
