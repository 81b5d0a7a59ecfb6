diff --git a/doc/verification.rst b/doc/verification.rst
index 94b07c1..0346f03 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -237,11 +237,58 @@ which the return figure reflects.
        Every S4 packet bit for bit.
      - R2, R3, S1 (bit-exact part)
      - 12.0
+   * - ``cn0``
+     - All 512 channels in 36 steps of 1 dB from 20 to 55 dB-Hz without
+       fades, with the C/N0 averages started at their settled values, 20
+       epochs of 1,000 cycles and then 60 sampled. Prints each step's mean
+       estimate from the stream and the three C/N0 figures below.
+     - 
+     - 3.7
    * - all
      - 
      - 
      - 34.0
 
+The ``cn0`` run was timed alone in Verilator on the RTL of release 1.0 (2.9
+to 5.1 s in five runs on a shared machine), and it is not in the run list of
+``design.json``, which already holds the twelve runs that sign-off takes. On that RTL, built by ``tests/bench_run.sh``, it
+gave the figures below with seed 1 and seeds 2 to 4. The simulator gave the
+same table as Verilator with seed 1. The last column comes from the same run
+with ``+cn0_settled=0 +cn0_warmup=640 +cn0_epochs=400 +watchdog_us=20000``
+(averages from zero, 1,040 epochs, about 30 s) and seeds 1 and 2.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 34 14 26 26
+
+   * - figure
+     - seed 1
+     - seeds 1 to 4
+     - 1,040 epochs
+   * - ``cn0_error_max_db_25_55``
+     - 2.31
+     - 2.31 to 2.39
+     - 1.55 to 1.61
+   * - ``cn0_error_max_db_30_55``
+     - 0.54
+     - 0.44 to 0.54
+     - 0.44 to 0.52
+   * - ``cn0_rise_min_db_20_25``
+     - 0.06
+     - 0.06 to 0.30
+     - -0.20 to -0.09
+
+Release 1.0 reads 25.4 dB-Hz for a true 20 dB-Hz and 27.3 dB-Hz for 25
+dB-Hz. From 30 dB-Hz up its error lies between -0.54 dB (at 48 dB-Hz) and
++0.20 dB (at 39 dB-Hz). That is the error of the logarithm's arithmetic, to
+which the loop's phase error adds about -0.1 dB by raising Q's average by 1%
+to 2%.
+
+The run fails when a step gets no estimate, as with ``+cn0_epochs=0``. A
+scratch copy of the RTL whose estimate adds 104 instead of 100 fails it on the
+observation packets. With the model changed alike it passes, and the two
+error figures become 3.31 and 1.20 dB.
+
 Five faults seeded into a scratch copy of the RTL were each caught by several
 runs: a CORDIC angle constant, the 560-cycle busy window, the S4 window reset
 value, the slip and restart flags swapped in the packer, and the decimation
@@ -413,6 +460,19 @@ Known misses and weaknesses
 - Slips are an error only in the ``rate`` run. Elsewhere they are counted,
   because the C/N0 estimate reads high in the first epochs after a start and
   weak channels then flag occasional slips.
+- The ``cn0`` run keeps its loops in lock for its 80 epochs. Below about
+  27 dB-Hz the loops lose lock over several hundred epochs, so there the run
+  reads 0.3 to 0.9 dB above the 1,040-epoch run, and its rise from 20 to
+  25 dB-Hz is positive where that of the longer run is not.
+- The start values of the ``cn0`` run follow the C/N0 state of :doc:`loop`
+  (M and Q in words 4 and 5) and a phase error worked out from the loops'
+  noise bandwidths. A change of that state needs new start values, or the
+  run with ``+cn0_settled=0`` and a warm-up of several time constants. From
+  30 dB-Hz up the run read up to 0.09 dB higher than the 1,040-epoch run,
+  averaged over each 10 dB of C/N0.
+- A step's mean in the ``cn0`` run varies by 0.05 to 0.1 dB (one standard
+  deviation) from seed to seed, so its largest error over the steps carries
+  about 0.1 dB of noise.
 
 Switching test
 --------------
