diff --git a/doc/verification.rst b/doc/verification.rst
index 94b07c1..587796f 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -237,11 +237,113 @@ which the return figure reflects.
        Every S4 packet bit for bit.
      - R2, R3, S1 (bit-exact part)
      - 12.0
+   * - ``cn0``
+     - All 512 channels in 36 steps of 1 dB from 20 to 55 dB-Hz without
+       fades, 72 channels per step from 20 to 22 dB-Hz, 36 from 23 to 25, 8
+       from 26 to 29 and 6 above. Five segments, each of which starts every
+       channel again with its C/N0 averages at settled values, runs 20
+       epochs of 1,000 cycles and samples the next 60. The first segment
+       only measures the settled values. Prints each step's mean estimate
+       with its standard error, and the four C/N0 figures below.
+     - 
+     - 14.0
    * - all
      - 
      - 
      - 34.0
 
+C/N0 run
+~~~~~~~~
+
+The ``cn0`` run measures the mean C/N0 estimate at each step of the true
+C/N0. One channel's estimate moves slowly, because M and Q average over 128
+epochs, and below 26 dB-Hz it spreads over several dB, so a plain mean over
+a short run is noisy. We make each step's mean precise in four ways:
+
+- The weak steps get most of the channels.
+- Every channel is started again for each segment, with the replica on the
+  signal and M and Q at their settled means plus offsets drawn from their
+  settled spread. A segment gives one independent sample per channel while
+  the loop is still in lock. The offsets of a step form a Latin hypercube.
+- The settled means come from the first segment, which is not sampled. It
+  starts from means worked out from the loops' noise bandwidths and records
+  the mean magnitudes that the prompts without noise give. Below 23 dB-Hz
+  the worked-out means put M / Q up to 0.34 dB low, and with the first
+  correction of the estimate the run read 2.6 dB low at 20 dB-Hz with
+  them, because the start values still make up most of M and Q in the
+  sampled epochs.
+- For each channel the bench averages its prompt magnitudes less their
+  expected values for the prompts without noise, for I and for Q, starting
+  from the offsets. These deviations have a mean of exactly zero whatever
+  the loop does. A step's mean is the intercept of a least-squares fit of
+  its channels' mean estimates to their mean deviations, and the fit's
+  residuals give its standard error. Each deviation also carries the
+  offset of the channel's start value from the step's mean over all
+  segments, times the share of the start value left in the sampled
+  epochs, so that the error of the means from the earlier segments stays
+  out of the step's mean.
+
+From 30 dB-Hz up the fit removes most of the noise (a standard error of
+0.008 to 0.041 dB against about 0.09 dB for the plain mean). Below 23 dB-Hz
+the loop's phase error, which the deviations do not see, leaves most of it.
+
+The run took 14.0 s alone in Verilator on the RTL of release 1.0
+(14.1 s on the first correction) and less than 4.5 ms of simulated time,
+within the watchdog of 5 ms. It is not in the run list of ``design.json``,
+which holds the twelve runs that sign-off takes, and those twelve gave the
+same logs with this bench as with that of release 1.0. It was run in
+Verilator only, and not on the netlists. It simulates about as many cycles
+as the ``decimation`` run with all 512 channels tracking instead of 48, so
+we expect it to take about twice as long as that run on the netlists, as
+it does on RTL.
+
+The figures below are for seeds 1 to 6 on the RTL of release 1.0 and on the
+first correction of the estimate, each built as ``tests/bench_run.sh``
+builds the bench.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 34 22 22 22
+
+   * - figure
+     - goal
+     - release 1.0
+     - first correction
+   * - ``cn0_error_max_db_25_55``
+     - at most 1.0
+     - 2.48 to 2.50
+     - 0.43 to 0.50
+   * - ``cn0_error_max_db_30_55``
+     - at most 0.3
+     - 0.43 to 0.50
+     - 0.43 to 0.50
+   * - ``cn0_rise_min_db_20_25``
+     - at least 0.05
+     - 0.22 to 0.25
+     - 0.88 to 0.98
+   * - ``cn0_error_se_max_db``
+     - 
+     - 0.017 to 0.020
+     - 0.162 to 0.182
+
+Release 1.0 reads 25.8 dB-Hz for a true 20 dB-Hz and 27.5 dB-Hz for
+25 dB-Hz. The first correction reads 17.9, 19.7 and 21.3 dB-Hz for 20,
+21 and 22 dB-Hz, and 24.9 dB-Hz for 25 dB-Hz. Both designs give the same
+estimates from 30 dB-Hz up, with errors between -0.46 dB (at 54 dB-Hz)
+and +0.24 dB (at 33 dB-Hz). The largest error from 25 dB-Hz up on the
+first correction is that at 54 dB-Hz.
+
+Over the six seeds a step's mean moved by about 1.3 times the standard
+error that the run prints (median over the steps), so the printed figure
+is somewhat low. Part of each step's error is common to all its channels,
+such as the error of the settled means, and the fit's residuals do not
+see it. With the first correction the mean at 20 dB-Hz moved by 0.26 dB
+(one standard deviation) against a printed 0.16 to 0.18 dB, and from
+30 dB-Hz up by at most 0.03 dB.
+
+The run fails when a channel gets no estimate in a segment
+(``+cn0_epochs=0``) and when no segment is sampled (``+cn0_segments=0``).
+
 Five faults seeded into a scratch copy of the RTL were each caught by several
 runs: a CORDIC angle constant, the 560-cycle busy window, the S4 window reset
 value, the slip and restart flags swapped in the packer, and the decimation
