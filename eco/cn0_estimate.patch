Correct the C/N0 estimate below 30 dB-Hz with a table that inverts the folded normal mean of |I|, leaving every value of 120 and above as in 1.0.
diff --git a/doc/loop.rst b/doc/loop.rst
index 1d06d1a..19d1c9e 100644
--- a/doc/loop.rst
+++ b/doc/loop.rst
@@ -477,22 +477,216 @@ M and Q average the prompt magnitudes over a time constant of 128 epochs:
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
+- cn0 = C(d) from the table below for 1 <= d <= 26, and 0 for d <= 0
+
+The linear rule for d >= 27 takes the strong-signal form of R,
+C/N0 = (M / Q)^2 / (pi T). The factor 3/4 approximates
+20 log10(2) x 4 / 32 = 0.7526, and 100 is 10 log10(1000 / pi) x 4.
+
+Below d = 27 the linear rule gives less than 120 (30 dB-Hz). It would read
+high there, because the noise's share exp(-a^2 / 2) of R counts as signal, and
+it could not read below 25 dB-Hz. C(d) inverts R instead. The folded column
+below is 4 x 10 log10(a^2 / (2 T)) for a = R^-1(2^(d / 32)), which holds for an
+exact L and noise-free averages. With the testbench's noise of 64 LSB the
+entries depart from it for three reasons:
+
+- L reads up to 0.12 octave low, from Mitchell's approximation and the
+  dropped bits. L(Q) reads 2.6 units low at Q = 6,536, while the error of L(M)
+  falls to about half a unit where M passes 8,192. The mean of d therefore
+  lies up to 2.1 units above 32 log2 R, most near 24 dB-Hz.
+- M and Q average to 128 E\|x\|' + 63.5, because the update truncates M / 128.
+- d has a standard deviation of about 3 units (3.6 at 20 dB-Hz), and the mean
+  of a table over noisy d reads low where the table bends.
+
+We computed the distribution of d at each C/N0 with M and Q taken as normal,
+with the mean above and 128^2 / 255 times the variance of \|x\|', and with L
+applied to every integer value. A first table gave each d the C/N0 at which d
+is the mean. Its entries were then moved in whole steps, keeping the table
+monotonic, to lower the sum of the squared error of the mean estimate from 20
+to 31 dB-Hz and the squared departure from the first table, both in dB.
+``eco/cn0_table.py`` computes C(d).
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
+   * - 1
+     - 54
+     - 51
+     - 10
+     - 96
+     - 94
+     - 19
+     - 110
+     - 109
+   * - 2
+     - 66
+     - 65
+     - 11
+     - 98
+     - 95
+     - 20
+     - 111
+     - 110
+   * - 3
+     - 73
+     - 72
+     - 12
+     - 100
+     - 96
+     - 21
+     - 112
+     - 112
+   * - 4
+     - 79
+     - 78
+     - 13
+     - 101
+     - 98
+     - 22
+     - 113
+     - 113
+   * - 5
+     - 83
+     - 82
+     - 14
+     - 103
+     - 100
+     - 23
+     - 114
+     - 114
+   * - 6
+     - 86
+     - 86
+     - 15
+     - 105
+     - 102
+     - 24
+     - 115
+     - 115
+   * - 7
+     - 89
+     - 88
+     - 16
+     - 106
+     - 104
+     - 25
+     - 116
+     - 116
+   * - 8
+     - 92
+     - 91
+     - 17
+     - 107
+     - 106
+     - 26
+     - 117
+     - 117
+   * - 9
+     - 94
+     - 92
+     - 18
+     - 109
+     - 107
+     -
+     -
+     -
+
+Every entry is below 120, and C(26) = 117 lies below the linear rule's 120 at
+d = 27, so cn0 rises with d over the whole range. The bandwidth rule gives base
+0 and the slip test THR = 12,288 for every cn0 below 120. The gains and the
+slip flags are therefore those of the linear rule at every d, and only the
+recorded cn0 differs.
+
+Accuracy
+^^^^^^^^
+
+We simulated the estimator alone, bit for bit, with I = A + n and Q = n' for
+n and n' Gaussian of 64 LSB, rounded to integers as dumps are. Each C/N0 ran
+4,000 channels for 1,500 epochs to settle and 3,000 epochs averaged. The table
+gives the error of the mean of cn0 in this evaluation, for the linear rule
+alone and for the estimate as specified.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 35 35
+
+   * - C/N0 (dB-Hz)
+     - linear rule alone (dB)
+     - estimate (dB)
+   * - 20
+     - +5.88
+     - -1.54
+   * - 21
+     - +5.13
+     - -0.82
+   * - 22
+     - +4.42
+     - -0.26
+   * - 23
+     - +3.77
+     - +0.06
+   * - 24
+     - +3.17
+     - +0.17
+   * - 25
+     - +2.56
+     - +0.10
+   * - 26
+     - +1.94
+     - -0.02
+   * - 27
+     - +1.37
+     - -0.09
+   * - 28
+     - +0.89
+     - -0.10
+   * - 29
+     - +0.52
+     - -0.01
+   * - 30
+     - +0.28
+     - +0.14
+   * - 31
+     - +0.18
+     - +0.17
+
+From 32 to 55 dB-Hz cn0 equals the linear rule at almost every epoch, and
+the error follows the sawtooth of L between -0.31 dB (54 dB-Hz) and +0.36 dB
+(33 dB-Hz). The estimate is within 1.0 dB of the true C/N0 from 21 to
+55 dB-Hz, within 0.36 dB from 22 to 55 dB-Hz, and its mean rises with C/N0
+from 20 dB-Hz on. A repeat with another seed moved the figures by up to
+0.03 dB. The evaluation leaves out the carrier phase error and the code error
+of a tracking channel, which lower A a little. The table assumes the noise of
+64 LSB, since the errors of L depend on where M and Q fall within an octave.
 
 Phase-rate estimator
 ~~~~~~~~~~~~~~~~~~~~