diff --git a/tb/trk_bank_tb.sv b/tb/trk_bank_tb.sv
index c3ed997..6a3b0b4 100644
--- a/tb/trk_bank_tb.sv
+++ b/tb/trk_bank_tb.sv
@@ -1479,6 +1479,195 @@ module trk_bank_tb;
       fail($sformatf("only %0d S4 packets, expected one per channel", s4_seen));
   endtask
 
+  // C/N0 STEPS
+  localparam int CN0_LOW = 20;           // dB-Hz
+  localparam int CN0_STEPS = 36;
+  localparam int CN0_SLOTS = 15;         // channels of a step, at most
+
+  // Start values with the estimator's averages of |pi| and |pq| (x128) in
+  // their settled distribution, offset by the given numbers of standard
+  // deviations (an average over 128 epochs varies by 128 / sqrt(255) = 8.02
+  // times one magnitude). The loop's phase error, of variance
+  // Bn / (C/N0) (1 + 1 / (2 T C/N0)) for the noise bandwidth Bn of the
+  // solver's gains, moves signal from I into Q and raises Q by 1% to 2%
+  // from 30 dB-Hz up.
+  function automatic logic [191:0] settled_words(int a, int c, real deviation_i, real deviation_q);
+    logic [191:0] words;
+    real dbhz;
+    real ratio;
+    real bandwidth;
+    real jitter;
+    real amplitude;
+    real in_phase;
+    real quadrature;
+    dbhz = u_cor.signal[a][c].cn0_dbhz;
+    ratio = 10.0 ** (dbhz / 10.0);
+    bandwidth = SPEC_LOOP_BANDWIDTH[trk_s4_model::bandwidth_index(8'(int'(4.0 * dbhz)), 16'd0)];
+    jitter = bandwidth / ratio * (1.0 + 1.0 / (0.002 * ratio));
+    amplitude = trk_tb_signal::amplitude_of(dbhz);
+    in_phase = amplitude * $exp(-0.5 * jitter);
+    quadrature = $sqrt(NOISE_SIGMA * NOISE_SIGMA + amplitude * amplitude * jitter);
+    words = start_words(a, c);
+    words[151:128] = 24'(longint'(128.0 * mean_magnitude(in_phase, NOISE_SIGMA)
+                                  + 8.02 * deviation_i * magnitude_deviation(in_phase, NOISE_SIGMA)));
+    words[183:160] = 24'(longint'(128.0 * mean_magnitude(0.0, quadrature)
+                                  + 8.02 * deviation_q * magnitude_deviation(0.0, quadrature)));
+    return words;
+  endfunction
+
+  // Every channel tracks one of 36 steps of 1 dB from 20 to 55 dB-Hz, with
+  // the normal noise and no fades, and the estimate is averaged per step
+  // from the records on the stream. The host starts the averages settled,
+  // and the first epochs are not sampled, so that the loops pull in and the
+  // solver sets their gains.
+  task automatic test_cn0();
+    int warmup;
+    int epochs;
+    int settled;
+    int step_of [ANTENNAS][CHANNELS];
+    int slot_of [ANTENNAS][CHANNELS];
+    int channels [CN0_STEPS];
+    trk_tb_random slot_noise [CN0_SLOTS];
+    real deviation_i [CN0_SLOTS];
+    longint sum [2][CN0_STEPS];
+    int samples [2][CN0_STEPS];
+    real mean [CN0_STEPS];
+    bit complete;
+    real drift;
+    real drift_sum;
+    real drift_worst;
+    int drift_step;
+    string drift_text;
+    real error_25;
+    real error_30;
+    real rise;
+    warmup = 20;
+    epochs = 60;
+    settled = 1;
+    void'($value$plusargs("cn0_warmup=%d", warmup));
+    void'($value$plusargs("cn0_epochs=%d", epochs));
+    void'($value$plusargs("cn0_settled=%d", settled));
+    bring_up(6000, 10);
+
+    // Each antenna is shifted by 9 steps, so that every step has 14 or 15
+    // channels on all four antennas and in both band groups.
+    foreach (channels[s])
+      channels[s] = 0;
+    for (int c = 0; c < CHANNELS; c++)
+      for (int a = 0; a < ANTENNAS; a++) begin
+        step_of[a][c] = (c + 9 * a) % CN0_STEPS;
+        slot_of[a][c] = channels[step_of[a][c]];
+        channels[step_of[a][c]]++;
+      end
+
+    // The k-th channel of every step gets the same noise and data bits and
+    // the same start deviations, so that the steps differ by their C/N0
+    // alone and the differences between them carry little noise. The Q
+    // averages of a step start at evenly spaced quantiles of their settled
+    // distribution and the M averages at random draws from theirs.
+    for (int k = 0; k < CN0_SLOTS; k++) begin
+      slot_noise[k] = new((64'(seed) << 32) ^ (64'(k + 1) * 64'h9E37_79B9_7F4A_7C15));
+      deviation_i[k] = plan.gauss();
+    end
+    for (int c = 0; c < CHANNELS; c++)
+      for (int a = 0; a < ANTENNAS; a++) begin
+        logic [191:0] words;
+        real hz;
+        real hz_per_s;
+        real deviation_q;
+        hz = 8000.0 * (plan.uniform() - 0.5);
+        hz_per_s = 0.6 * (plan.uniform() - 0.5);
+        deviation_q = normal_quantile((real'(slot_of[a][c]) + 0.5) / real'(channels[step_of[a][c]]));
+        u_cor.signal[a][c].start(u_cor.rng, u_cor.band_of(c), real'(CN0_LOW + step_of[a][c]), hz, hz_per_s,
+                                 u_cor.epoch_number);
+        u_cor.signal[a][c].noise_source = slot_noise[slot_of[a][c]];
+
+        // The replica starts exactly on the signal. An acquisition error
+        // would leave a transient in the averages, and the code loop, about
+        // 1 Hz wide, would take longer than the run to remove it.
+        u_cor.signal[a][c].replica_phase = u_cor.signal[a][c].carrier_phase;
+        u_cor.signal[a][c].code_error = 0.0;
+        words = settled != 0 ? settled_words(a, c, deviation_i[slot_of[a][c]], deviation_q) : start_words(a, c);
+        host_write_state(a, c, words);
+        u_sb.start_channel(a, c, words);
+      end
+
+    // sampled epochs in two halves
+    $display("note: C/N0 averages %s, %0d epochs before sampling, %0d sampled", settled != 0 ?
+             "started at their settled values" : "started at zero", warmup, epochs);
+    u_cor.run_epochs(warmup);
+    u_sb.cn0_part = 0;
+    u_cor.run_epochs(epochs / 2);
+    u_sb.cn0_part = 1;
+    u_cor.run_epochs(epochs - epochs / 2);
+    drain(200);
+    u_sb.cn0_part = -1;
+    expect_stream_complete();
+    check_drops();
+
+    // per step
+    for (int part = 0; part < 2; part++)
+      for (int s = 0; s < CN0_STEPS; s++) begin
+        sum[part][s] = 0;
+        samples[part][s] = 0;
+      end
+    for (int a = 0; a < ANTENNAS; a++)
+      for (int c = 0; c < CHANNELS; c++)
+        for (int part = 0; part < 2; part++) begin
+          sum[part][step_of[a][c]] += u_sb.cn0_sum[part][a][c];
+          samples[part][step_of[a][c]] += u_sb.cn0_samples[part][a][c];
+        end
+    complete = 1;
+    drift_sum = 0.0;
+    drift_worst = 0.0;
+    drift_step = 0;
+    $display("note: C/N0 estimate per step, from the records on the stream");
+    $display("note:   true (dB-Hz)   estimate (dB-Hz)   error (dB)   samples");
+    for (int s = 0; s < CN0_STEPS; s++) begin
+      if (samples[0][s] == 0 || samples[1][s] == 0) begin
+        fail($sformatf("no C/N0 estimate on the stream for %0d dB-Hz in one half of the sampled epochs", CN0_LOW + s));
+        complete = 0;
+        mean[s] = 0.0;
+        continue;
+      end
+      mean[s] = real'(sum[0][s] + sum[1][s]) / real'(samples[0][s] + samples[1][s]) / 4.0;
+      drift = (real'(sum[1][s]) / real'(samples[1][s]) - real'(sum[0][s]) / real'(samples[0][s])) / 4.0;
+      drift_sum += drift;
+      if ((drift < 0.0 ? -drift : drift) > (drift_worst < 0.0 ? -drift_worst : drift_worst)) begin
+        drift_worst = drift;
+        drift_step = CN0_LOW + s;
+      end
+      $display("note:   %14d   %16.2f   %10.2f   %7d", CN0_LOW + s, mean[s], mean[s] - real'(CN0_LOW + s),
+               samples[0][s] + samples[1][s]);
+    end
+    if (!complete)
+      return;
+    drift_text = $sformatf("%0.3f dB on average, at most %0.3f dB at %0d dB-Hz", drift_sum / real'(CN0_STEPS), drift_worst,
+                           drift_step);
+    $display("note: from the first half of the sampled epochs to the second the estimate moved by %s", drift_text);
+
+    // figures, judged by sign-off
+    error_25 = 0.0;
+    error_30 = 0.0;
+    rise = 0.0;
+    for (int s = 0; s < CN0_STEPS; s++) begin
+      real error;
+      error = mean[s] - real'(CN0_LOW + s);
+      if (error < 0.0)
+        error = -error;
+      if (CN0_LOW + s >= 25 && error > error_25)
+        error_25 = error;
+      if (CN0_LOW + s >= 30 && error > error_30)
+        error_30 = error;
+    end
+    for (int s = 0; s < 5; s++)
+      if (s == 0 || mean[s + 1] - mean[s] < rise)
+        rise = mean[s + 1] - mean[s];
+    $display("FIGURE cn0_error_max_db_25_55 %0.3f", error_25);
+    $display("FIGURE cn0_error_max_db_30_55 %0.3f", error_30);
+    $display("FIGURE cn0_rise_min_db_20_25 %0.3f", rise);
+  endtask
+
   // The reference models take their tables from the loop package, so the
   // package is held to the loop specification first.
   task automatic check_constants();
@@ -1509,6 +1698,7 @@ module trk_bank_tb;
       "stall": test_stall();
       "protocol": test_protocol();
       "decimation": test_decimation();
+      "cn0": test_cn0();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff --git a/tb/trk_tb_pkg.sv b/tb/trk_tb_pkg.sv
index 5af9368..654f5f4 100644
--- a/tb/trk_tb_pkg.sv
+++ b/tb/trk_tb_pkg.sv
@@ -26,6 +26,9 @@ package trk_tb_pkg;
   localparam logic [1:0]  PACKET_OBS = 2'b01;
   localparam logic [1:0]  PACKET_S4 = 2'b10;
 
+  // NOISE BANDWIDTH OF THE DISCRETE CARRIER LOOP BY GAIN INDEX, HZ
+  localparam real SPEC_LOOP_BANDWIDTH [8] = '{5.04, 6.57, 8.62, 11.20, 14.32, 18.54, 23.89, 31.53};
+
   // GAIN TABLE OF THE LOOP SPECIFICATION, {word1, word0} by index
   localparam logic [63:0] SPEC_GAINS [8] = '{
     64'h0116_0831_1F54_05DB, 64'h0263_0831_28BA_09E6, 64'h0556_1062_3541_10ED, 64'h0B90_1062_44EB_1C59,
@@ -86,6 +89,50 @@ package trk_tb_pkg;
     endfunction
   endclass
 
+  // EXPECTED MAGNITUDES
+  // erf after Abramowitz and Stegun 7.1.26, within 1.5e-7.
+  function automatic real erf(real x);
+    real magnitude;
+    real t;
+    real tail;
+    magnitude = x < 0.0 ? -x : x;
+    t = 1.0 / (1.0 + 0.3275911 * magnitude);
+    tail = t * (0.254829592 + t * (-0.284496736 + t * (1.421413741 + t * (-1.453152027 + t * 1.061405429))));
+    tail = tail * $exp(-magnitude * magnitude);
+    return x < 0.0 ? tail - 1.0 : 1.0 - tail;
+  endfunction
+
+  // Mean of |mean + n| for Gaussian noise n of standard deviation sigma.
+  function automatic real mean_magnitude(real mean, real sigma);
+    real ratio;
+    ratio = mean / sigma;
+    return sigma * $sqrt(2.0 / PI) * $exp(-0.5 * ratio * ratio) + mean * erf(ratio / $sqrt(2.0));
+  endfunction
+
+  // Standard deviation of |mean + n|.
+  function automatic real magnitude_deviation(real mean, real sigma);
+    real average;
+    average = mean_magnitude(mean, sigma);
+    return $sqrt(mean * mean + sigma * sigma - average * average);
+  endfunction
+
+  // Quantile of the standard normal distribution, by bisection.
+  function automatic real normal_quantile(real p);
+    real low;
+    real high;
+    real middle;
+    low = -8.0;
+    high = 8.0;
+    for (int n = 0; n < 60; n++) begin
+      middle = 0.5 * (low + high);
+      if (0.5 * (1.0 + erf(middle / $sqrt(2.0))) < p)
+        low = middle;
+      else
+        high = middle;
+    end
+    return 0.5 * (low + high);
+  endfunction
+
   // SIMULATED SIGNAL OF ONE CHANNEL
   // Phases in cycles, frequencies in cycles per epoch, code in chips.
   class trk_tb_signal;
@@ -108,6 +155,7 @@ package trk_tb_pkg;
     real phase_scint_state;
     real amplitude_now;
     int start_epoch;      // NCO words of this epoch predate the start values
+    trk_tb_random noise_source;  // own source of noise and data, or null for the correlator's
 
     function new();
       cn0_dbhz = 0.0;
@@ -129,6 +177,7 @@ package trk_tb_pkg;
       phase_scint_state = 0.0;
       amplitude_now = 0.0;
       start_epoch = -1;
+      noise_source = null;
     endfunction
 
     // Start values as the acquisition would give them: the replica starts on
@@ -154,6 +203,11 @@ package trk_tb_pkg;
       data_sign = 1;
     endfunction
 
+    // Prompt amplitude of an epoch in LSB, without fade or losses.
+    static function real amplitude_of(real dbhz);
+      return NOISE_SIGMA * $sqrt(2.0 * (10.0 ** (dbhz / 10.0)) * 0.001);
+    endfunction
+
     static function logic [31:0] carrier_word(real freq);
       return 32'(longint'(freq / CARR_UNIT));
     endfunction
@@ -191,14 +245,16 @@ package trk_tb_pkg;
       real coherence;
       real angle;
       real fade;
-      if (data_on && ((epoch - bit_offset) % 20 == 0) && rng.below(2) == 1)
+      trk_tb_random source;
+      source = noise_source != null ? noise_source : rng;
+      if (data_on && ((epoch - bit_offset) % 20 == 0) && source.below(2) == 1)
         data_sign = -data_sign;
-      fade_state = 0.8 * fade_state + 0.6 * rng.gauss();
+      fade_state = 0.8 * fade_state + 0.6 * source.gauss();
       fade = 1.0 + fade_depth * fade_state;
       if (fade < 0.05)
         fade = 0.05;
-      phase_scint_state = 0.8 * phase_scint_state + 0.6 * phase_scint * rng.gauss();
-      amplitude = NOISE_SIGMA * $sqrt(2.0 * (10.0 ** (cn0_dbhz / 10.0)) * 0.001) * fade;
+      phase_scint_state = 0.8 * phase_scint_state + 0.6 * phase_scint * source.gauss();
+      amplitude = amplitude_of(cn0_dbhz) * fade;
       amplitude_now = amplitude;
       offset = doppler + 0.5 * doppler_rate - replica_freq;
       residual = carrier_phase + 0.5 * (doppler + 0.5 * doppler_rate) - (replica_phase + 0.5 * replica_freq)
@@ -206,12 +262,12 @@ package trk_tb_pkg;
       coherence = (offset > 1.0e-6 || offset < -1.0e-6) ? $sin(PI * offset) / (PI * offset) : 1.0;
       amplitude = amplitude * coherence * real'(data_sign);
       angle = 2.0 * PI * residual;
-      dump.pi = to_dump(amplitude * correlation(code_error) * $cos(angle) + NOISE_SIGMA * rng.gauss());
-      dump.pq = to_dump(amplitude * correlation(code_error) * $sin(angle) + NOISE_SIGMA * rng.gauss());
-      dump.ei = to_dump(amplitude * correlation(code_error - 0.5) * $cos(angle) + NOISE_SIGMA * rng.gauss());
-      dump.eq = to_dump(amplitude * correlation(code_error - 0.5) * $sin(angle) + NOISE_SIGMA * rng.gauss());
-      dump.li = to_dump(amplitude * correlation(code_error + 0.5) * $cos(angle) + NOISE_SIGMA * rng.gauss());
-      dump.lq = to_dump(amplitude * correlation(code_error + 0.5) * $sin(angle) + NOISE_SIGMA * rng.gauss());
+      dump.pi = to_dump(amplitude * correlation(code_error) * $cos(angle) + NOISE_SIGMA * source.gauss());
+      dump.pq = to_dump(amplitude * correlation(code_error) * $sin(angle) + NOISE_SIGMA * source.gauss());
+      dump.ei = to_dump(amplitude * correlation(code_error - 0.5) * $cos(angle) + NOISE_SIGMA * source.gauss());
+      dump.eq = to_dump(amplitude * correlation(code_error - 0.5) * $sin(angle) + NOISE_SIGMA * source.gauss());
+      dump.li = to_dump(amplitude * correlation(code_error + 0.5) * $cos(angle) + NOISE_SIGMA * source.gauss());
+      dump.lq = to_dump(amplitude * correlation(code_error + 0.5) * $sin(angle) + NOISE_SIGMA * source.gauss());
       advance();
       return dump;
     endfunction
diff --git a/tb/trk_tb_scoreboard.sv b/tb/trk_tb_scoreboard.sv
index bd4a4ee..e04f91c 100644
--- a/tb/trk_tb_scoreboard.sv
+++ b/tb/trk_tb_scoreboard.sv
@@ -98,6 +98,13 @@ module trk_tb_scoreboard
   longint      last_nco_cycle [ANTENNAS];
   longint      cycle;
 
+  // C/N0 ESTIMATES FROM THE STREAM
+  // Summed per channel from the observation packets on the stream, while
+  // cn0_part names the half of the sampled epochs.
+  int          cn0_part;
+  longint      cn0_sum [2][ANTENNAS][CHANNELS];
+  int          cn0_samples [2][ANTENNAS][CHANNELS];
+
   function void error(string text);
     errors++;
     if (errors <= 20)
@@ -161,8 +168,15 @@ module trk_tb_scoreboard
     max_latency = 0;
     max_return = 0;
     cycle = 0;
-    for (int a = 0; a < ANTENNAS; a++)
+    cn0_part = -1;
+    for (int a = 0; a < ANTENNAS; a++) begin
       last_nco_cycle[a] = -1;
+      for (int c = 0; c < CHANNELS; c++)
+        for (int part = 0; part < 2; part++) begin
+          cn0_sum[part][a][c] = 0;
+          cn0_samples[part][a][c] = 0;
+        end
+    end
     reset_model();
   end
 
@@ -513,6 +527,10 @@ module trk_tb_scoreboard
     if (observation(a, record_queue[a][0].record) != {beat1, beat0})
       error($sformatf("observation packet antenna %0d channel %0d seq %0d: got %h_%h, expected %h",
                       a, beat0[59:53], beat0[52:45], beat1, beat0, observation(a, record_queue[a][0].record)));
+    if (cn0_part == 0 || cn0_part == 1) begin
+      cn0_sum[cn0_part][a][beat0[59:53]] += longint'(beat0[40:33]);
+      cn0_samples[cn0_part][a][beat0[59:53]]++;
+    end
     void'(record_queue[a].pop_front());
     records_checked++;
   endfunction