@@ -413,6 +515,18 @@ Known misses and weaknesses
 - Slips are an error only in the ``rate`` run. Elsewhere they are counted,
   because the C/N0 estimate reads high in the first epochs after a start and
   weak channels then flag occasional slips.
+- The ``cn0`` run measures the estimate in lock, from 20 to 80 epochs after
+  a start. Below about 27 dB-Hz the loops lose lock over several hundred
+  epochs, and a track of that length would read differently there.
+- The ``cn0`` run takes its settled means from the loops' behaviour in its
+  first segment, and it checks them only by the drift that it prints
+  between the two halves of the sampled epochs. Its start values assume
+  the C/N0 state of :doc:`loop` (M and Q in words 4 and 5), and a change
+  of that state needs new ones.
+- The ``cn0`` run's standard errors leave out errors common to the
+  channels of a step, and over six seeds they read about 1.3 times too
+  low. The k-th channel of every step carries the same noise, so the
+  errors of neighbouring steps are correlated.
 
 Switching test
 --------------
diff --git a/tb/trk_bank_tb.sv b/tb/trk_bank_tb.sv
index c3ed997..8bf88be 100644
--- a/tb/trk_bank_tb.sv
+++ b/tb/trk_bank_tb.sv
@@ -1479,6 +1479,469 @@ module trk_bank_tb;
       fail($sformatf("only %0d S4 packets, expected one per channel", s4_seen));
   endtask
 
