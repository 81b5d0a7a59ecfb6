`timescale 1ns / 1ps

module trk_switching_tb;
  import trk_tb_pkg::*;

  localparam real MIN_PHASE_NS = 3.2;
  localparam real CLKH_PERIOD = 6.5167;
  localparam real CLKS_PERIOD = 16.2919;
  localparam int  MUXES = 5;
  localparam int  CHANGES = 7;

  // CLOCKS
  logic clkh;
  logic clks;
  logic hclk;
  logic sclk;

  initial begin
    clkh = 0;
    #0.7;
    forever #(CLKH_PERIOD / 2.0) clkh = ~clkh;
  end

  initial begin
    clks = 0;
    #2.3;
    forever #(CLKS_PERIOD / 2.0) clks = ~clks;
  end

  initial begin
    hclk = 0;
    #1.1;
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    sclk = 0;
    #3.9;
    forever #20.0 sclk = ~sclk;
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

  // NEIGHBOURS AND CHECKERS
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

  // MUX OUTPUTS AND MACROS
  // The OR cell's CLKS input is high during every pulse that CLKS gives, so
  // it names the source of each output pulse. The run script finds the cells
  // and macros by their instance names, in the RTL or in a netlist, and
  // writes their paths here.
  logic [MUXES-1:0] mux_out;
  logic [MUXES-1:0] mux_from_s;
  string            mux_name [MUXES] = '{"u_mux_a0", "u_mux_a1", "u_mux_a2", "u_mux_a3", "u_mux_t"};

`include "probes.svh"

  // PHASE MONITOR
  // Every high and low phase of the five outputs from their first known
  // edge on, and each handover's low gap, from the last pulse of one source
  // to the first of the other.
  realtime last_edge [MUXES];
  realtime shortest_high [MUXES];
  realtime shortest_low [MUXES];
  realtime first_new_pulse [MUXES];
  realtime handover_gap [MUXES];
  logic    last_source [MUXES];
  bit      source_known [MUXES];
  bit      seen_edge [MUXES];
  int      phases [MUXES];
  int      short_phases;
  int      handovers [MUXES];
  int      unknown_edges;

  initial begin
    short_phases = 0;
    unknown_edges = 0;
    for (int m = 0; m < MUXES; m++) begin
      shortest_high[m] = 1.0e9;
      shortest_low[m] = 1.0e9;
      seen_edge[m] = 0;
      phases[m] = 0;
      handovers[m] = 0;
      source_known[m] = 0;
    end
  end

  for (genvar m = 0; m < MUXES; m++) begin : g_monitor
    always @(mux_out[m]) begin
      realtime phase;
      if (mux_out[m] !== 1'b0 && mux_out[m] !== 1'b1) begin
        if (seen_edge[m]) begin
          unknown_edges++;
          if (unknown_edges <= 5)
            $display("BENCH ERROR %s output unknown at %0.3f ns", mux_name[m], $realtime);
        end
      end else begin
        if (seen_edge[m]) begin
          phase = $realtime - last_edge[m];
          phases[m]++;
          if (mux_out[m] === 1'b1 && phase < shortest_low[m])
            shortest_low[m] = phase;
          if (mux_out[m] === 1'b0 && phase < shortest_high[m])
            shortest_high[m] = phase;
          if (phase < MIN_PHASE_NS) begin
            short_phases++;
            if (short_phases <= 10)
              $display("BENCH ERROR %s %s phase of %0.3f ns ending at %0.3f ns", mux_name[m],
                       mux_out[m] === 1'b1 ? "low" : "high", phase, $realtime);
          end
          if (mux_out[m] === 1'b1 && source_known[m] && mux_from_s[m] !== last_source[m]) begin
            handover_gap[m] = phase;
            first_new_pulse[m] = $realtime;
            handovers[m]++;
          end
        end
        if (mux_out[m] === 1'b1) begin
          last_source[m] = mux_from_s[m];
          source_known[m] = 1;
        end
        seen_edge[m] = 1;
        last_edge[m] = $realtime;
      end
    end
  end

  // CHANGE FIGURES
  // Port-side timing of each change: rate_req high in TCLK_T cycles, both
  // acknowledges high to the first pulse of the new source at each output,
  // and the epoch cycle at which the change ended. A request for the rate in
  // use runs the handshake and must leave the outputs on their source.
  int      changes;
  int      expected_handovers;
  int      tclk_cycles;
  realtime acks_high;
  int      worst_end_cycle;
  logic    rate_now;

  initial begin
    changes = 0;
    expected_handovers = 0;
    worst_end_cycle = 0;
    rate_now = 0;
  end

  always @(posedge mux_out[4])
    tclk_cycles++;

  always @(posedge rate_req) begin
    int handovers_before [MUXES];
    int start_cycle;
    int end_cycle;
    logic target;
    bit handover;
    string kind;
    longint request_epoch_cycle;
    realtime latest;
    realtime earliest;
    string line;
    target = rate_sel;
    handover = (target != rate_now);
    request_epoch_cycle = u_cor.epoch_cycle();
    foreach (handovers[m])
      handovers_before[m] = handovers[m];
    start_cycle = tclk_cycles;
    wait (rate_ack_cor === 1'b1 && rate_ack_fmt === 1'b1);
    acks_high = $realtime;
    wait (rate_req === 1'b0);
    end_cycle = int'(u_cor.epoch_cycle());
    changes++;
    if (handover)
      expected_handovers++;
    rate_now = target;
    if (end_cycle > worst_end_cycle)
      worst_end_cycle = end_cycle;
    kind = target ? "CLKS" : "CLKH";
    if (!handover)
      kind = {kind, " (rate in use)"};
    $display("change %0d to %s in epoch %0d: rate_req rose at cycle %0d, high for %0d TCLK_T cycles, fell at cycle %0d",
             changes, kind, u_cor.epoch_number, request_epoch_cycle, tclk_cycles - start_cycle, end_cycle);
    latest = 0.0;
    earliest = 1.0e12;
    line = "";
    for (int m = 0; m < MUXES; m++) begin
      if (!handover) begin
        if (handovers[m] != handovers_before[m])
          fail($sformatf("change %0d: %s changed source on a request for the rate in use", changes, mux_name[m]));
        continue;
      end
      if (handovers[m] == handovers_before[m]) begin
        fail($sformatf("change %0d: %s showed no handover", changes, mux_name[m]));
        continue;
      end
      line = {line, $sformatf(" %s %0.1f ns (%0.1f %s periods)", mux_name[m], handover_gap[m],
                              handover_gap[m] / (target ? CLKS_PERIOD : CLKH_PERIOD), target ? "CLKS" : "CLKH")};
      if (first_new_pulse[m] > latest)
        latest = first_new_pulse[m];
      if (first_new_pulse[m] < earliest)
        earliest = first_new_pulse[m];
    end
    if (handover) begin
      $display("  output low during the handover:%s", line);
      if (latest > 0.0)
        $display("  first new pulse %0.1f ns after both acknowledges, the five outputs within %0.1f ns",
                 latest - acks_high, latest - earliest);
    end
    $fflush();
  end

  // SKIPPED CHANNELS
  // A channel that gets no dumps in survey mode restarts on its first pass
  // back in high rate. Its window that closes next is partial and gives no
  // record, and the one after it gives a record with the restart flag.
  // Records are read off the stream, so this holds for the netlists too.
  bit          skipped [ANTENNAS][CHANNELS];
  bit          resuming [ANTENNAS][CHANNELS];
  int          resume_close [ANTENNAS][CHANNELS];   // epoch of the first record after the gap
  int          resumed;
  int          stream_packets;
  bit          check_flags;
  logic        stream_valid_before;
  logic [63:0] stream_data_before;
  logic [63:0] stream_first_beat;
  bit          stream_have_first;

  initial begin
    resumed = 0;
    stream_packets = 0;
    check_flags = 0;
    stream_have_first = 0;
    for (int a = 0; a < ANTENNAS; a++)
      for (int c = 0; c < CHANNELS; c++) begin
        skipped[a][c] = 0;
        resuming[a][c] = 0;
      end
  end

  // Called when the correlator's plan changes from the given epoch on. A
  // channel closes its decimation window when the epoch count mod 10 equals
  // its number mod 10.
  function void mark_survey(bit survey, int next_epoch);
    for (int a = 0; a < ANTENNAS; a++)
      for (int c = 0; c < CHANNELS; c++) begin
        if (survey && !u_cor.tracked[a][c]) begin
          skipped[a][c] = 1;
          resuming[a][c] = 0;
        end
        if (!survey && skipped[a][c]) begin
          int first_close;
          first_close = next_epoch;
          while (first_close % 10 != c % 10)
            first_close++;
          skipped[a][c] = 0;
          resuming[a][c] = 1;
          resume_close[a][c] = first_close + 10;
        end
      end
  endfunction

  always @(negedge fmt_clk) begin
    if (rst_n === 1'b1) begin
      if (stream_valid_before === 1'b1 && rec_ready === 1'b1) begin
        if (!stream_have_first) begin
          stream_first_beat = stream_data_before;
          stream_have_first = 1;
        end else begin
          stream_have_first = 0;
          if (stream_first_beat[63:62] == PACKET_OBS)
            take_observation(stream_first_beat);
        end
      end
      stream_valid_before = rec_valid;
      stream_data_before = rec_data;
    end else begin
      stream_valid_before = 0;
      stream_have_first = 0;
    end
  end

  function void take_observation(logic [63:0] beat0);
    int a;
    int c;
    bit slip;
    bit restart;
    bit lost;
    logic [5:0] index;
    a = int'(beat0[61:60]);
    c = int'(beat0[59:53]);
    slip = beat0[44];
    restart = beat0[43];
    lost = beat0[42];
    index = beat0[16:11];
    stream_packets++;

    // Every slip flag is listed with the rate change that it follows. The
    // first records after a start may flag one; after the first rate change
    // none may.
    if (slip) begin
      $display("note: slip flag of antenna %0d channel %0d in the record of epoch index %0d, correlator epoch %0d, after change %0d",
               a, c, index, u_cor.epoch_number, changes);
      if (changes >= 1)
        fail($sformatf("antenna %0d channel %0d flagged a slip in epoch index %0d after rate change %0d",
                       a, c, index, changes));
    end
    if (!check_flags)
      return;
    if (lost)
      fail($sformatf("antenna %0d channel %0d record of epoch index %0d is marked lost", a, c, index));
    if (resuming[a][c]) begin
      resuming[a][c] = 0;
      if (!restart || slip || index != 6'(resume_close[a][c]))
        fail($sformatf("antenna %0d channel %0d first record after its gap: epoch index %0d restart %0d slip %0d, expected index %0d restart 1 slip 0",
                               a, c, index, restart, slip, 6'(resume_close[a][c])));
      else
        resumed++;
    end else if (restart) begin
      fail($sformatf("antenna %0d channel %0d record of epoch index %0d has a restart flag with no gap", a, c, index));
    end
  endfunction

  // Every channel that came back from a gap must have sent its restart record.
  function void check_resumed(string when);
    int waiting;
    waiting = 0;
    for (int a = 0; a < ANTENNAS; a++)
      for (int c = 0; c < CHANNELS; c++)
        if (resuming[a][c]) begin
          waiting++;
          if (waiting <= 5)
            fail($sformatf("antenna %0d channel %0d has not sent its restart record due at epoch %0d (%s)",
                                   a, c, resume_close[a][c], when));
        end
    $display("resume %s: %0d channels resumed with a restart record so far, %0d still waiting", when, resumed, waiting);
    $fflush();
  endfunction

  // STATE
  // After the run every channel's state in the macros must equal the
  // model's: loop state and gains in the partitions, S4 state in the top.
  // Word w of macro m belongs to channel c at address 2c + w.
  function void check_state();
    int loop_wrong;
    int gain_wrong;
    int s4_wrong;
    int gains_compared;
    loop_wrong = 0;
    gain_wrong = 0;
    s4_wrong = 0;
    gains_compared = 0;
    for (int a = 0; a < ANTENNAS; a++)
      for (int c = 0; c < CHANNELS; c++) begin
        logic [191:0] loop_state;
        logic [63:0]  gain_pair;
        logic [191:0] s4_state;
        for (int m = 0; m < 3; m++) begin
          loop_state[64 * m +: 32] = state_word(a, m, 2 * c);
          loop_state[64 * m + 32 +: 32] = state_word(a, m, 2 * c + 1);
          s4_state[64 * m +: 32] = s4_word(3 * a + m, 2 * c);
          s4_state[64 * m + 32 +: 32] = s4_word(3 * a + m, 2 * c + 1);
        end
        gain_pair = {state_word(a, 3, 2 * c + 1), state_word(a, 3, 2 * c)};
        if (loop_state !== u_sb.state[a][c]) begin
          loop_wrong++;
          if (loop_wrong <= 3)
            fail($sformatf("antenna %0d channel %0d loop state %h, model %h", a, c, loop_state, u_sb.state[a][c]));
        end
        if (!u_sb.pending[a][c]) begin
          gains_compared++;
          if (gain_pair !== u_sb.gains[a][c]) begin
            gain_wrong++;
            if (gain_wrong <= 3)
              fail($sformatf("antenna %0d channel %0d gains %h, model %h", a, c, gain_pair, u_sb.gains[a][c]));
          end
        end
        if (s4_state !== u_sb.s4_state[a][c]) begin
          s4_wrong++;
          if (s4_wrong <= 3)
            fail($sformatf("antenna %0d channel %0d S4 state %h, model %h", a, c, s4_state, u_sb.s4_state[a][c]));
        end
      end
    $display("note: state of %0d channels compared with the model: %0d loop, %0d of %0d gain pairs and %0d S4 states differ",
             ANTENNAS * CHANNELS, loop_wrong, gain_wrong, gains_compared, s4_wrong);
  endfunction

`ifndef NETLIST
  // RECORD DROPS
  // A full record FIFO drops a record by design. Where it happens tells a
  // capacity limit from a fault of the change.
  always @(posedge mux_out[0])
    if (dut.u_ant0.u_fifo.push === 1'b1 && dut.u_ant0.u_fifo.full === 1'b1)
      note_drop(0);

  always @(posedge mux_out[1])
    if (dut.u_ant1.u_fifo.push === 1'b1 && dut.u_ant1.u_fifo.full === 1'b1)
      note_drop(1);

  always @(posedge mux_out[2])
    if (dut.u_ant2.u_fifo.push === 1'b1 && dut.u_ant2.u_fifo.full === 1'b1)
      note_drop(2);

  always @(posedge mux_out[3])
    if (dut.u_ant3.u_fifo.push === 1'b1 && dut.u_ant3.u_fifo.full === 1'b1)
      note_drop(3);

  function void note_drop(int a);
    string clock;
    clock = u_cor.survey ? "CLKS" : "CLKH";
    if (rate_req === 1'b1)
      clock = {clock, " during a change"};
    $display("note: antenna %0d dropped a record at epoch %0d cycle %0d on %s", a, u_cor.epoch_number,
             u_cor.epoch_cycle(), clock);
  endfunction
`endif

  // RUN CONTROL
  int bench_errors;
  trk_tb_random plan;

  function void fail(string text);
    bench_errors++;
    $display("BENCH ERROR %s", text);
  endfunction

  initial begin
    bench_errors = 0;
    tclk_cycles = 0;
    plan = new(64'd7919 * 64'd5 + 64'd17);
  end

  // The resets rise for 0.1 ns before the first clock edge, so that every
  // asynchronous reset sees a falling edge from a random start state.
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
    #1;
    #(2000.0 * 1000.0);
    $display("BENCH ERROR watchdog: the switching test did not finish in 2 ms");
    $display("SWITCHING FAIL");
    $finish;
  end

  // HOST
  task automatic wait_write_idle();
    logic [31:0] status;
    do
      u_ahb.read(REG_WR_STATUS, status);
    while (status[0] === 1'b1);
  endtask

  function automatic logic [191:0] start_words(int a, int c);
    logic [191:0] words;
    trk_tb_signal s;
    s = u_cor.signal[a][c];
    words = '0;
    words[31:17] = 15'(longint'(s.doppler_rate / RATE_UNIT));
    words[95:64] = trk_tb_signal::carrier_word(s.doppler);
    words[152] = 1'b1;
    words[156:155] = 2'(s.band);
    return words;
  endfunction

  task automatic start_channel(int a, int c, real dbhz, real hz, real hz_per_s);
    logic [191:0] words;
    u_cor.signal[a][c].start(u_cor.rng, u_cor.band_of(c), dbhz, hz, hz_per_s, u_cor.epoch_number);
    words = start_words(a, c);
    u_sb.host_writing = 1;
    for (int m = 0; m < 3; m++) begin
      wait_write_idle();
      u_ahb.write(REG_WR_ADDR, {20'd0, 2'(a), 2'(m), 7'(c), 1'b0});
      u_ahb.write(REG_WR_DATA, words[64 * m +: 32]);
      u_ahb.write(REG_WR_DATA, words[64 * m + 32 +: 32]);
    end
    wait_write_idle();
    u_sb.host_writing = 0;
    u_sb.start_channel(a, c, words);
  endtask

  task automatic request_rate(bit survey);
    $display("note: %s requested at epoch %0d cycle %0d", survey ? "survey" : "high rate", u_cor.epoch_number,
             u_cor.epoch_cycle());
    u_ahb.write(REG_RATE_CMD, {30'd0, survey, 1'b1});
  endtask

  // Ticks on until the given change has run, then the correlator sends the
  // bands of the new mode.
  task automatic run_until_rate(bit survey, int change_number, int max_epochs);
    logic [31:0] status;
    for (int n = 0; n < max_epochs; n++) begin
      u_cor.run_epochs(1);
      u_cor.finish_epoch();
      u_ahb.read(REG_RATE_STATUS, status);
      if (changes >= change_number && status[3] == 1'b0 && status[1:0] == (survey ? 2'b10 : 2'b01)
          && u_cor.survey == survey && !u_cor.changing) begin
        u_cor.track_survey(survey);
        mark_survey(survey, u_cor.epoch_number + 1);
        return;
      end
    end
    fail($sformatf("rate change %0d to %s did not complete in %0d epochs", change_number,
                   survey ? "survey" : "high rate", max_epochs));
  endtask

  // Requests a rate at a cycle of the next epoch, while that epoch runs.
  task automatic request_in_next_epoch(bit survey, longint offset);
    fork
      u_cor.run_epochs(1);
      begin
        next_epoch_at(offset);
        request_rate(survey);
      end
    join
    u_cor.finish_epoch();
  endtask

  task automatic next_epoch_at(longint offset);
    int number;
    number = u_cor.epoch_number;
    wait (u_cor.epoch_number != number);
    u_cor.wait_epoch_cycle(offset);
  endtask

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

  // LOCK
  // Every started channel must still follow its signal at the end.
  task automatic check_lock();
    int off_lock;
    off_lock = 0;
    for (int a = 0; a < ANTENNAS; a++)
      for (int c = 0; c < CHANNELS; c++) begin
        real phase;
        phase = u_cor.signal[a][c].carrier_phase - u_cor.signal[a][c].replica_phase;
        phase = phase - $floor(phase + 0.5);
        if (phase > 0.25)
          phase = phase - 0.5;
        if (phase < -0.25)
          phase = phase + 0.5;
        if (phase > 0.05 || phase < -0.05)
          off_lock++;
      end
    u_cor.lock_report();
    if (off_lock != 0)
      fail($sformatf("%0d channels lost lock", off_lock));
  endtask

  // SEQUENCE
  // All 512 channels track through seven changes, each requested at another
  // point of the epoch. Skipped channels must resume after the second and
  // the last change.
  localparam int RESUME_EPOCHS = 20;

  initial begin
    logic [31:0] drops;
    logic [31:0] gaps;
    #1;
    u_cor.seed(64'd5);

    // bring-up, all channels started on CLKH
    rst_n = 0;
    hresetn = 0;
    #100.0;
    hresetn = 1;
    rst_n = 1;
    wait (dump_ready[0] === 1'b1 && dump_ready[1] === 1'b1 && dump_ready[2] === 1'b1 && dump_ready[3] === 1'b1);
    u_ahb.write(REG_S4_WINDOW, 32'd6000);
    u_ahb.write(REG_GAIN_INTERVAL, 32'd100);
    u_sb.s4_window = 16'd6000;
    u_sb.gain_interval = 100;
    for (int a = 0; a < ANTENNAS; a++)
      for (int c = 0; c < CHANNELS; c++)
        start_channel(a, c, 46.0 + 6.0 * plan.uniform(), 8000.0 * (plan.uniform() - 0.5),
                      0.6 * (plan.uniform() - 0.5));
    $display("note: 512 channels started at %0.1f us", $realtime / 1000.0);
    $fflush();

    // The C/N0 estimate reads high in the first records after a start, so
    // weak channels may flag a slip then. Slips are judged once every channel
    // has closed two records and the solver's first gain pass has ended.
    // From then on no record may be dropped, so that the S4 state can be
    // compared at the end.
    u_sb.records_may_drop = 1;
    u_cor.run_epochs(22);
    u_cor.finish_epoch();
    $display("note: %0d slips flagged while the channels settled, %0d records missing", u_sb.slips_seen,
             u_sb.records_missing);
    $fflush();
    if (u_sb.records_missing != 0)
      fail($sformatf("%0d records dropped while the channels settled", u_sb.records_missing));
    u_sb.check_slips = 1;
    u_sb.records_may_drop = 0;
    check_flags = 1;

    // 1: survey, requested during the pass
    request_in_next_epoch(1, 100);
    run_until_rate(1, 1, 2);
    u_cor.run_epochs(3);

    // 2: high rate, requested just before a tick
    u_cor.wait_epoch_cycle(992);
    request_rate(0);
    run_until_rate(0, 2, 2);
    u_cor.run_epochs(RESUME_EPOCHS);
    u_cor.finish_epoch();
    drain(100);
    check_resumed("after change 2");

    // 3: survey, requested in the cycles after a tick, with late acknowledges
    u_cor.ack_delay_cor = 40;
    u_fmt.ack_delay_fmt = 25;
    request_in_next_epoch(1, 2);
    run_until_rate(1, 3, 2);
    u_cor.ack_delay_cor = 3;
    u_fmt.ack_delay_fmt = 5;
    u_cor.run_epochs(1);

    // 4: survey again, the rate in use
    request_in_next_epoch(1, 300);
    run_until_rate(1, 4, 2);
    u_cor.run_epochs(1);

    // 5: high rate, requested as the epoch window opens, so it may start in
    // this epoch or the next
    request_in_next_epoch(0, 558);
    run_until_rate(0, 5, 3);
    u_cor.run_epochs(2);

    // 6: survey, requested after the window, so it waits an epoch
    // 7: high rate, requested during change 6, so it waits for the next window
    u_cor.wait_epoch_cycle(800);
    request_rate(1);
    fork
      run_until_rate(1, 6, 3);
      begin
        wait (rate_req === 1'b1);
        u_cor.wait_cycles(8);
        request_rate(0);
      end
    join
    run_until_rate(0, 7, 2);
    u_cor.run_epochs(RESUME_EPOCHS);

    // VERDICT
    drain(300);
    check_resumed("at the end");
    u_ahb.read(REG_DROPS, drops);
    u_ahb.read(REG_SEQ_GAPS, gaps);
    u_sb.flush_expectations();
    $display("note: %0d records dropped at the partitions' FIFOs (SEQ_GAPS %0d), %0d packets at the packer",
             u_sb.records_missing, gaps, drops);
    if (drops != 0 || u_sb.s4_missing != 0)
      fail($sformatf("DROPS %0d and %0d S4 packets missing with the stream always ready", drops, u_sb.s4_missing));
    if (gaps > 32'(u_sb.records_missing))
      fail($sformatf("SEQ_GAPS %0d against %0d records missing on the stream", gaps, u_sb.records_missing));
    check_state();
    check_lock();
    if (changes != CHANGES)
      fail($sformatf("%0d rate changes ran, expected %0d", changes, CHANGES));
    for (int m = 0; m < MUXES; m++)
      if (handovers[m] != expected_handovers)
        fail($sformatf("%s showed %0d handovers, expected %0d", mux_name[m], handovers[m], expected_handovers));
    if (unknown_edges != 0)
      fail($sformatf("%0d unknown values at the mux outputs", unknown_edges));
    if (short_phases != 0)
      fail($sformatf("%0d phases under %0.1f ns", short_phases, MIN_PHASE_NS));

    $display("note: %0d dumps, %0d NCO words, %0d records and %0d S4 packets checked, %0d slips, %0d restarts",
             u_sb.dumps_accepted, u_sb.nco_words, u_sb.records_checked, u_sb.s4_checked, u_sb.slips_seen,
             u_sb.restarts_seen);
    $display("note: %0d observation packets read for flags, %0d channels resumed after a gap", stream_packets, resumed);
    $display("note: NCO return %0d cycles, NCO latency %0d cycles, latest change end at epoch cycle %0d",
             u_sb.max_return, u_sb.max_latency, worst_end_cycle);
    $display("note: run ended at %0.1f us", $realtime / 1000.0);
    for (int m = 0; m < MUXES; m++)
      $display("shortest phase %-8s high %0.3f ns, low %0.3f ns, %0d phases", mux_name[m], shortest_high[m],
               shortest_low[m], phases[m]);
    if (bench_errors + u_sb.errors + u_ahb.errors + u_fmt.errors + u_cor.late_ticks == 0)
      $display("SWITCHING PASS");
    else
      $display("SWITCHING FAIL %0d errors", bench_errors + u_sb.errors + u_ahb.errors + u_fmt.errors + u_cor.late_ticks);
    $finish;
  end

endmodule
