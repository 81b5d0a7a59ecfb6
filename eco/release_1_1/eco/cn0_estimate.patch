Correct the C/N0 estimate below 30 dB-Hz with a table that inverts the folded normal mean of |I| under the loop's phase error, where d <= 0 reads 18 dB-Hz, leaving every value of 120 and above as in 1.0.
diff --git a/doc/loop.rst b/doc/loop.rst
index 1d06d1a..d53a46e 100644
--- a/doc/loop.rst
+++ b/doc/loop.rst
@@ -477,22 +477,264 @@ M and Q average the prompt magnitudes over a time constant of 128 epochs:
 - M_new = M + \|pi\|' - (M >> 7), Q_new = Q + \|pq\|' - (Q >> 7), or M and Q
   in a lost pass
 
-Under carrier lock M / Q estimates A / E|n| for a signal amplitude A in Gaussian
-noise of standard deviation s, where E|n| = s sqrt(2 / pi), so
-C/N0 = (M / Q)^2 / (pi T). The pass converts M and Q from the state before the
-update with a logarithm:
+Under carrier lock the prompt I carries the signal amplitude A and the prompt
+Q carries noise alone, both with Gaussian noise of standard deviation s. Their
+mean magnitudes are those of the folded normal distribution:
+
+- E\|I\| = s sqrt(2 / pi) exp(-A^2 / (2 s^2)) + A erf(A / (s sqrt 2))
+- E\|n\| = s sqrt(2 / pi)
+
+M / Q therefore estimates
+
+   R(a) = E\|I\| / E\|n\| = exp(-a^2 / 2) + a sqrt(pi / 2) erf(a / sqrt 2)
+
+with a = A / s and C/N0 = a^2 / (2 T). R rises from 1 at a = 0, as
+1 + a^2 / 2 for a weak signal and as a sqrt(pi / 2) for a strong one. The pass
+converts M and Q from the state before the update with a logarithm:
 
 - L(x) = 0 for x = 0, otherwise 32 k + (the five bits of x below its leading
   one at bit k, zero-filled below bit 0), a base-2 logarithm in 1/32 octave
 - d = L(M) - L(Q)