+  // C/N0 STEPS
+  localparam int CN0_LOW = 20;           // dB-Hz
+  localparam int CN0_STEPS = 36;
+  localparam int CN0_SLOTS = 72;         // channels of a step, at most
+
+  // Below 26 dB-Hz a channel's estimate varies by several dB, against 0.5 dB
+  // from 30 dB-Hz up, so the weak steps get most of the 512 channels.
+  function automatic int cn0_channels(int step);
+    if (CN0_LOW + step < 23)
+      return 72;
+    if (CN0_LOW + step < 26)
+      return 36;
+    if (CN0_LOW + step < 30)
+      return 8;
+    return 6;
+  endfunction
+
+  // Settled means of the prompt magnitudes as modelled. The loop's phase
+  // error phi, of variance Bn / (C/N0) (1 + 1 / (2 T C/N0)) for the noise
+  // bandwidth Bn of the solver's gains, moves signal from I into Q, so the
+  // means are averaged over phi by a midpoint rule across 5 standard
+  // deviations. Below 23 dB-Hz it puts M / Q up to 0.34 dB below what the
+  // loops give, so the run starts from it only in its first segment.
+  task automatic model_magnitudes(real dbhz, output real in_phase, output real quadrature);
+    real ratio;
+    real bandwidth;
+    real jitter;
+    real amplitude;
+    real weight_sum;
+    ratio = 10.0 ** (dbhz / 10.0);
+    bandwidth = SPEC_LOOP_BANDWIDTH[trk_s4_model::bandwidth_index(8'(int'(4.0 * dbhz)), 16'd0)];
+    jitter = $sqrt(bandwidth / ratio * (1.0 + 1.0 / (0.002 * ratio)));
+    amplitude = trk_tb_signal::amplitude_of(dbhz);
+    weight_sum = 0.0;
+    in_phase = 0.0;
+    quadrature = 0.0;
+    for (int k = -20; k <= 20; k++) begin
+      real phi;
+      real weight;
+      phi = 0.25 * real'(k) * jitter;
+      weight = $exp(-0.03125 * real'(k * k));
+      weight_sum += weight;
+      in_phase += weight * mean_magnitude(amplitude * $cos(phi), NOISE_SIGMA);
+      quadrature += weight * mean_magnitude(amplitude * $sin(phi), NOISE_SIGMA);
+    end
+    in_phase /= weight_sum;
+    quadrature /= weight_sum;
+  endtask
+
+  // Start values with M and Q at the given mean magnitudes (x128) plus the
+  // given numbers of standard deviations.
+  // M and Q add |x|', one less than |x| for a negative dump, and take off
+  // M >> 7, which truncates by 0.5 on average. Data bits make the dumps
+  // negative half of the time, so both settle at 128 E|x| within 0.5.
+  // An average over 128 epochs varies by 128 / sqrt(255) = 8.02 times one
+  // magnitude. The signal keeps the offsets as the first values of its
+  // deviations.
+  function automatic logic [191:0] settled_words(int a, int c, real deviations_i, real deviations_q, real in_phase,
+                                                 real quadrature);
+    logic [191:0] words;
+    real offset_i;
+    real offset_q;
+    offset_i = 8.02 * deviations_i * magnitude_deviation(in_phase, NOISE_SIGMA);
+    offset_q = 8.02 * deviations_q * magnitude_deviation(0.0, NOISE_SIGMA);
+    u_cor.signal[a][c].deviation_i = offset_i;
+    u_cor.signal[a][c].deviation_q = offset_q;
+    words = start_words(a, c);
+    words[151:128] = 24'(longint'(128.0 * in_phase + offset_i));
+    words[183:160] = 24'(longint'(128.0 * quadrature + offset_q));
+    return words;
+  endfunction
+
+  // Every channel tracks one of 36 steps of 1 dB from 20 to 55 dB-Hz, with
+  // the normal noise and no fades, and the estimate is averaged per step
+  // from the records on the stream. The host starts the averages settled,
+  // and the first epochs after a start are not sampled, so that the loops
+  // pull in and the solver sets their gains.
+  // A channel's averages hold it for about 255 epochs, so a long window
+  // gives few independent samples, and below 26 dB-Hz the loops drift out
+  // of lock within a few hundred epochs. The run therefore starts every
+  // channel again for each of several short segments, with new start
+  // offsets, and each segment gives an independent sample in lock.
+  // A first segment, which is not sampled, measures each step's mean
+  // magnitudes for the prompts without noise, and the later segments start
+  // M and Q at those means, so that the window sees no decay of the start
+  // values.
+  task automatic test_cn0();
+    int warmup;
+    int epochs;
+    int segments;
+    int settled;
+    int step_of [ANTENNAS][CHANNELS];
+    int slot_of [ANTENNAS][CHANNELS];
+    int channels [CN0_STEPS];
+    int credit [CN0_STEPS];
+    trk_tb_random slot_noise [CN0_SLOTS];
+    real deviations_i [CN0_STEPS][CN0_SLOTS];
+    real deviations_q [CN0_STEPS][CN0_SLOTS];
+    real expected_i [CN0_STEPS];
+    real expected_q [CN0_STEPS];
+    int expected_count [CN0_STEPS];
+    real model_ratio [CN0_STEPS];
+    real start_i [ANTENNAS][CHANNELS];
+    real start_q [ANTENNAS][CHANNELS];
+    real start_error;
+    int start_error_step;
+    int channel_step [$];
+    real channel_mean [$];
+    real channel_i [$];
+    real channel_q [$];
+    real channel_weight [$];
+    real channel_start_i [$];
+    real channel_start_q [$];
+    longint sum [2][CN0_STEPS];
+    int samples [2][CN0_STEPS];
+    real mean [CN0_STEPS];
+    real error_se [CN0_STEPS];
+    real drift;
+    real drift_sum;
+    real drift_worst;
+    int drift_step;
+    string drift_text;
+    real error_25;
+    real error_30;
+    real rise;
+    real se_worst;
+    warmup = 20;
+    epochs = 60;
+    segments = 4;
+    settled = 1;
+    void'($value$plusargs("cn0_warmup=%d", warmup));
+    void'($value$plusargs("cn0_epochs=%d", epochs));
+    void'($value$plusargs("cn0_segments=%d", segments));
+    void'($value$plusargs("cn0_settled=%d", settled));
+    bring_up(6000, 10);
+
+    // Channels go to the steps by smooth weighted round robin, antenna by
+    // antenna, with each antenna's channels turned by its number so that a
+    // step's channels fall in both band groups.
+    foreach (channels[s]) begin
+      channels[s] = 0;
+      credit[s] = 0;
+      expected_i[s] = 0.0;
+      expected_q[s] = 0.0;
+      expected_count[s] = 0;
+      for (int part = 0; part < 2; part++) begin
+        sum[part][s] = 0;
+        samples[part][s] = 0;
+      end
+    end
+    for (int position = 0; position < ANTENNAS * CHANNELS; position++) begin
+      int a;
+      int c;
+      int pick;
+      a = position / CHANNELS;
+      c = (position + a) % CHANNELS;
+      pick = 0;
+      for (int s = 0; s < CN0_STEPS; s++) begin
+        credit[s] += cn0_channels(s);
+        if (credit[s] > credit[pick])
+          pick = s;
+      end
+      credit[pick] -= ANTENNAS * CHANNELS;
+      step_of[a][c] = pick;
+      slot_of[a][c] = channels[pick];
+      channels[pick]++;
+    end
+    for (int s = 0; s < CN0_STEPS; s++)
+      if (channels[s] != cn0_channels(s))
+        fail($sformatf("%0d channels at %0d dB-Hz, expected %0d", channels[s], CN0_LOW + s, cn0_channels(s)));
+
+    // The k-th channel of every step gets the same noise and data bits, so
+    // that the steps differ by their C/N0 alone.
+    for (int k = 0; k < CN0_SLOTS; k++)
+      slot_noise[k] = new((64'(seed) << 32) ^ (64'(k + 1) * 64'h9E37_79B9_7F4A_7C15));
+    $display("note: C/N0 averages %s, %0d segments after the first of %0d epochs before sampling and %0d sampled",
+             settled != 0 ? "started at their settled values" : "started at zero", segments, warmup, epochs);
+
+    for (int segment = 0; segment <= segments; segment++) begin
+
+      // The start offsets of a step form a Latin hypercube over the settled
+      // distributions of M and Q, each channel taking one quantile band of
+      // both in random pairs.
+      for (int s = 0; s < CN0_STEPS; s++) begin
+        int band_i [$];
+        int band_q [$];
+        for (int k = 0; k < channels[s]; k++) begin
+          band_i.push_back(k);
+          band_q.push_back(k);
+        end
+        for (int k = channels[s] - 1; k > 0; k--) begin
+          int j;
+          int swap;
+          j = plan.below(k + 1);
+          swap = band_i[k];
+          band_i[k] = band_i[j];
+          band_i[j] = swap;
+          j = plan.below(k + 1);
+          swap = band_q[k];
+          band_q[k] = band_q[j];
+          band_q[j] = swap;
+        end
+        for (int k = 0; k < channels[s]; k++) begin
+          deviations_i[s][k] = normal_quantile((real'(band_i[k]) + plan.uniform()) / real'(channels[s]));
+          deviations_q[s][k] = normal_quantile((real'(band_q[k]) + plan.uniform()) / real'(channels[s]));
+        end
+      end
+
+      // channel starts
+      for (int c = 0; c < CHANNELS; c++)
+        for (int a = 0; a < ANTENNAS; a++) begin
+          logic [191:0] words;
+          real hz;
+          real hz_per_s;
+          real in_phase;
+          real quadrature;
+          int s;
+          s = step_of[a][c];
+          hz = 8000.0 * (plan.uniform() - 0.5);
+          hz_per_s = 0.6 * (plan.uniform() - 0.5);
+          u_cor.signal[a][c].start(u_cor.rng, u_cor.band_of(c), real'(CN0_LOW + step_of[a][c]), hz, hz_per_s,
+                                   u_cor.epoch_number);
+          u_cor.signal[a][c].noise_source = slot_noise[slot_of[a][c]];
+          u_cor.signal[a][c].deviation_i = 0.0;
+          u_cor.signal[a][c].deviation_q = 0.0;
+          u_cor.signal[a][c].expected_sum_i = 0.0;
+          u_cor.signal[a][c].expected_sum_q = 0.0;
+          u_cor.signal[a][c].expected_count = 0;
+          u_cor.signal[a][c].start_weight = 1.0;
+
+          // The replica starts exactly on the signal. An acquisition error
+          // would leave a transient in the averages, and the code loop,
+          // about 1 Hz wide, would take longer than the run to remove it.
+          u_cor.signal[a][c].replica_phase = u_cor.signal[a][c].carrier_phase;
+          u_cor.signal[a][c].code_error = 0.0;
+          if (expected_count[s] != 0) begin
+            in_phase = expected_i[s] / real'(expected_count[s]);
+            quadrature = expected_q[s] / real'(expected_count[s]);
+          end else begin
+            model_magnitudes(real'(CN0_LOW + s), in_phase, quadrature);
+            model_ratio[s] = in_phase / quadrature;
+          end
+          start_i[a][c] = settled != 0 ? 128.0 * in_phase : 0.0;
+          start_q[a][c] = settled != 0 ? 128.0 * quadrature : 0.0;
+          words = settled != 0 ? settled_words(a, c, deviations_i[s][slot_of[a][c]], deviations_q[s][slot_of[a][c]],
+                                               in_phase, quadrature)
+                               : start_words(a, c);
+          host_write_state(a, c, words);
+          u_sb.start_channel(a, c, words);
+        end
+
+      // sampled epochs in two halves
+      u_cor.run_epochs(warmup);
+      for (int a = 0; a < ANTENNAS; a++)
+        for (int c = 0; c < CHANNELS; c++) begin
+          u_cor.signal[a][c].deviation_sum_i = 0.0;
+          u_cor.signal[a][c].deviation_sum_q = 0.0;
+          u_cor.signal[a][c].deviation_count = 0;
+          u_cor.signal[a][c].start_weight_sum = 0.0;
+          u_cor.signal[a][c].sampling = 1;
+          for (int part = 0; part < 2; part++) begin
+            u_sb.cn0_sum[part][a][c] = 0;
+            u_sb.cn0_samples[part][a][c] = 0;
+          end
+        end
+      u_sb.cn0_part = 0;
+      u_cor.run_epochs(epochs / 2);
+      u_sb.cn0_part = 1;
+      u_cor.run_epochs(epochs - epochs / 2);
+      for (int a = 0; a < ANTENNAS; a++)
+        for (int c = 0; c < CHANNELS; c++)
+          u_cor.signal[a][c].sampling = 0;
+      drain(200);
+      u_sb.cn0_part = -1;
+
+      // per channel
+      for (int a = 0; a < ANTENNAS; a++)
+        for (int c = 0; c < CHANNELS; c++) begin
+          expected_i[step_of[a][c]] += u_cor.signal[a][c].expected_sum_i;
+          expected_q[step_of[a][c]] += u_cor.signal[a][c].expected_sum_q;
+          expected_count[step_of[a][c]] += u_cor.signal[a][c].expected_count;
+        end
+      if (segment == 0) begin
+        start_error = 0.0;
+        start_error_step = 0;
+        for (int s = 0; s < CN0_STEPS; s++) begin
+          real error;
+          if (expected_count[s] == 0) begin
+            fail($sformatf("no dumps at %0d dB-Hz in the first segment", CN0_LOW + s));
+            return;
+          end
+          error = 20.0 * $log10(model_ratio[s] * expected_q[s] / expected_i[s]);
+          if ((error < 0.0 ? -error : error) > (start_error < 0.0 ? -start_error : start_error)) begin
+            start_error = error;
+            start_error_step = CN0_LOW + s;
+          end
+        end
+        $display("note: the modelled start values put M / Q off the first segment's means by up to %0.3f dB, at %0d dB-Hz",
+                 start_error, start_error_step);
+        continue;
+      end
+      for (int a = 0; a < ANTENNAS; a++)
+        for (int c = 0; c < CHANNELS; c++) begin
+          trk_tb_signal signal;
+          int s;
+          signal = u_cor.signal[a][c];
+          s = step_of[a][c];
+          if (u_sb.cn0_samples[0][a][c] == 0 || u_sb.cn0_samples[1][a][c] == 0 || signal.deviation_count == 0) begin
+            fail($sformatf("no C/N0 estimate on the stream for antenna %0d channel %0d in one half of segment %0d", a,
+                           c, segment));
+            return;
+          end
+          channel_step.push_back(s);
+          channel_mean.push_back(real'(u_sb.cn0_sum[0][a][c] + u_sb.cn0_sum[1][a][c])
+                                 / real'(u_sb.cn0_samples[0][a][c] + u_sb.cn0_samples[1][a][c]) / 4.0);
+          channel_i.push_back(signal.deviation_sum_i / real'(signal.deviation_count));
+          channel_q.push_back(signal.deviation_sum_q / real'(signal.deviation_count));
+          channel_weight.push_back(signal.start_weight_sum / real'(signal.deviation_count));
+          channel_start_i.push_back(start_i[a][c]);
+          channel_start_q.push_back(start_q[a][c]);
+          for (int part = 0; part < 2; part++) begin
+            sum[part][s] += u_sb.cn0_sum[part][a][c];
+            samples[part][s] += u_sb.cn0_samples[part][a][c];
+          end
+        end
+    end
+    expect_stream_complete();
+    check_drops();
+    if (segments < 1) begin
+      fail("no C/N0 segment run");
+      return;
+    end
+
+    // A step's mean is the intercept of a least-squares fit of its channels'
+    // mean estimates to their mean deviations of M and Q, whose expected
+    // values are zero. The fit removes the part of the noise that the dumps'
+    // own noise explains, and its residuals give the standard error.
+    // The start values of a segment came from the segments before it, so
+    // each deviation also takes the start value's offset from the step's
+    // mean over all segments, times the share of it left in the window.
+    // The error of the first segment's means then stays out of the step's
+    // mean, where no residual would show it.
+    foreach (channel_mean[n]) begin
+      int s;
+      s = channel_step[n];
+      channel_i[n] += channel_weight[n] * (channel_start_i[n] - 128.0 * expected_i[s] / real'(expected_count[s]));
+      channel_q[n] += channel_weight[n] * (channel_start_q[n] - 128.0 * expected_q[s] / real'(expected_count[s]));
+    end
+    drift_sum = 0.0;
+    drift_worst = 0.0;
+    drift_step = 0;
+    $display("note: C/N0 estimate per step, from the records on the stream, fitted to the deviations of M and Q");
+    $display("note:   true (dB-Hz)   estimate (dB-Hz)   error (dB)   standard error (dB)   plain mean   its standard error   channels   samples");
+    for (int s = 0; s < CN0_STEPS; s++) begin
+      real count;
+      real average_y;
+      real average_i;
+      real average_q;
+      real s_ii;
+      real s_iq;
+      real s_qq;
+      real s_iy;
+      real s_qy;
+      real s_yy;
+      real determinant;
+      real slope_i;
+      real slope_q;
+      real residual;
+      real leverage;
+      count = 0.0;
+      average_y = 0.0;
+      average_i = 0.0;
+      average_q = 0.0;
+      foreach (channel_mean[n])
+        if (channel_step[n] == s) begin
+          count += 1.0;
+          average_y += channel_mean[n];
+          average_i += channel_i[n];
+          average_q += channel_q[n];
+        end
+      if (count < 4.0) begin
+        fail($sformatf("only %0d channel means at %0d dB-Hz", int'(count), CN0_LOW + s));
+        return;
+      end
+      average_y /= count;
+      average_i /= count;
+      average_q /= count;
+      s_ii = 0.0;
+      s_iq = 0.0;
+      s_qq = 0.0;
+      s_iy = 0.0;
+      s_qy = 0.0;
+      s_yy = 0.0;
+      foreach (channel_mean[n])
+        if (channel_step[n] == s) begin
+          real y;
+          real i;
+          real q;
+          y = channel_mean[n] - average_y;
+          i = channel_i[n] - average_i;
+          q = channel_q[n] - average_q;
+          s_ii += i * i;
+          s_iq += i * q;
+          s_qq += q * q;
+          s_iy += i * y;
+          s_qy += q * y;
+          s_yy += y * y;
+        end
+      determinant = s_ii * s_qq - s_iq * s_iq;
+      if (!(determinant > 0.0)) begin
+        fail($sformatf("deviations of M and Q at %0d dB-Hz give no fit", CN0_LOW + s));
+        return;
+      end
+      slope_i = (s_qq * s_iy - s_iq * s_qy) / determinant;
+      slope_q = (s_ii * s_qy - s_iq * s_iy) / determinant;
+      mean[s] = average_y - slope_i * average_i - slope_q * average_q;
+      residual = s_yy - slope_i * s_iy - slope_q * s_qy;
+      if (residual < 0.0)
+        residual = 0.0;
+      leverage = (s_qq * average_i * average_i - 2.0 * s_iq * average_i * average_q + s_ii * average_q * average_q)
+                 / determinant;
+      error_se[s] = $sqrt(residual / (count - 3.0) * (1.0 / count + leverage));
+
+      drift = (real'(sum[1][s]) / real'(samples[1][s]) - real'(sum[0][s]) / real'(samples[0][s])) / 4.0;
+      drift_sum += drift;
+      if ((drift < 0.0 ? -drift : drift) > (drift_worst < 0.0 ? -drift_worst : drift_worst)) begin
+        drift_worst = drift;
+        drift_step = CN0_LOW + s;
+      end
+      $display("note:   %14d   %16.2f   %10.2f   %19.3f   %10.2f   %18.3f   %8d   %7d", CN0_LOW + s, mean[s],
+               mean[s] - real'(CN0_LOW + s), error_se[s], average_y, $sqrt(s_yy / (count - 1.0) / count), channels[s],
+               samples[0][s] + samples[1][s]);
+    end
+    drift_text = $sformatf("%0.3f dB on average, at most %0.3f dB at %0d dB-Hz", drift_sum / real'(CN0_STEPS), drift_worst,
+                           drift_step);
+    $display("note: from the first half of the sampled epochs to the second the plain mean moved by %s", drift_text);
+
+    // figures, judged by sign-off
+    error_25 = 0.0;
+    error_30 = 0.0;
+    rise = 0.0;
+    se_worst = 0.0;
+    for (int s = 0; s < CN0_STEPS; s++) begin
+      real error;
+      error = mean[s] - real'(CN0_LOW + s);
+      if (error < 0.0)
+        error = -error;
+      if (CN0_LOW + s >= 25 && error > error_25)
+        error_25 = error;
+      if (CN0_LOW + s >= 30 && error > error_30)
+        error_30 = error;
+      if (error_se[s] > se_worst)
+        se_worst = error_se[s];
+    end
+    for (int s = 0; s < 5; s++)
+      if (s == 0 || mean[s + 1] - mean[s] < rise)
+        rise = mean[s + 1] - mean[s];
+    $display("FIGURE cn0_error_max_db_25_55 %0.3f", error_25);
+    $display("FIGURE cn0_error_max_db_30_55 %0.3f", error_30);
+    $display("FIGURE cn0_rise_min_db_20_25 %0.3f", rise);
+    $display("FIGURE cn0_error_se_max_db %0.3f", se_worst);
+  endtask
+
   // The reference models take their tables from the loop package, so the
   // package is held to the loop specification first.
   task automatic check_constants();
@@ -1509,6 +1972,7 @@ module trk_bank_tb;
       "stall": test_stall();
       "protocol": test_protocol();
       "decimation": test_decimation();
+      "cn0": test_cn0();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff --git a/tb/trk_tb_pkg.sv b/tb/trk_tb_pkg.sv
index 5af9368..4c44e1e 100644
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
@@ -108,6 +155,18 @@ package trk_tb_pkg;
     real phase_scint_state;
     real amplitude_now;
     int start_epoch;      // NCO words of this epoch predate the start values
+    trk_tb_random noise_source;  // own source of noise and data, or null for the correlator's
+    real deviation_i;     // magnitude averages less their expected values, x128
+    real deviation_q;
+    bit sampling;         // deviations summed while set
+    real deviation_sum_i;
+    real deviation_sum_q;
+    int deviation_count;
+    real start_weight;    // share of the start values left in M and Q
+    real start_weight_sum;
+    real expected_sum_i;  // magnitudes expected for the prompts without noise
+    real expected_sum_q;
+    int expected_count;
 
     function new();
       cn0_dbhz = 0.0;
@@ -129,6 +188,18 @@ package trk_tb_pkg;
       phase_scint_state = 0.0;
       amplitude_now = 0.0;
       start_epoch = -1;
+      noise_source = null;
+      deviation_i = 0.0;
+      deviation_q = 0.0;
+      sampling = 0;
+      deviation_sum_i = 0.0;
+      deviation_sum_q = 0.0;
+      deviation_count = 0;
+      start_weight = 1.0;
+      start_weight_sum = 0.0;
+      expected_sum_i = 0.0;
+      expected_sum_q = 0.0;
+      expected_count = 0;
     endfunction
 
     // Start values as the acquisition would give them: the replica starts on
@@ -154,6 +225,11 @@ package trk_tb_pkg;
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
@@ -191,14 +267,20 @@ package trk_tb_pkg;
       real coherence;
       real angle;
       real fade;
-      if (data_on && ((epoch - bit_offset) % 20 == 0) && rng.below(2) == 1)
+      real prompt_i;
+      real prompt_q;
+      real noise_i;
+      real noise_q;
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
@@ -206,12 +288,34 @@ package trk_tb_pkg;
       coherence = (offset > 1.0e-6 || offset < -1.0e-6) ? $sin(PI * offset) / (PI * offset) : 1.0;
       amplitude = amplitude * coherence * real'(data_sign);
       angle = 2.0 * PI * residual;
-      dump.pi = to_dump(amplitude * correlation(code_error) * $cos(angle) + NOISE_SIGMA * rng.gauss());
-      dump.pq = to_dump(amplitude * correlation(code_error) * $sin(angle) + NOISE_SIGMA * rng.gauss());
-      dump.ei = to_dump(amplitude * correlation(code_error - 0.5) * $cos(angle) + NOISE_SIGMA * rng.gauss());
-      dump.eq = to_dump(amplitude * correlation(code_error - 0.5) * $sin(angle) + NOISE_SIGMA * rng.gauss());
-      dump.li = to_dump(amplitude * correlation(code_error + 0.5) * $cos(angle) + NOISE_SIGMA * rng.gauss());
-      dump.lq = to_dump(amplitude * correlation(code_error + 0.5) * $sin(angle) + NOISE_SIGMA * rng.gauss());
+      prompt_i = amplitude * correlation(code_error) * $cos(angle);
+      prompt_q = amplitude * correlation(code_error) * $sin(angle);
+      noise_i = NOISE_SIGMA * source.gauss();
+      noise_q = NOISE_SIGMA * source.gauss();
+      dump.pi = to_dump(prompt_i + noise_i);
+      dump.pq = to_dump(prompt_q + noise_q);
+      dump.ei = to_dump(amplitude * correlation(code_error - 0.5) * $cos(angle) + NOISE_SIGMA * source.gauss());
+      dump.eq = to_dump(amplitude * correlation(code_error - 0.5) * $sin(angle) + NOISE_SIGMA * source.gauss());
+      dump.li = to_dump(amplitude * correlation(code_error + 0.5) * $cos(angle) + NOISE_SIGMA * source.gauss());
+      dump.lq = to_dump(amplitude * correlation(code_error + 0.5) * $sin(angle) + NOISE_SIGMA * source.gauss());
+
+      // Each magnitude less its mean for the prompt without noise has a mean
+      // of zero whatever the loop does, so the averages of these deviations
+      // make exact control variates for the C/N0 estimate.
+      expected_sum_i += mean_magnitude(prompt_i, NOISE_SIGMA);
+      expected_sum_q += mean_magnitude(prompt_q, NOISE_SIGMA);
+      expected_count++;
+      deviation_i += (prompt_i + noise_i < 0.0 ? -(prompt_i + noise_i) : prompt_i + noise_i)
+                     - mean_magnitude(prompt_i, NOISE_SIGMA) - deviation_i / 128.0;
+      deviation_q += (prompt_q + noise_q < 0.0 ? -(prompt_q + noise_q) : prompt_q + noise_q)
+                     - mean_magnitude(prompt_q, NOISE_SIGMA) - deviation_q / 128.0;
+      start_weight -= start_weight / 128.0;
+      if (sampling) begin
+        deviation_sum_i += deviation_i;
+        deviation_sum_q += deviation_q;
+        start_weight_sum += start_weight;
+        deviation_count++;
+      end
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
