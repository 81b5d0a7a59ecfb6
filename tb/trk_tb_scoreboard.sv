module trk_tb_scoreboard
  import trk_tb_pkg::*;
(
  input  logic        cor_clk,
  input  logic        fmt_clk,
  input  logic        rst_n,
  input  logic        tick [ANTENNAS],
  input  logic        dump_valid [ANTENNAS],
  input  logic        dump_ready [ANTENNAS],
  input  logic [6:0]  dump_chan [ANTENNAS],
  input  dump_t       dump [ANTENNAS],
  input  logic        nco_valid [ANTENNAS],
  input  logic [6:0]  nco_chan [ANTENNAS],
  input  logic [31:0] nco_carr [ANTENNAS],
  input  logic [31:0] nco_code [ANTENNAS],
  input  logic        rec_valid,
  input  logic        rec_ready,
  input  logic        rec_last,
  input  logic [63:0] rec_data
);

  localparam int NCO_LIMIT = 24;
  localparam int RETURN_LIMIT = 560;

  // EXPECTATIONS
  typedef struct {
    int          chan;
    longint      accepted;      // cycle of the transfer
    int          alternatives;  // 1, or 2 while a gain pair may or may not apply
    trk_loop_model::pass_result_t result [2];
    bit          new_gains [2];
    int          epoch;
  } nco_expect_t;

  typedef struct {
    int           chan;
    logic [7:0]   seq;
    logic [127:0] record;
  } record_expect_t;

  typedef struct {
    int           chan;
    logic [127:0] packet;
  } s4_expect_t;

  // CHANNEL MODEL
  logic [191:0] state [ANTENNAS][CHANNELS];
  logic [63:0]  gains [ANTENNAS][CHANNELS];
  logic [63:0]  pending_gains [ANTENNAS][CHANNELS];
  bit           pending [ANTENNAS][CHANNELS];
  int           pending_passes [ANTENNAS][CHANNELS];
  logic [191:0] s4_state [ANTENNAS][CHANNELS];
  bit           seen [ANTENNAS][CHANNELS];
  bit           optional_gain [ANTENNAS][CHANNELS];
  bit           armed [ANTENNAS];       // gain pass started, window not yet open
  bit           window_open [ANTENNAS];
  logic [5:0]   window_first [ANTENNAS];

  logic [15:0]  epoch_count [ANTENNAS];
  logic [3:0]   decim_count [ANTENNAS];
  logic [7:0]   seq_count [ANTENNAS];
  longint       tick_cycle [ANTENNAS];
  int           ticks [ANTENNAS];
  int           ticks_ignored [ANTENNAS];  // coming ticks that fall in a reset sweep

  nco_expect_t    nco_queue [ANTENNAS][$];
  record_expect_t record_queue [ANTENNAS][$];
  s4_expect_t     s4_queue [ANTENNAS][$];
  logic [127:0]   s4_results [$];

  // CONFIGURATION AND FIGURES
  logic [15:0] s4_window;
  int          gain_interval;
  int          solver_epochs;
  bit          check_slips;
  bit          check_return;
  int          pending_limit;
  bit          records_may_drop;
  int          errors;
  int          dumps_accepted;
  int          dumps_dropped;
  int          nco_words;
  int          records_checked;
  int          s4_checked;
  int          records_missing;
  int          records_skipped;   // missing before a later record of the antenna
  int          s4_missing;
  int          gain_changes_old;
  int          gain_changes_new;
  int          gain_ambiguous;
  int          gain_skips;
  bit          host_writing;
  bit          link_drops;        // partition FIFOs may overflow
  int          slips_seen;
  int          restarts_seen;
  int          max_latency;
  int          max_return;
  longint      last_nco_cycle [ANTENNAS];
  longint      cycle;

  // C/N0 ESTIMATES FROM THE STREAM
  // Summed per channel from the observation packets on the stream, while
  // cn0_part names the half of the sampled epochs.
  int          cn0_part;
  longint      cn0_sum [2][ANTENNAS][CHANNELS];
  int          cn0_samples [2][ANTENNAS][CHANNELS];

  function void error(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR %s", text);
  endfunction

  // Initial state after the reset sweep: every channel idle, default gains,
  // S4 state cleared, counts at zero.
  function void reset_model();
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        state[a][c] = trk_loop_pkg::STATE_IDLE;
        gains[a][c] = trk_loop_pkg::DEFAULT_GAINS;
        pending[a][c] = 0;
        pending_passes[a][c] = 0;
        pending_gains[a][c] = '0;
        s4_state[a][c] = '0;
        seen[a][c] = 0;
        optional_gain[a][c] = 0;
      end
      epoch_count[a] = '0;
      decim_count[a] = '0;
      seq_count[a] = '0;
      ticks[a] = 0;
      ticks_ignored[a] = 0;
      tick_cycle[a] = -1;
      armed[a] = 1;
      window_open[a] = 0;
      window_first[a] = '0;
      nco_queue[a].delete();
      record_queue[a].delete();
      s4_queue[a].delete();
    end
    solver_epochs = 0;
  endfunction

  initial begin
    s4_window = S4_WINDOW_RESET;
    gain_interval = int'(GAIN_INTERVAL_RESET);
    check_slips = 0;
    check_return = 1;
    pending_limit = 1;
    records_may_drop = 0;
    errors = 0;
    dumps_accepted = 0;
    dumps_dropped = 0;
    nco_words = 0;
    records_checked = 0;
    s4_checked = 0;
    records_missing = 0;
    records_skipped = 0;
    s4_missing = 0;
    gain_changes_old = 0;
    gain_changes_new = 0;
    gain_ambiguous = 0;
    gain_skips = 0;
    host_writing = 0;
    link_drops = 0;
    slips_seen = 0;
    restarts_seen = 0;
    max_latency = 0;
    max_return = 0;
    cycle = 0;
    cn0_part = -1;
    for (int a = 0; a < ANTENNAS; a++) begin
      last_nco_cycle[a] = -1;
      for (int c = 0; c < CHANNELS; c++)
        for (int part = 0; part < 2; part++) begin
          cn0_sum[part][a][c] = 0;
          cn0_samples[part][a][c] = 0;
        end
    end
    reset_model();
  end

  // Channel start values written by the host.
  function void start_channel(int a, int c, logic [191:0] words);
    state[a][c] = words;
  endfunction

  // A gain pair written by the host: the channel's next pass may read the
  // old pair or the new one, and every later pass the new one.
  function void host_gains(int a, int c, logic [63:0] pair);
    if (pair != gains[a][c]) begin
      pending[a][c] = 1;
      pending_passes[a][c] = 0;
      pending_gains[a][c] = pair;
      optional_gain[a][c] = 0;
    end
  endfunction

  // A reset of the tracking logic: the partitions sweep, the FIFOs, packer
  // and S4 state are cleared, and what was in flight is gone.
  always @(negedge rst_n)
    reset_model();

  // TRACKING SIDE
  // Sampled on the falling edge, before the bench drives anew: dut outputs
  // are this cycle's and bench inputs last cycle's, so a transfer is last
  // cycle's valid with the ready sampled one edge earlier.
  logic ready_before [ANTENNAS];
  bit   reset_seen;
  bit   reset_seen_before;

  // A reset that falls in this very time step gets one edge of grace.
  always @(negedge cor_clk) begin
    cycle++;
    reset_seen = (rst_n !== 1'b1) && reset_seen_before;
    reset_seen_before = (rst_n !== 1'b1);
    if (rst_n !== 1'b1) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        if (dump_ready[a] === 1'b1 && reset_seen)
          error($sformatf("antenna %0d dump_ready high in reset", a));
        if (nco_valid[a] === 1'b1 && reset_seen)
          error($sformatf("antenna %0d nco_valid high in reset", a));
        if (reset_seen && (nco_chan[a] !== 7'd0 || nco_carr[a] !== 32'd0 || nco_code[a] !== 32'd0))
          error($sformatf("antenna %0d NCO words not zero in reset", a));
        ready_before[a] = 0;
      end
    end else begin
      for (int a = 0; a < ANTENNAS; a++) begin
        if (tick[a] === 1'b1 && ticks_ignored[a] > 0) begin
          ticks_ignored[a]--;
          count_solver_epoch(a);
        end else if (tick[a] === 1'b1) begin
          take_tick(a);
        end
        if (dump_valid[a] === 1'b1 && ready_before[a] === 1'b1)
          take_dump(a, dump_chan[a], dump[a]);
        if (nco_valid[a] === 1'b1)
          take_nco(a, nco_chan[a], nco_carr[a], nco_code[a]);
        else if (nco_valid[a] !== 1'b0)
          error($sformatf("antenna %0d nco_valid unknown at cycle %0d", a, cycle));
        else if (nco_chan[a] !== 7'd0 || nco_carr[a] !== 32'd0 || nco_code[a] !== 32'd0)
          error($sformatf("antenna %0d NCO words not zero while nco_valid is low at cycle %0d", a, cycle));
        ready_before[a] = dump_ready[a];
      end
    end
  end

  function void take_tick(int a);
    if (tick_cycle[a] >= 0)
      close_epoch(a);
    epoch_count[a] = epoch_count[a] + 16'd1;
    decim_count[a] = (decim_count[a] == 4'd9) ? 4'd0 : decim_count[a] + 4'd1;
    tick_cycle[a] = cycle - 1;
    ticks[a]++;
    for (int c = 0; c < CHANNELS; c++)
      seen[a][c] = 0;
    count_solver_epoch(a);
  endfunction

  // The solver starts a pass after the reset and then every interval. It
  // counts antenna 0's ticks from the top's reset on, also those that the
  // partitions ignore in their sweep.
  function void count_solver_epoch(int a);
    if (a == 0) begin
      solver_epochs++;
      if (solver_epochs >= (gain_interval < 10 ? 10 : gain_interval)) begin
        solver_epochs = 0;
        for (int n = 0; n < ANTENNAS; n++) begin
          armed[n] = 1;
          window_open[n] = 0;
        end
      end
    end
  endfunction

  // The epoch's last NCO word against the commit.
  function void close_epoch(int a);
    int span;
    if (last_nco_cycle[a] > tick_cycle[a]) begin
      span = int'(last_nco_cycle[a] - tick_cycle[a]);
      if (span > max_return && check_return)
        max_return = span;
      if (span > RETURN_LIMIT && check_return)
        error($sformatf("antenna %0d epoch %0d returned its last NCO word %0d cycles after the tick",
                        a, epoch_count[a], span));
    end
    if (nco_queue[a].size() != 0)
      error($sformatf("antenna %0d epoch %0d ended with %0d NCO words missing",
                      a, epoch_count[a], nco_queue[a].size()));
    nco_queue[a].delete();
  endfunction

  function void take_dump(int a, logic [6:0] c, dump_t value);
    nco_expect_t entry;
    dumps_accepted++;
    if (seen[a][c]) begin
      dumps_dropped++;
      return;
    end
    seen[a][c] = 1;
    entry.chan = c;
    entry.accepted = cycle - 1;
    entry.epoch = epoch_count[a];
    entry.alternatives = pending[a][c] ? 2 : 1;
    for (int k = 0; k < entry.alternatives; k++) begin
      entry.new_gains[k] = (k == 1);
      entry.result[k] = trk_loop_model::engine_pass(state[a][c], k == 1 ? pending_gains[a][c] : gains[a][c],
                                                    value.pi, value.pq, value.ei, value.eq, value.li, value.lq,
                                                    epoch_count[a], decim_count[a], c);
    end
    if (entry.alternatives == 2 && entry.result[0] == entry.result[1])
      entry.alternatives = 1;
    nco_queue[a].push_back(entry);
  endfunction

  // NCO words leave in acceptance order. The words decide which gains the
  // pass used; the state and the record follow that choice.
  function void take_nco(int a, logic [6:0] c, logic [31:0] carr, logic [31:0] code);
    nco_expect_t entry;
    int latency;
    int chosen;
    nco_words++;
    last_nco_cycle[a] = cycle;
    if (nco_queue[a].size() == 0) begin
      error($sformatf("antenna %0d NCO words for channel %0d with no dump outstanding", a, c));
      return;
    end
    entry = nco_queue[a].pop_front();
    latency = int'(cycle - entry.accepted);
    if (latency > max_latency)
      max_latency = latency;
    if (latency > NCO_LIMIT)
      error($sformatf("antenna %0d channel %0d NCO words %0d cycles after the dump", a, c, latency));
    if (c != 7'(entry.chan)) begin
      error($sformatf("antenna %0d NCO words for channel %0d, expected channel %0d", a, c, entry.chan));
      return;
    end
    chosen = -1;
    for (int k = entry.alternatives - 1; k >= 0; k--)
      if (entry.result[k].nco_carr == carr && entry.result[k].nco_code == code && chosen < 0)
        chosen = k;
    if (chosen < 0) begin
      error($sformatf("antenna %0d channel %0d epoch %0d NCO carr 0x%08h code 0x%08h, expected 0x%08h 0x%08h",
                      a, c, entry.epoch, carr, code, entry.result[0].nco_carr, entry.result[0].nco_code));
      chosen = 0;
    end
    if (entry.alternatives == 2) begin
      if (entry.result[0].nco_carr == entry.result[1].nco_carr && entry.result[0].nco_code == entry.result[1].nco_code) begin
        gain_ambiguous++;
        chosen = 1;
      end
      if (chosen == 1)
        gain_changes_new++;
      else
        gain_changes_old++;
    end
    if (entry.new_gains[chosen]) begin
      gains[a][c] = pending_gains[a][c];
      pending[a][c] = 0;
    end else if (pending[a][c]) begin
      pending_passes[a][c]++;
      if (pending_passes[a][c] > pending_limit) begin
        if (optional_gain[a][c]) begin
          gain_skips++;
          pending[a][c] = 0;
        end else begin
          error($sformatf("antenna %0d channel %0d gain pair %h not in use %0d passes after its record",
                          a, c, pending_gains[a][c], pending_passes[a][c]));
          pending[a][c] = 0;
        end
      end
    end
    state[a][c] = entry.result[chosen].state;
    if (entry.result[chosen].rec_valid)
      produce_record(a, c, entry.result[chosen].rec_data);
  endfunction

  // GAIN SOLVER WINDOW
  // The first record of an antenna after a pass starts opens a window of ten
  // closing epochs; every record inside it is due, and the first one past it
  // closes it.
  function bit gain_due(int a, logic [5:0] index);
    logic [5:0] offset;
    if (armed[a]) begin
      armed[a] = 0;
      window_open[a] = 1;
      window_first[a] = index;
    end
    if (!window_open[a])
      return 0;
    offset = index - window_first[a];
    if (offset < 6'd10)
      return 1;
    window_open[a] = 0;
    return 0;
  endfunction

  // RECORDS
  // The partition numbers its records in the order its passes finish, which
  // is acceptance order. The S4 unit and the gain solver see every record.
  function void produce_record(int a, int c, logic [127:0] data);
    record_expect_t entry;
    logic [191:0] next_state;
    logic result_valid;
    logic [127:0] result_data;
    data[24:17] = seq_count[a];
    seq_count[a] = seq_count[a] + 8'd1;
    entry.chan = c;
    entry.seq = data[24:17];
    entry.record = data;
    record_queue[a].push_back(entry);
    if (data[8]) begin
      slips_seen++;
      if (slips_seen <= 5)
        $display("note: slip flagged by antenna %0d channel %0d, C/N0 estimate %0d (0.25 dB-Hz)", a, c, data[16:9]);
    end
    if (data[7])
      restarts_seen++;
    if (check_slips && data[8])
      error($sformatf("antenna %0d channel %0d flagged a slip in the record of epoch %0d", a, c, data[5:0]));
    trk_s4_model::s4_step(s4_state[a][c], 2'(a), data, s4_window, next_state, result_valid, result_data);
    s4_state[a][c] = next_state;
    if (result_valid) begin
      s4_expect_t s4;
      s4.chan = c;
      s4.packet = result_data;
      s4_queue[a].push_back(s4);
    end
    if (gain_due(a, data[5:0])) begin
      logic [63:0] chosen;
      chosen = trk_s4_model::gain_pair(data[16:9], data[127:112]);
      if (chosen != gains[a][c]) begin
        pending[a][c] = 1;
        pending_passes[a][c] = 0;
        pending_gains[a][c] = chosen;
        optional_gain[a][c] = host_writing | link_drops;
      end
    end
  endfunction

  // STREAM
  logic        valid_before;
  logic [63:0] data_before;
  logic        last_before;
  logic [63:0] first_beat;
  bit          have_first;

  bit stream_reset_before;

  always @(negedge fmt_clk) begin
    if (rst_n !== 1'b1) begin
      if (rec_valid === 1'b1 && stream_reset_before)
        error("rec_valid high in reset");
      stream_reset_before = 1;
      have_first = 0;
      valid_before = 0;
    end else begin
      stream_reset_before = 0;
      if (valid_before === 1'b1 && rec_ready === 1'b1)
        take_beat(data_before, last_before);
      valid_before = rec_valid;
      data_before = rec_data;
      last_before = rec_last;
    end
  end

  function void take_beat(logic [63:0] data, logic last);
    if (!have_first) begin
      if (last === 1'b1)
        error("rec_last on the first beat of a packet");
      first_beat = data;
      have_first = 1;
      return;
    end
    have_first = 0;
    if (last !== 1'b1)
      error("rec_last missing on the second beat of a packet");
    if (first_beat[63:62] == PACKET_OBS)
      check_observation(first_beat, data);
    else if (first_beat[63:62] == PACKET_S4)
      check_s4({data, first_beat});
    else
      error($sformatf("stream packet of type %b", first_beat[63:62]));
  endfunction

  function automatic logic [127:0] observation(int a, logic [127:0] record);
    logic [63:0] beat0;
    logic [63:0] beat1;
    beat0 = '0;
    beat0[63:62] = PACKET_OBS;
    beat0[61:60] = 2'(a);
    beat0[59:53] = record[31:25];
    beat0[52:45] = record[24:17];
    beat0[44] = record[8];
    beat0[43] = record[7];
    beat0[42] = record[6];
    beat0[40:33] = record[16:9];
    beat0[32:17] = record[127:112];
    beat0[16:11] = record[5:0];
    beat1 = {record[63:32], record[95:64]};
    return {beat1, beat0};
  endfunction

  // Records of one antenna arrive in sequence order; any skipped on the way
  // were dropped and must show in DROPS.
  function void check_observation(logic [63:0] beat0, logic [63:0] beat1);
    int a;
    int found;
    a = int'(beat0[61:60]);
    found = -1;
    foreach (record_queue[a][i])
      if (found < 0 && record_queue[a][i].seq == beat0[52:45] && 7'(record_queue[a][i].chan) == beat0[59:53])
        found = i;
    if (found < 0) begin
      error($sformatf("observation packet antenna %0d channel %0d seq %0d matches no record",
                      a, beat0[59:53], beat0[52:45]));
      return;
    end
    for (int i = 0; i < found; i++) begin
      records_missing++;
      records_skipped++;
      if (!records_may_drop)
        error($sformatf("antenna %0d record seq %0d channel %0d missing from the stream",
                        a, record_queue[a][0].seq, record_queue[a][0].chan));
      void'(record_queue[a].pop_front());
    end
    if (observation(a, record_queue[a][0].record) != {beat1, beat0})
      error($sformatf("observation packet antenna %0d channel %0d seq %0d: got %h_%h, expected %h",
                      a, beat0[59:53], beat0[52:45], beat1, beat0, observation(a, record_queue[a][0].record)));
    if (cn0_part == 0 || cn0_part == 1) begin
      cn0_sum[cn0_part][a][beat0[59:53]] += longint'(beat0[40:33]);
      cn0_samples[cn0_part][a][beat0[59:53]]++;
    end
    void'(record_queue[a].pop_front());
    records_checked++;
  endfunction

  function void check_s4(logic [127:0] packet);
    int a;
    int c;
    int found;
    a = int'(packet[61:60]);
    c = int'(packet[59:53]);
    if (packet[36:0] != '0 || packet[95:64] != '0)
      error($sformatf("S4 packet antenna %0d channel %0d has bits set outside its fields: %h", a, c, packet));
    if (packet[52:37] == 16'd0 || packet[52:37] % 16'd25 != 16'd0)
      error($sformatf("S4 packet antenna %0d channel %0d counts %0d records, not whole blocks", a, c, packet[52:37]));
    found = -1;
    foreach (s4_queue[a][i])
      if (found < 0 && s4_queue[a][i].chan == c)
        found = i;
    if (found < 0) begin
      error($sformatf("S4 packet antenna %0d channel %0d matches no closed window", a, c));
      return;
    end
    if (s4_queue[a][found].packet != packet)
      error($sformatf("S4 packet antenna %0d channel %0d: got %h, expected %h",
                      a, c, packet, s4_queue[a][found].packet));
    s4_queue[a].delete(found);
    s4_results.push_back(packet);
    s4_checked++;
  endfunction

  // END OF RUN
  // Whatever is still expected was dropped; the caller compares the count
  // with the DROPS register.
  function int leftover_records();
    int total;
    total = 0;
    for (int a = 0; a < ANTENNAS; a++)
      total += record_queue[a].size() + s4_queue[a].size();
    return total;
  endfunction

  function void flush_expectations();
    for (int a = 0; a < ANTENNAS; a++) begin
      records_missing += record_queue[a].size();
      s4_missing += s4_queue[a].size();
      record_queue[a].delete();
      s4_queue[a].delete();
    end
  endfunction

  function int outstanding_nco();
    int total;
    total = 0;
    for (int a = 0; a < ANTENNAS; a++)
      total += nco_queue[a].size();
    return total;
  endfunction

endmodule