-- cn0 = 100 + ((3 d) >>> 2), clamped to 0 to 255
-
-The factor 3/4 approximates 20 log10(2) x 4 / 32 = 0.7526, and 100 is
-10 log10(1000 / pi) x 4. From 30 to 55 dB-Hz the estimate is within 0.3 dB of
-the true C/N0 with noise of standard deviation 64 LSB in the dumps. Below 30 dB-Hz
-the magnitude average of I is raised by the noise, and the estimate reads
-high, about 26 dB-Hz for a true 20 dB-Hz. The bandwidth rule puts both in index
-0, so the bias does not change the gains.
+- cn0 = 100 + ((3 d) >>> 2) for d >= 27, saturated to 255
+- cn0 = C(d) from the table below for 0 <= d <= 26, and C(0) for d < 0
+
+The linear rule for d >= 27 takes the strong-signal form of R,
+C/N0 = (M / Q)^2 / (pi T). The factor 3/4 approximates
+20 log10(2) x 4 / 32 = 0.7526, and 100 is 10 log10(1000 / pi) x 4.
+
+Below d = 27 the linear rule gives less than 120 (30 dB-Hz). It would read
+high there, because the noise's share exp(-a^2 / 2) of R counts as signal, and
+it could not read below 25 dB-Hz. C(d) inverts R instead. The folded column
+below is 4 x 10 log10(a^2 / (2 T)) for a = R^-1(2^(d / 32)), which holds for an
+exact L, noise-free averages and no phase error. With the testbench's noise of
+64 LSB the entries depart from it for four reasons:
+
+- L reads up to 0.12 octave low, from Mitchell's approximation and the
+  dropped bits. L(Q) reads 2.6 units low at Q = 6,536, while the error of L(M)
+  falls to about half a unit where M passes 8,192.
+- M and Q average to 128 E\|x\|' + 63.5, because the update truncates M / 128.
+- The carrier loop's phase error, of variance Bn / (C/N0) (1 + 1 / (2 T C/N0))
+  for the noise bandwidth Bn of the channel's gains, moves signal from I into
+  Q. At 20 dB-Hz with the narrowest gains (Bn = 5.04 Hz) the variance is
+  0.30 rad^2, which lowers the signal in I by 14% and raises Q by 3%.
+- d has a standard deviation of 3.2 to 3.8 units from 20 to 25 dB-Hz, and the
+  mean of a table over noisy d reads low where the table bends.
+
+At 20 dB-Hz a quarter of the readings have d <= 0, 15% at 21 dB-Hz and 6.5% at
+22 dB-Hz. Read as zero they would lower the mean estimate at 20 dB-Hz by about
+5 dB and make it the noisiest step of the range, so d <= 0 reads C(0) = 72
+(18 dB-Hz), a value set for the mean like every other entry.
+
+We computed the distribution of L(M) and L(Q) at each C/N0 from 20 to 32 dB-Hz
+in steps of 0.25 dB. M and Q were taken as normal, with the mean above and
+128^2 / 255 times the variance of \|x\|', both averaged over the phase error
+at 12 points, and L was applied to every integer value. A first table gave
+each d the C/N0 at which d is the mean, and d <= 0 that of d = 0. Its entries
+were then moved in whole steps, keeping the table monotonic, to lower the sum
+of the squared error of the mean estimate and the squared departure from the
+first table, both in dB. ``eco/cn0_table.py`` computes C(d).
+
+.. list-table::
+   :header-rows: 1
+   :widths: 11 11 11 11 11 11 11 11 12
+
+   * - d
+     - folded
+     - C(d)
+     - d
+     - folded
+     - C(d)
+     - d
+     - folded
+     - C(d)
+   * - 0 or less
+     -
+     - 72
+     - 9
+     - 94
+     - 93
+     - 18
+     - 109
+     - 108
+   * - 1
+     - 54
+     - 75
+     - 10
+     - 96
+     - 95
+     - 19
+     - 110
+     - 110
+   * - 2
+     - 66
+     - 77
+     - 11
+     - 98
+     - 96
+     - 20
+     - 111
+     - 111
+   * - 3
+     - 73
+     - 80
+     - 12
+     - 100
+     - 98
+     - 21
+     - 112
+     - 112
+   * - 4
+     - 79
+     - 83
+     - 13
+     - 101
+     - 100
+     - 22
+     - 113
+     - 114
+   * - 5
+     - 83
+     - 85
+     - 14
+     - 103
+     - 102
+     - 23
+     - 114
+     - 115
+   * - 6
+     - 86
+     - 88
+     - 15
+     - 105
+     - 103
+     - 24
+     - 115
+     - 116
+   * - 7
+     - 89
+     - 90
+     - 16
+     - 106
+     - 105
+     - 25
+     - 116
+     - 117
+   * - 8
+     - 92
+     - 91
+     - 17
+     - 107
+     - 107
+     - 26
+     - 117
+     - 118
+
+Every entry is below 120, and C(26) = 118 lies below the linear rule's 120 at
+d = 27, so cn0 rises with d over the whole range. The bandwidth rule gives base
+0 and the slip test THR = 12,288 for every cn0 below 120. The gains and the
+slip flags are therefore those of the linear rule at every d, and only the
+recorded cn0 differs. We simulated ``trk_cn0`` over all 409,600 pairs of
+reachable values of L(M) and L(Q): its gain index and slip threshold equal
+those of the linear rule for every pair, and its cn0 equals the reference
+model's.
+
+Accuracy
+^^^^^^^^
+
+The table gives the error of the mean of cn0 in the evaluation above, for the
+linear rule alone and for the estimate as specified. A bit-exact simulation of
+the estimator alone, with 8,000 channels for 400 epochs to settle and 1,600
+epochs averaged at each step and the same phase error, agreed with it within
+0.03 dB.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 35 35
+
+   * - C/N0 (dB-Hz)
+     - linear rule alone (dB)
+     - estimate (dB)
+   * - 20
+     - +5.45
+     - +0.12
+   * - 21
+     - +4.73
+     - -0.13
+   * - 22
+     - +4.08
+     - -0.18
+   * - 23
+     - +3.49
+     - -0.11
+   * - 24
+     - +2.94
+     - +0.00
+   * - 25
+     - +2.37
+     - +0.02
+   * - 26
+     - +1.78
+     - -0.06
+   * - 27
+     - +1.23
+     - -0.11
+   * - 28
+     - +0.77
+     - -0.09
+   * - 29
+     - +0.42
+     - -0.01
+   * - 30
+     - +0.15
+     - +0.04
+   * - 31
+     - +0.06
+     - +0.06
+   * - 32
+     - +0.13
+     - +0.13
+
+The testbench's ``cn0`` run (:doc:`verification`) gave the figures below,
+with 80 epochs per run and with ``+cn0_epochs=400``.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 28 24 24 24
+
+   * - seeds
+     - ``cn0_error_max_db_25_55``
+     - ``cn0_error_max_db_30_55``
+     - ``cn0_rise_min_db_20_25``
+   * - 1 to 6
+     - 0.44 to 0.58
+     - 0.44 to 0.55
+     - 0.07 to 0.73
+   * - 7 to 12
+     - 0.47 to 0.63
+     - 0.41 to 0.63
+     - -0.07 to 0.81
+   * - 1 to 6, 420 epochs
+     - 0.45 to 0.75
+     - 0.45 to 0.61
+     - -0.17 to 0.32
+
+The rise from 20 to 25 dB-Hz is positive in 11 of the 12 runs of 80 epochs.
+Its smallest steps come from the noise of a step's 14 or 15 channels, which
+varies a step's mean by 0.3 to 0.4 dB from seed to seed at 20 to 23 dB-Hz. In the longer run some loops below 25 dB-Hz
+lose lock, which lowers those steps further.
+
+From 30 dB-Hz up the estimate is the linear rule of release 1.0, and its error
+is that of release 1.0. It follows Mitchell's approximation, with a period of
+6 dB and about 0.33 dB either way, and the phase error adds about -0.15 dB at
+the wider bandwidths. On the testbench the mean of a step lies between -0.63
+and +0.37 dB. A correction of each logarithm's fraction, with a constant for
+the phase error and the result held between the gain and slip thresholds
+around the linear rule's value, brought the mean error below 0.1 dB in the
+evaluation and ``cn0_error_max_db_30_55`` to 0.16 to 0.34 dB on seeds 1 to 12.
+Its cone of 561 cells (425 in a form that keeps the linear rule near the
+thresholds instead), against 195 cells for the table, missed the partition's
+setup time by 5.9 ns (3.9 ns) after the ECO's placement and routing, so the
+estimate does not contain it.
 
 Phase-rate estimator
 ~~~~~~~~~~~~~~~~~~~~
