module trk_tb_correlator
  import trk_tb_pkg::*;
(
  input  logic        clkh,
  input  logic        clks,
  output logic        cor_clk,
  output logic        tick [ANTENNAS],
  output logic        dump_valid [ANTENNAS],
  input  logic        dump_ready [ANTENNAS],
  output logic [6:0]  dump_chan [ANTENNAS],
  output dump_t       dump [ANTENNAS],
  input  logic        nco_valid [ANTENNAS],
  input  logic [6:0]  nco_chan [ANTENNAS],
  input  logic [31:0] nco_carr [ANTENNAS],
  input  logic [31:0] nco_code [ANTENNAS],
  input  logic        rate_req,
  input  logic        rate_sel,
  output logic        rate_ack_cor
);

  // DRIVE CLOCK
  // The correlator runs on CLKH or CLKS and switches only while stopped.
  logic survey;
  assign cor_clk = survey ? clks : clkh;

  longint cycle;

  // CHANNEL PLAN
  trk_tb_random rng;
  trk_tb_signal signal [ANTENNAS][CHANNELS];
  bit tracked [ANTENNAS][CHANNELS];      // the correlator sends dumps for it
  bit duplicate [ANTENNAS][CHANNELS];    // a second dump in the next epoch
  int epoch_number;
  int epochs_left;
  int tick_spacing;
  int stream_delay;                      // cycles from the tick to the first dump
  int ack_delay_cor;
  int pause_at;                          // dump index after which the stream pauses
  int pause_cycles;
  bit shuffle;
  bit stopped;
  bit changing;
  int late_ticks;
  longint next_tick;
  longint tick_sent;
  longint lone_tick;                     // a tick with no epoch behind it, for the reset sweep

  // Everything below runs on the falling edge: dut outputs are steady there,
  // and inputs driven then are steady at the next rising edge.
  typedef struct {
    logic [6:0] chan;
    dump_t      value;
  } offer_t;

  offer_t queue [ANTENNAS][$];
  logic   ready_before [ANTENNAS];
  int     sent [ANTENNAS];
  longint resume_at [ANTENNAS];

  initial begin
    survey = 0;
    cycle = 0;
    epoch_number = 0;
    epochs_left = 0;
    tick_spacing = 1000;
    stream_delay = 1;
    ack_delay_cor = 3;
    pause_at = -1;
    pause_cycles = 0;
    shuffle = 0;
    stopped = 0;
    changing = 0;
    late_ticks = 0;
    next_tick = 0;
    tick_sent = -1;
    lone_tick = -1;
    rate_ack_cor = 0;
    rng = new(64'd1);
    for (int a = 0; a < ANTENNAS; a++) begin
      tick[a] = 0;
      dump_valid[a] = 0;
      dump_chan[a] = '0;
      dump[a] = '0;
      ready_before[a] = 0;
      sent[a] = 0;
      resume_at[a] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        signal[a][c] = new();
        tracked[a][c] = 1;
        duplicate[a][c] = 0;
      end
    end
  end

  function automatic int band_of(int chan);
    if (chan % 2 == 0)
      return 0;
    return 1 + (chan / 2) % 3;
  endfunction

  function void seed(logic [63:0] value);
    rng = new(value);
  endfunction

  // Channels of bands other than L1 get no dumps in survey mode.
  function void track_survey(bit on);
    for (int a = 0; a < ANTENNAS; a++)
      for (int c = 0; c < CHANNELS; c++)
        tracked[a][c] = !on || band_of(c) == 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge cor_clk);
  endtask

  // EPOCH CONTENTS
  // Untracked channels still advance, so the replica stays on the signal.
  // A duplicate carries the channel's dump with its prompt signs turned.
  function void fill_epoch();
    int order [$];
    for (int a = 0; a < ANTENNAS; a++) begin
      order.delete();
      for (int c = 0; c < CHANNELS; c++)
        if (tracked[a][c])
          order.push_back(c);
        else
          signal[a][c].advance();
      if (shuffle)
        for (int i = order.size() - 1; i > 0; i--) begin
          int j;
          int swap;
          j = rng.below(i + 1);
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
      foreach (order[i]) begin
        offer_t offer;
        offer.chan = 7'(order[i]);
        offer.value = signal[a][order[i]].integrate(rng, epoch_number);
        queue[a].push_back(offer);
      end
      for (int c = 0; c < CHANNELS; c++)
        if (duplicate[a][c]) begin
          offer_t copy;
          int place;
          place = queue[a].size();
          foreach (queue[a][i])
            if (queue[a][i].chan == 7'(c)) begin
              copy = queue[a][i];
              place = i + 1 + rng.below(queue[a].size() - i);
            end
          copy.value.pi = ~copy.value.pi;
          copy.value.pq = ~copy.value.pq;
          if (place <= queue[a].size())
            queue[a].insert(place, copy);
          duplicate[a][c] = 0;
        end
      sent[a] = 0;
      resume_at[a] = cycle + longint'(stream_delay);
    end
  endfunction

  // TICKS AND DUMPS
  always @(negedge cor_clk) begin
    cycle++;

    // NCO words steer the replica of the next epoch, as the correlator commits them.
    for (int a = 0; a < ANTENNAS; a++)
      if (nco_valid[a] === 1'b1 && signal[a][nco_chan[a]].start_epoch != epoch_number)
        signal[a][nco_chan[a]].steer(nco_carr[a], nco_code[a]);

    // Offers taken at the last rising edge
    for (int a = 0; a < ANTENNAS; a++)
      if (dump_valid[a] && ready_before[a] === 1'b1) begin
        void'(queue[a].pop_front());
        sent[a]++;
        if (sent[a] == pause_at)
          resume_at[a] = cycle + longint'(pause_cycles);
      end

    // Tick
    for (int a = 0; a < ANTENNAS; a++)
      tick[a] <= 1'b0;
    if (cycle == lone_tick) begin
      for (int a = 0; a < ANTENNAS; a++)
        tick[a] <= 1'b1;
      tick_sent = cycle;
    end
    if (epochs_left > 0 && cycle >= next_tick) begin
      if (changing) begin
        if (cycle == next_tick) begin
          late_ticks++;
          $display("BENCH ERROR tick %0d met a rate change in progress at cycle %0d", epoch_number + 1, cycle);
        end
      end else begin
        for (int a = 0; a < ANTENNAS; a++) begin
          tick[a] <= 1'b1;
          if (queue[a].size() != 0)
            $display("note: antenna %0d had %0d dumps left at the tick", a, queue[a].size());
        end
        epochs_left--;
        epoch_number++;
        tick_sent = cycle;
        next_tick = cycle + longint'(tick_spacing);
        fill_epoch();
      end
    end

    // Offers
    for (int a = 0; a < ANTENNAS; a++) begin
      if (queue[a].size() != 0 && !stopped && cycle >= resume_at[a]) begin
        dump_valid[a] <= 1'b1;
        dump_chan[a] <= queue[a][0].chan;
        dump[a] <= queue[a][0].value;
      end else begin
        dump_valid[a] <= 1'b0;
      end
      ready_before[a] = dump_ready[a];
    end
  end

  // RATE HANDSHAKE
  // Stop, switch the own clock to rate_sel, acknowledge, and drop the
  // acknowledge once the request has fallen.
  always begin
    @(negedge cor_clk);
    if (rate_req === 1'b1 && !changing) begin
      changing = 1;
      stopped = 1;
      repeat (ack_delay_cor)
        @(negedge cor_clk);
      wait (!clkh && !clks);
      survey = rate_sel;
      repeat (2)
        @(negedge cor_clk);
      rate_ack_cor = 1;
      do
        @(negedge cor_clk);
      while (rate_req !== 1'b0);
      stopped = 0;
      repeat (ack_delay_cor)
        @(negedge cor_clk);
      rate_ack_cor = 0;
      changing = 0;
    end
  end

  // Runs count epochs with ticks tick_spacing cycles apart and returns
  // when the last one's dumps are all taken.
  task automatic run_epochs(int count);
    epochs_left = count;
    do
      @(negedge cor_clk);
    while (epochs_left != 0 || queue[0].size() != 0 || queue[1].size() != 0 || queue[2].size() != 0
           || queue[3].size() != 0);
  endtask

  // Drops the epoch in progress, as a correlator does on a reset of the bank.
  function void flush();
    epochs_left = 0;
    for (int a = 0; a < ANTENNAS; a++)
      queue[a].delete();
  endfunction

  // Cycles since the last tick.
  function longint epoch_cycle();
    return cycle - tick_sent;
  endfunction

  // Waits until the given cycle of the current epoch.
  task automatic wait_epoch_cycle(longint offset);
    while (cycle - tick_sent < offset)
      @(negedge cor_clk);
  endtask

  // Waits for the end of the current epoch, just before the next tick is due.
  task automatic finish_epoch();
    while (cycle < next_tick - 1)
      @(negedge cor_clk);
  endtask

  // LOCK REPORT
  // Residual carrier phase and frequency of the tracked channels that have
  // been started, as the correlator sees them.
  function void lock_report();
    real worst_phase;
    real worst_freq;
    int off_lock;
    worst_phase = 0.0;
    worst_freq = 0.0;
    off_lock = 0;
    for (int a = 0; a < ANTENNAS; a++)
      for (int c = 0; c < CHANNELS; c++)
        if (signal[a][c].cn0_dbhz > 0.0) begin
          real phase;
          real freq;
          phase = signal[a][c].carrier_phase - signal[a][c].replica_phase;
          phase = phase - $floor(phase + 0.5);
          if (phase > 0.25)
            phase = phase - 0.5;
          if (phase < -0.25)
            phase = phase + 0.5;
          freq = signal[a][c].doppler - signal[a][c].replica_freq;
          if (phase < 0.0)
            phase = -phase;
          if (freq < 0.0)
            freq = -freq;
          if (phase > worst_phase)
            worst_phase = phase;
          if (freq > worst_freq)
            worst_freq = freq;
          if (phase > 0.05)
            off_lock++;
        end
    $display("note: worst residual phase %0.4f cycle, worst frequency error %0.2f Hz, %0d channels beyond 0.05 cycle",
             worst_phase, worst_freq * 1000.0, off_lock);
  endfunction

endmodule