diff --git a/model/trk_loop_model.sv b/model/trk_loop_model.sv
index 724badf..06e2abb 100644
--- a/model/trk_loop_model.sv
+++ b/model/trk_loop_model.sv
@@ -39,6 +39,39 @@ package trk_loop_model;
     endcase
   endfunction
 
+  // C/N0 for d = 1 to 26, written by eco/cn0_table.py
+  function automatic longint low_range_cn0(input longint d);
+    case (d)
+      1: return 51;
+      2: return 65;
+      3: return 72;
+      4: return 78;
+      5: return 82;
+      6: return 86;
+      7: return 88;
+      8: return 91;
+      9: return 92;
+      10: return 94;
+      11: return 95;
+      12: return 96;
+      13: return 98;
+      14: return 100;
+      15: return 102;
+      16: return 104;
+      17: return 106;
+      18: return 107;
+      19: return 109;
+      20: return 110;
+      21: return 112;
+      22: return 113;
+      23: return 114;
+      24: return 115;
+      25: return 116;
+      26: return 117;
+      default: return 0;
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
index 823829e..b1589b2 100644
--- a/rtl/trk_cn0.sv
+++ b/rtl/trk_cn0.sv
@@ -13,6 +13,7 @@ module trk_cn0 (
   logic signed [10:0] ratio;
   logic signed [12:0] scaled;
   logic signed [12:0] estimate;
+  logic [7:0]         corrected;
 
   // Logarithm in 1/32 octave: leading one and the five bits below it
   function automatic logic [9:0] log2_mitchell(input logic [23:0] value);
@@ -38,10 +39,46 @@ module trk_cn0 (
   assign scaled = {ratio, 2'b00} - {{2{ratio[10]}}, ratio};
   assign estimate = (scaled >>> 2) + 13'sd100;
 
+  // Below a ratio of 27 the noise raises the average of |I| and the linear
+  // rule reads high. The table inverts the folded normal mean instead, and it
+  // stays below 120 so that no gain or slip bin moves. Values written by
+  // eco/cn0_table.py.
+  always_comb begin
+    case (ratio)
+      11'sd1: corrected = 8'd51;
+      11'sd2: corrected = 8'd65;
+      11'sd3: corrected = 8'd72;
+      11'sd4: corrected = 8'd78;
+      11'sd5: corrected = 8'd82;
+      11'sd6: corrected = 8'd86;
+      11'sd7: corrected = 8'd88;
+      11'sd8: corrected = 8'd91;
+      11'sd9: corrected = 8'd92;
+      11'sd10: corrected = 8'd94;
+      11'sd11: corrected = 8'd95;
+      11'sd12: corrected = 8'd96;
+      11'sd13: corrected = 8'd98;
+      11'sd14: corrected = 8'd100;
+      11'sd15: corrected = 8'd102;
+      11'sd16: corrected = 8'd104;
+      11'sd17: corrected = 8'd106;
+      11'sd18: corrected = 8'd107;
+      11'sd19: corrected = 8'd109;
+      11'sd20: corrected = 8'd110;
+      11'sd21: corrected = 8'd112;
+      11'sd22: corrected = 8'd113;
+      11'sd23: corrected = 8'd114;
+      11'sd24: corrected = 8'd115;
+      11'sd25: corrected = 8'd116;
+      11'sd26: corrected = 8'd117;
+      default: corrected = 8'd0;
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