diff --git a/model/trk_loop_model.sv b/model/trk_loop_model.sv
index 724badf..072e111 100644
--- a/model/trk_loop_model.sv
+++ b/model/trk_loop_model.sv
@@ -39,6 +39,39 @@ package trk_loop_model;
     endcase
   endfunction
 
+  // C/N0 for d <= 26, written by eco/cn0_table.py
+  function automatic longint low_range_cn0(input longint d);
+    case (d)
+      1: return 75;
+      2: return 77;
+      3: return 80;
+      4: return 83;
+      5: return 85;
+      6: return 88;
+      7: return 90;
+      8: return 91;
+      9: return 93;
+      10: return 95;
+      11: return 96;
+      12: return 98;
+      13: return 100;
+      14: return 102;
+      15: return 103;
+      16: return 105;
+      17: return 107;
+      18: return 108;
+      19: return 110;
+      20: return 111;
+      21: return 112;
+      22: return 114;
+      23: return 115;
+      24: return 116;
+      25: return 117;
+      26: return 118;
+      default: return 72;
+    endcase
+  endfunction
+
   function automatic longint aiding_ratio(input longint band);
     case (band)
       0: return 2724;
@@ -159,9 +192,9 @@ package trk_loop_model;
     longint d;
     longint cn0;
     d = log2_mitchell(amp_i) - log2_mitchell(amp_q);
+    if (d < 27)
+      return low_range_cn0(d);
     cn0 = 100 + ((3 * d) >>> 2);
-    if (cn0 < 0)
-      cn0 = 0;
     if (cn0 > 255)
       cn0 = 255;
     return cn0;
diff --git a/rtl/trk_cn0.sv b/rtl/trk_cn0.sv
index 823829e..83175c5 100644
--- a/rtl/trk_cn0.sv
+++ b/rtl/trk_cn0.sv
@@ -13,6 +13,7 @@ module trk_cn0 (
   logic signed [10:0] ratio;
   logic signed [12:0] scaled;
   logic signed [12:0] estimate;
+  logic [7:0]         corrected;
 
   // Logarithm in 1/32 octave: leading one and the five bits below it
   function automatic logic [9:0] log2_mitchell(input logic [23:0] value);
@@ -38,10 +39,47 @@ module trk_cn0 (
   assign scaled = {ratio, 2'b00} - {{2{ratio[10]}}, ratio};
   assign estimate = (scaled >>> 2) + 13'sd100;
 
+  // Below a ratio of 27 the noise raises the average of |I| and the linear
+  // rule reads high, so the table inverts the folded normal mean instead. It
+  // stays below 120, which keeps every gain and slip bin. A ratio of zero or
+  // less reads 18 dB-Hz rather than zero, because zeros would drag the mean of
+  // a weak channel far down. Values written by eco/cn0_table.py.
+  always_comb begin
+    case (ratio)
+      11'sd1: corrected = 8'd75;
+      11'sd2: corrected = 8'd77;
+      11'sd3: corrected = 8'd80;
+      11'sd4: corrected = 8'd83;
+      11'sd5: corrected = 8'd85;
+      11'sd6: corrected = 8'd88;
+      11'sd7: corrected = 8'd90;
+      11'sd8: corrected = 8'd91;
+      11'sd9: corrected = 8'd93;
+      11'sd10: corrected = 8'd95;
+      11'sd11: corrected = 8'd96;
+      11'sd12: corrected = 8'd98;
+      11'sd13: corrected = 8'd100;
+      11'sd14: corrected = 8'd102;
+      11'sd15: corrected = 8'd103;
+      11'sd16: corrected = 8'd105;
+      11'sd17: corrected = 8'd107;
+      11'sd18: corrected = 8'd108;
+      11'sd19: corrected = 8'd110;
+      11'sd20: corrected = 8'd111;
+      11'sd21: corrected = 8'd112;
+      11'sd22: corrected = 8'd114;
+      11'sd23: corrected = 8'd115;
+      11'sd24: corrected = 8'd116;
+      11'sd25: corrected = 8'd117;
+      11'sd26: corrected = 8'd118;
+      default: corrected = 8'd72;
+    endcase
+  end
+
   always_ff @(posedge clk)
     if (load) begin
-      if (estimate < 0)
-        cn0 <= 8'd0;
+      if (ratio < 11'sd27)
+        cn0 <= corrected;
       else if (estimate > 255)
         cn0 <= 8'd255;
       else
