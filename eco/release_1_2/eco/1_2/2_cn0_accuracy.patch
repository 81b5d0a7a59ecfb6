--- a/doc/loop.rst
+++ b/doc/loop.rst
@@ -502,10 +502,11 @@
 - L(x) = 0 for x = 0, otherwise 32 k + (the five bits of x below its leading
   one at bit k, zero-filled below bit 0), a base-2 logarithm in 1/32 octave
 - d = L(M) - L(Q)
-- cn0 = 100 + ((3 d) >>> 2) for d >= 27, saturated to 255
 - cn0 = C(d) from the table below for 0 <= d <= 26, and C(0) for d < 0
+- cn0 by the refined rule below for d >= 27
 
-The linear rule for d >= 27 takes the strong-signal form of R,
+Release 1.0 took the linear rule cn0 = 100 + ((3 d) >>> 2) for every d, and
+release 1.1 for d >= 27. It is the strong-signal form of R,
 C/N0 = (M / Q)^2 / (pi T). The factor 3/4 approximates
 20 log10(2) x 4 / 32 = 0.7526, and 100 is 10 log10(1000 / pi) x 4.
 
@@ -636,23 +637,245 @@
      - 117
      - 118
 
-Every entry is below 120, and C(26) = 118 lies below the linear rule's 120 at
-d = 27, so cn0 rises with d over the whole range. The bandwidth rule gives base
-0 and the slip test THR = 12,288 for every cn0 below 120. The gains and the
-slip flags are therefore those of the linear rule at every d, and only the
-recorded cn0 differs. We simulated ``trk_cn0`` over all 409,600 pairs of
-reachable values of L(M) and L(Q): its gain index and slip threshold equal
-those of the linear rule for every pair, and its cn0 equals the reference
-model's.
+Every entry is below 120, so wherever C(d) applies the bandwidth rule gives
+base 0 and the slip test THR = 12,288.
+
+Refined estimate
+^^^^^^^^^^^^^^^^
+
+From d = 27 up each logarithm is refined before the ratio is scaled. The
+fraction f of L stands for the values of 1 + x from 1 + f / 32 to
+1 + (f + 1) / 32, over which Mitchell's approximation reads log2(1 + x) as x
+and so reads up to 0.086 octave low. The refined logarithm takes the mean of
+log2(1 + x) over the fraction's bin instead:
+
+- T(f) = 8192 times the integral of log2(1 + x) from f / 32 to (f + 1) / 32,
+  rounded
+- Lf(x) = 256 k + T(f) for L(x) = 32 k + f, a base-2 logarithm in 1/256 octave
+- d' = Lf(M) - Lf(Q)
+- n = d' >> 5, limited to 31
+- cn0 = (385 d' + 512 B(n)) >> 12, saturated to 255
+
+T(f) replaces the five fraction bits, so Lf takes no adder. Wherever d >= 27,
+d' lies between 203 and 6,135. The factor 385 / 4096 = 0.09399 stands for
+4 x 20 log10(2) / 256 = 0.09407. B is in 1/32 dB-Hz. It starts from
+4 x 10 log10(1000 / pi) = 100.12 LSB of cn0 and half an LSB for the rounding,
+which is 805, and its entries depart from that value for two reasons:
+
+- Below 805 they take out the noise's share of R, which counts as signal and
+  raises the linear rule by 0.43 dB at 30 dB-Hz and 0.03 dB at 34 dB-Hz.
+- Above 805 they make up for the carrier loop's phase error, which moves
+  signal from I into Q. For a strong signal it raises Q by about T Bn, which
+  lowers M / Q by 0.16 dB at the widest gains (Bn = 18.54 Hz).
+
+B(31) holds from d' = 992 (48.6 dB-Hz) up, where the gains no longer change,
+and there the factor's shortfall stays below 0.01 dB up to 55 dB-Hz. Entries 0
+to 5 lie below the least d' and only complete the table.
+
+We evaluated the mean estimate as for C(d), at each C/N0 from 29 to 56 dB-Hz in
+steps of 0.25 dB, with the phase error of the gains that the true C/N0
+selects. Every entry of B started at 805 and moved in steps of one, taking its
+neighbours along where the order required it, while that lowered the sum of
+the squared errors of the mean. B does not decrease, so cn0 never falls as d'
+rises, and for d >= 27 it never reads below C(26) = 118.
+``eco/cn0_table_1_2.py`` computes T and B and prints the evaluation.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 12 13 12 13 12 13 12 13
+
+   * - f
+     - T(f)
+     - f
+     - T(f)
+     - f
+     - T(f)
+     - f
+     - T(f)
+   * - 0
+     - 6
+     - 8
+     - 87
+     - 16
+     - 154
+     - 24
+     - 210
+   * - 1
+     - 17
+     - 9
+     - 96
+     - 17
+     - 161
+     - 25
+     - 216
+   * - 2
+     - 28
+     - 10
+     - 105
+     - 18
+     - 168
+     - 26
+     - 223
+   * - 3
+     - 38
+     - 11
+     - 113
+     - 19
+     - 176
+     - 27
+     - 229
+   * - 4
+     - 49
+     - 12
+     - 122
+     - 20
+     - 183
+     - 28
+     - 235
+   * - 5
+     - 59
+     - 13
+     - 130
+     - 21
+     - 190
+     - 29
+     - 241
+   * - 6
+     - 68
+     - 14
+     - 138
+     - 22
+     - 197
+     - 30
+     - 247
+   * - 7
+     - 78
+     - 15
+     - 146
+     - 23
+     - 203
+     - 31
+     - 253
+
+.. list-table::
+   :header-rows: 1
+   :widths: 12 13 12 13 12 13 12 13
+
+   * - n
+     - B(n)
+     - n
+     - B(n)
+     - n
+     - B(n)
+     - n
+     - B(n)
+   * - 0
+     - 797
+     - 8
+     - 799
+     - 16
+     - 807
+     - 24
+     - 809
+   * - 1
+     - 797
+     - 9
+     - 803
+     - 17
+     - 808
+     - 25
+     - 809
+   * - 2
+     - 797
+     - 10
+     - 805
+     - 18
+     - 808
+     - 26
+     - 809
+   * - 3
+     - 797
+     - 11
+     - 805
+     - 19
+     - 808
+     - 27
+     - 810
+   * - 4
+     - 797
+     - 12
+     - 807
+     - 20
+     - 808
+     - 28
+     - 810
+   * - 5
+     - 797
+     - 13
+     - 807
+     - 21
+     - 808
+     - 29
+     - 810
+   * - 6
+     - 797
+     - 14
+     - 807
+     - 22
+     - 809
+     - 30
+     - 810
+   * - 7
+     - 797
+     - 15
+     - 807
+     - 23
+     - 809
+     - 31
+     - 811
+
+We simulated ``trk_cn0`` over the 409,600 pairs of its inputs that give every
+reachable value of L(M) and L(Q), zero and one counted apart, with cn0 loaded
+two cycles after the logarithms. Its cn0 equals the reference model's for
+every pair. The same simulation with T(19) raised by one failed on 345 pairs.
+
+Timing of the estimate
+^^^^^^^^^^^^^^^^^^^^^^
+
+The logarithms load at the end of cycle 3 (``load_log``) and cn0 at the end of
+cycle 5 (``load``), so the logic between them has cycles 4 and 5. An engine
+starts a pass at most every 4 cycles. ``log_i`` and ``log_q`` therefore hold
+from the end of cycle 3 until the end of cycle 3 of the next pass, and no
+other load of cn0 falls between. The constraints give the paths from
+``log_i`` and ``log_q`` to the D pins of ``cn0`` two cycles for setup, with the
+hold check on the launching edge.
+
+Two conditions keep this safe:
+
+- ``log_i`` and ``log_q`` must not change at the clock edge before any edge
+  that loads cn0, that is, ``load_log`` is never high in the cycle before a
+  cycle with ``load`` high. A checker that the project's own check binds into
+  every estimator asserts this over the bench's whole run list
+  (:doc:`verification`).
+- At that earlier edge cn0 is not loaded and must keep its value, because the
+  pass before reads it for its record in the same cycle 5. The logic at the D
+  pins of ``cn0`` must block the logarithms while ``load`` is low. The next
+  value, ``next_cn0``, is therefore a kept net, so that synthesis cannot fold
+  the enable into the estimate's logic. With ``load`` held at 0, the timer
+  then finds no path from ``log_i`` or ``log_q`` to a D pin of ``cn0`` in the
+  routed netlist (``make cn0-hold-check``). Without the kept net, one bit of
+  cn0 stayed reachable.
+
+The estimate holds for four cycles as before.
 
 Accuracy
 ^^^^^^^^
 
-The table gives the error of the mean of cn0 in the evaluation above, for the
-linear rule alone and for the estimate as specified. A bit-exact simulation of
-the estimator alone, with 8,000 channels for 400 epochs to settle and 1,600
-epochs averaged at each step and the same phase error, agreed with it within
-0.03 dB.
+Below 29 dB-Hz the estimate is that of release 1.1. The table gives the error
+of the mean of cn0 in the evaluation of C(d), for the linear rule alone and for
+the estimate as specified. A bit-exact simulation of the estimator alone, with
+8,000 channels for 400 epochs to settle and 1,600 epochs averaged at each step
+and the same phase error, agreed with it within 0.03 dB.
 
 .. list-table::
    :header-rows: 1
@@ -688,60 +911,285 @@
    * - 28
      - +0.77
      - -0.09
-   * - 29
-     - +0.42
-     - -0.01
+
+From 30 dB-Hz up the table below compares release 1.1 with release 1.2.
+The testbench columns come from the ``cn0`` run as release 1.1's bench had
+it, one seed a run, run once for each of seeds 1 to 6 (four segments of 60
+sampled epochs), and give each step's mean error farthest from zero over
+those six runs. The four-seed run that now stands (:doc:`verification`) is
+the one that sign-off takes; its figures for release 1.2 are in the records
+of the run that states the release.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 16 21 21 21 21
+
+   * - C/N0 (dB-Hz)
+     - evaluation, 1.1 (dB)
+     - evaluation, 1.2 (dB)
+     - testbench, 1.1 (dB)
+     - testbench, 1.2 (dB)
    * - 30
-     - +0.15
      - +0.04
+     - -0.02
+     - +0.08
+     - -0.03
    * - 31
      - +0.06
-     - +0.06
+     - -0.01
+     - +0.10
+     - -0.03
    * - 32
      - +0.13
+     - 0.00
+     - +0.14
+     - -0.05
+   * - 33
+     - +0.26
+     - +0.01
+     - +0.27
+     - -0.03
+   * - 34
+     - -0.01
+     - 0.00
+     - -0.02
+     - -0.04
+   * - 35
+     - -0.20
+     - 0.00
+     - -0.23
+     - -0.03
+   * - 36
+     - -0.28
+     - 0.00
+     - -0.32
+     - -0.06
+   * - 37
+     - -0.24
+     - +0.01
+     - -0.30
+     - -0.05
+   * - 38
+     - -0.11
+     - -0.02
+     - -0.13
+     - -0.03
+   * - 39
+     - +0.17
+     - +0.02
+     - +0.18
+     - +0.03
+   * - 40
+     - -0.07
+     - 0.00
+     - -0.08
+     - -0.03
+   * - 41
+     - -0.24
+     - 0.00
+     - -0.27
+     - -0.03
+   * - 42
+     - -0.36
+     - -0.02
+     - -0.34
+     - -0.02
+   * - 43
+     - -0.33
+     - -0.01
+     - -0.35
+     - -0.05
+   * - 44
+     - -0.17
+     - -0.01
+     - -0.19
+     - +0.02
+   * - 45
+     - +0.13
+     - +0.01
+     - +0.18
+     - +0.04
+   * - 46
+     - -0.17
+     - -0.05
+     - -0.17
+     - -0.05
+   * - 47
+     - -0.33
+     - 0.00
+     - -0.32
+     - +0.05
+   * - 48
+     - -0.42
+     - -0.01
+     - -0.43
+     - +0.04
+   * - 49
+     - -0.38
+     - 0.00
+     - -0.37
+     - +0.07
+   * - 50
+     - -0.24
+     - +0.01
+     - -0.22
+     - +0.06
+   * - 51
+     - +0.06
+     - +0.01
      - +0.13
+     - +0.07
+   * - 52
+     - -0.19
+     - 0.00
+     - -0.15
+     - +0.05
+   * - 53
+     - -0.36
+     - +0.02
+     - -0.35
+     - +0.05
+   * - 54
+     - -0.48
+     - -0.02
+     - -0.49
+     - -0.03
+   * - 55
+     - -0.38
+     - +0.02
+     - -0.35
+     - +0.08
 
-The testbench's ``cn0`` run (:doc:`verification`) gave the figures below,
-with 80 epochs per run and with ``+cn0_epochs=400``.
+Release 1.1's linear rule follows Mitchell's approximation, with a period of
+6 dB, and the phase error lowers it further at the wider gains, so its steps
+lay between -0.49 and +0.27 dB on these runs. The refined rule keeps every step
+within 0.08 dB on the same runs and in the evaluation.
 
 .. list-table::
    :header-rows: 1
    :widths: 28 24 24 24
 
-   * - seeds
+   * - seeds 1 to 6
      - ``cn0_error_max_db_25_55``
      - ``cn0_error_max_db_30_55``
      - ``cn0_rise_min_db_20_25``
-   * - 1 to 6
-     - 0.44 to 0.58
-     - 0.44 to 0.55
-     - 0.07 to 0.73
-   * - 7 to 12
-     - 0.47 to 0.63
-     - 0.41 to 0.63
-     - -0.07 to 0.81
-   * - 1 to 6, 420 epochs
-     - 0.45 to 0.75
-     - 0.45 to 0.61
-     - -0.17 to 0.32
-
-The rise from 20 to 25 dB-Hz is positive in 11 of the 12 runs of 80 epochs.
-Its smallest steps come from the noise of a step's 14 or 15 channels, which
-varies a step's mean by 0.3 to 0.4 dB from seed to seed at 20 to 23 dB-Hz. In the longer run some loops below 25 dB-Hz
-lose lock, which lowers those steps further.
-
-From 30 dB-Hz up the estimate is the linear rule of release 1.0, and its error
-is that of release 1.0. It follows Mitchell's approximation, with a period of
-6 dB and about 0.33 dB either way, and the phase error adds about -0.15 dB at
-the wider bandwidths. On the testbench the mean of a step lies between -0.63
-and +0.37 dB. A correction of each logarithm's fraction, with a constant for
-the phase error and the result held between the gain and slip thresholds
-around the linear rule's value, brought the mean error below 0.1 dB in the
-evaluation and ``cn0_error_max_db_30_55`` to 0.16 to 0.34 dB on seeds 1 to 12.
-Its cone of 561 cells (425 in a form that keeps the linear rule near the
-thresholds instead), against 195 cells for the table, missed the partition's
-setup time by 5.9 ns (3.9 ns) after the ECO's placement and routing, so the
-estimate does not contain it.
+   * - release 1.1
+     - 0.43 to 0.50
+     - 0.43 to 0.50
+     - 0.59 to 0.68
+   * - release 1.2
+     - 0.26 to 0.30
+     - 0.06 to 0.08
+     - 0.59 to 0.68
+
+The 25 dB-Hz step now sets ``cn0_error_max_db_25_55``. It and the rise from 20
+to 25 dB-Hz come from C(d), as in release 1.1.
+
+In release 1.1 the path from the logarithms to cn0 had one cycle, and a
+correction of this kind missed the partition's setup time by 5.9 ns after the
+ECO's placement and routing. With two cycles the refined rule fits. Its cone
+from the log registers to cn0 has 431 cells after synthesis of ``trk_cn0``
+alone, against 176 for release 1.1's, and 516 in the partition's synthesis,
+which aims it at one cycle.
+
+Gains, slip test and records
+^^^^^^^^^^^^^^^^^^^^^^^^^^^^
+
+The bandwidth rule and the slip test are unchanged, and from 30 dB-Hz up they
+see the refined cn0. The table gives each of their thresholds with the true
+C/N0 at which half the estimates reach it in the evaluation.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 14 22 16 16 16 16
+
+   * - cn0
+     - switches
+     - nominal (dB-Hz)
+     - 1.1 (dB-Hz)
+     - 1.2 (dB-Hz)
+     - move (dB)
+   * - 120
+     - base 1
+     - 30
+     - 29.62
+     - 29.63
+     - +0.01
+   * - 136
+     - base 2
+     - 34
+     - 33.72
+     - 33.90
+     - +0.18
+   * - 152
+     - base 3
+     - 38
+     - 38.04
+     - 37.86
+     - -0.18
+   * - 168
+     - base 4
+     - 42
+     - 42.23
+     - 41.82
+     - -0.41
+   * - 184
+     - base 5
+     - 46
+     - 45.88
+     - 45.88
+     - 0.00
+   * - 160
+     - THR bin 10
+     - 40
+     - 39.84
+     - 39.84
+     - 0.00
+   * - 176
+     - THR bin 11
+     - 44
+     - 44.08
+     - 43.93
+     - -0.15
+   * - 192
+     - THR bin 12
+     - 48
+     - 48.30
+     - 47.91
+     - -0.39
+   * - 208
+     - THR bin 13
+     - 52
+     - 52.00
+     - 51.85
+     - -0.15
+   * - 224
+     - THR bin 14
+     - 56
+     - 56.16
+     - 55.86
+     - -0.30
+   * - 240
+     - THR bin 15
+     - 60
+     - 60.40
+     - 59.87
+     - -0.53
+
+The refined rule rounds cn0 to the nearest quarter dB-Hz where the linear rule
+truncated, which alone moves a switching point 0.125 dB down. Every point of
+release 1.2 lies within 0.18 dB below its nominal C/N0, apart from 120, which
+stays where release 1.1 switched (29.6 dB-Hz).
+
+- Gains: a channel changes bandwidth index at most 0.41 dB earlier than in
+  release 1.1 (at 168), and closer to the thresholds that the bandwidth rule
+  states.
+- Slip test: THR is five times the phase noise at the low edge of its bin. At
+  a switching point 0.16 dB below that edge the phase noise is 2% larger, so
+  THR is still 4.9 times it. Release 1.1 switched up to 0.40 dB late, which
+  widened the test by its bias alone.
+- Records: beat 0 carries the refined cn0, which the top passes on unchanged.
+  The S4 unit does not use it.
 
 Phase-rate estimator
 ~~~~~~~~~~~~~~~~~~~~
@@ -971,10 +1419,10 @@
        Q_new, sum_open, logarithms of M and Q
      -
    * - 4
-     - CORDIC 8 and 9, e
+     - CORDIC 8 and 9, e; first cycle of cn0
      -
    * - 5
-     - cn0, recorded phase
+     - second cycle of cn0, recorded phase
      - g a, fh R
    * - 6
      - slip test
--- a/model/trk_loop_model.sv
+++ b/model/trk_loop_model.sv
@@ -72,6 +72,84 @@
     endcase
   endfunction
 
+  // Logarithm of 1 + f in 1/256 octave for d >= 27, written by eco/cn0_table_1_2.py
+  function automatic longint fraction_log(input longint fraction);
+    case (fraction)
+      0: return 6;
+      1: return 17;
+      2: return 28;
+      3: return 38;
+      4: return 49;
+      5: return 59;
+      6: return 68;
+      7: return 78;
+      8: return 87;
+      9: return 96;
+      10: return 105;
+      11: return 113;
+      12: return 122;
+      13: return 130;
+      14: return 138;
+      15: return 146;
+      16: return 154;
+      17: return 161;
+      18: return 168;
+      19: return 176;
+      20: return 183;
+      21: return 190;
+      22: return 197;
+      23: return 203;
+      24: return 210;
+      25: return 216;
+      26: return 223;
+      27: return 229;
+      28: return 235;
+      29: return 241;
+      30: return 247;
+      31: return 253;
+      default: return 0;
+    endcase
+  endfunction
+
+  // Offset of the refined estimate in 1/32 dB-Hz, written by eco/cn0_table_1_2.py
+  function automatic longint refined_offset(input longint index);
+    case (index)
+      0: return 797;
+      1: return 797;
+      2: return 797;
+      3: return 797;
+      4: return 797;
+      5: return 797;
+      6: return 797;
+      7: return 797;
+      8: return 799;
+      9: return 803;
+      10: return 805;
+      11: return 805;
+      12: return 807;
+      13: return 807;
+      14: return 807;
+      15: return 807;
+      16: return 807;
+      17: return 808;
+      18: return 808;
+      19: return 808;
+      20: return 808;
+      21: return 808;
+      22: return 809;
+      23: return 809;
+      24: return 809;
+      25: return 809;
+      26: return 809;
+      27: return 810;
+      28: return 810;
+      29: return 810;
+      30: return 810;
+      31: return 811;
+      default: return 0;
+    endcase
+  endfunction
+
   function automatic longint aiding_ratio(input longint band);
     case (band)
       0: return 2724;
@@ -189,12 +267,22 @@
   endfunction
 
   function automatic longint carrier_to_noise(input longint amp_i, input longint amp_q);
+    longint log_i;
+    longint log_q;
     longint d;
+    longint fine;
+    longint index;
     longint cn0;
-    d = log2_mitchell(amp_i) - log2_mitchell(amp_q);
+    log_i = log2_mitchell(amp_i);
+    log_q = log2_mitchell(amp_q);
+    d = log_i - log_q;
     if (d < 27)
       return low_range_cn0(d);
-    cn0 = 100 + ((3 * d) >>> 2);
+    fine = (256 * (log_i >> 5) + fraction_log(log_i & 31)) - (256 * (log_q >> 5) + fraction_log(log_q & 31));
+    index = fine >> 5;
+    if (index > 31)
+      index = 31;
+    cn0 = (385 * fine + (refined_offset(index) << 9)) >>> 12;
     if (cn0 > 255)
       cn0 = 255;
     return cn0;
--- a/rtl/trk_cn0.sv
+++ b/rtl/trk_cn0.sv
@@ -11,9 +11,14 @@
   logic [9:0]         log_i;
   logic [9:0]         log_q;
   logic signed [10:0] ratio;
-  logic signed [12:0] scaled;
-  logic signed [12:0] estimate;
   logic [7:0]         corrected;
+  logic [12:0]        fine_i;       // 1/256 octave
+  logic [12:0]        fine_q;
+  logic [12:0]        fine_ratio;
+  logic [4:0]         offset_index;
+  logic [9:0]         offset;       // 1/32 dB-Hz
+  logic [21:0]        fine_sum;     // 2^-12 of a quarter dB-Hz
+  (* keep *) logic [7:0] next_cn0;
 
   // Logarithm in 1/32 octave: leading one and the five bits below it
   function automatic logic [9:0] log2_mitchell(input logic [23:0] value);
@@ -27,6 +32,45 @@
     return {index, fraction[4:0]};
   endfunction
 
+  // Logarithm of 1 + f at the mean over the fraction's bin, written by
+  // eco/cn0_table_1_2.py
+  function automatic logic [7:0] fraction_log(input logic [4:0] fraction);
+    case (fraction)
+      5'd0: return 8'd6;
+      5'd1: return 8'd17;
+      5'd2: return 8'd28;
+      5'd3: return 8'd38;
+      5'd4: return 8'd49;
+      5'd5: return 8'd59;
+      5'd6: return 8'd68;
+      5'd7: return 8'd78;
+      5'd8: return 8'd87;
+      5'd9: return 8'd96;
+      5'd10: return 8'd105;
+      5'd11: return 8'd113;
+      5'd12: return 8'd122;
+      5'd13: return 8'd130;
+      5'd14: return 8'd138;
+      5'd15: return 8'd146;
+      5'd16: return 8'd154;
+      5'd17: return 8'd161;
+      5'd18: return 8'd168;
+      5'd19: return 8'd176;
+      5'd20: return 8'd183;
+      5'd21: return 8'd190;
+      5'd22: return 8'd197;
+      5'd23: return 8'd203;
+      5'd24: return 8'd210;
+      5'd25: return 8'd216;
+      5'd26: return 8'd223;
+      5'd27: return 8'd229;
+      5'd28: return 8'd235;
+      5'd29: return 8'd241;
+      5'd30: return 8'd247;
+      5'd31: return 8'd253;
+    endcase
+  endfunction
+
   // CYCLE 3: LOGARITHMS
   always_ff @(posedge clk)
     if (load_log) begin
@@ -34,10 +78,8 @@
       log_q <= log2_mitchell(amp_q);
     end
 
-  // CYCLE 5: RATIO IN QUARTER DECIBELS
+  // CYCLES 4 AND 5: ESTIMATE IN QUARTER DECIBELS
   assign ratio = $signed({1'b0, log_i}) - $signed({1'b0, log_q});
-  assign scaled = {ratio, 2'b00} - {{2{ratio[10]}}, ratio};
-  assign estimate = (scaled >>> 2) + 13'sd100;
 
   // Below a ratio of 27 the noise raises the average of |I| and the linear
   // rule reads high, so the table inverts the folded normal mean instead. It
@@ -76,14 +118,68 @@
     endcase
   end
 
+  // REFINED ESTIMATE FROM A RATIO OF 27
+  assign fine_i = {log_i[9:5], fraction_log(log_i[4:0])};
+  assign fine_q = {log_q[9:5], fraction_log(log_q[4:0])};
+  assign fine_ratio = fine_i - fine_q;
+  assign offset_index = (fine_ratio[12:5] > 8'd31) ? 5'd31 : fine_ratio[9:5];
+
+  // The offset takes 10 log10(1000 / pi), the rounding, the noise's share of
+  // the magnitude average near 30 dB-Hz and the loss to the loop's phase
+  // error at each bandwidth. Values written by eco/cn0_table_1_2.py.
+  always_comb begin
+    case (offset_index)
+      5'd0: offset = 10'd797;
+      5'd1: offset = 10'd797;
+      5'd2: offset = 10'd797;
+      5'd3: offset = 10'd797;
+      5'd4: offset = 10'd797;
+      5'd5: offset = 10'd797;
+      5'd6: offset = 10'd797;
+      5'd7: offset = 10'd797;
+      5'd8: offset = 10'd799;
+      5'd9: offset = 10'd803;
+      5'd10: offset = 10'd805;
+      5'd11: offset = 10'd805;
+      5'd12: offset = 10'd807;
+      5'd13: offset = 10'd807;
+      5'd14: offset = 10'd807;
+      5'd15: offset = 10'd807;
+      5'd16: offset = 10'd807;
+      5'd17: offset = 10'd808;
+      5'd18: offset = 10'd808;
+      5'd19: offset = 10'd808;
+      5'd20: offset = 10'd808;
+      5'd21: offset = 10'd808;
+      5'd22: offset = 10'd809;
+      5'd23: offset = 10'd809;
+      5'd24: offset = 10'd809;
+      5'd25: offset = 10'd809;
+      5'd26: offset = 10'd809;
+      5'd27: offset = 10'd810;
+      5'd28: offset = 10'd810;
+      5'd29: offset = 10'd810;
+      5'd30: offset = 10'd810;
+      5'd31: offset = 10'd811;
+    endcase
+  end
+
+  assign fine_sum = {9'd0, fine_ratio} * 22'd385 + {3'd0, offset, 9'd0};
+
+  // The log registers hold from cycle 3 to the next pass, so the logic from
+  // them to cn0 has cycles 4 and 5 and is a two-cycle path in the constraints.
+  // The next value is kept apart, so that load alone selects it at the
+  // register and the two-cycle logic cannot reach cn0 while load is low.
+  always_comb
+    if (ratio < 11'sd27)
+      next_cn0 = corrected;
+    else if (fine_sum[21:20] != 2'd0)
+      next_cn0 = 8'd255;
+    else
+      next_cn0 = fine_sum[19:12];
+
   always_ff @(posedge clk)
-    if (load) begin
-      if (ratio < 11'sd27)
-        cn0 <= corrected;
-      else if (estimate > 255)
-        cn0 <= 8'd255;
-      else
-        cn0 <= estimate[7:0];
-    end
+    if (load)
+      cn0 <= next_cn0;
 
 endmodule
