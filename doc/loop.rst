Loop engine
===========

Each engine pass takes one channel's dump (prompt, early and late I/Q at
18 bits), its 192 bits of state from macros 0 to 2 and its 64 bits of gains from
macro 3, and returns the channel's carrier and code NCO words, the updated state
and, once every 10 epochs, a record for the top. The carrier loop is a
three-state steady-state Kalman filter (phase, frequency, frequency rate) driven
by a Costas arctangent from a CORDIC. The code loop is a first-order
delay-locked loop with carrier aiding, driven by a normalized early-minus-late
envelope discriminator. The pass also updates the C/N0 estimator, runs the cycle
slip test and adds the epoch's prompt power to the decimator.

Every number in this note is fixed point, and the reference model
(``model/trk_loop_model.sv``) computes a pass bit for bit from the rules below.
The engine is ``rtl/trk_engine.sv``, and its constants are in
``rtl/trk_loop_pkg.sv``.

Units
-----

We count time in epochs of 1 ms and express frequencies per epoch, so that the
loop needs no multiplication by the epoch length. One cycle per epoch is 1 kHz.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - quantity
     - unit
     - in SI units
   * - carrier phase
     - 2^-16 cycle
     - 15.3 microcycle
   * - discriminator output e
     - 2^-16 cycle
     - 15.3 microcycle
   * - carrier frequency, ``nco_carr``
     - 2^-26 cycle per epoch
     - 14.90 uHz
   * - frequency rate, phase rate
     - 2^-29 cycle per epoch squared
     - 1.863 mHz/s
   * - code rate, ``nco_code``
     - 2^-32 chip per epoch
     - 0.233 uchip/s
   * - code discriminator D
     - 2^-16 chip
     - 15.3 microchip
   * - C/N0
     - 0.25 dB-Hz
     -

``nco_carr`` is the carrier Doppler that the correlator's carrier NCO must apply
during the next epoch, as a 32-bit two's complement number (range +-32 kHz).
``nco_code`` is the code Doppler, the offset from the nominal chipping rate, as
a 32-bit two's complement number (range +-500 chip/s). The correlator converts
both to its own NCO increments.

State layout
------------

Each channel owns six 32-bit words in macros 0 to 2. Word n of the state is
bits [32n+31:32n] of ``state_in`` and ``state_out``, in the order
{m2w1, m2w0, m1w1, m1w0, m0w1, m0w0}. Signed fields are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 10 12 9 16 53

   * - word
     - bits
     - width
     - name
     - content
   * - 0
     - [15:0]
     - 16
     - stamp
     - epoch count of the channel's last pass
   * - 0
     - [16]
     - 1
     - L, lost
     - the channel is lost
   * - 0
     - [31:17]
     - 15
     - a
     - frequency rate, signed, 2^-29 cycle/epoch^2
   * - 1
     - [31:0]
     - 32
     - phi
     - carrier phase, 2^-16 cycle, wraps every 65,536 cycles
   * - 2
     - [31:0]
     - 32
     - f
     - carrier frequency, signed, 2^-26 cycle/epoch
   * - 3
     - [30:0]
     - 31
     - sum
     - decimator prompt power sum
   * - 3
     - [31]
     - 1
     - P, partial
     - the open decimation window began after a restart
   * - 4
     - [23:0]
     - 24
     - M
     - C/N0 estimator, average of the prompt I magnitude (x128)
   * - 4
     - [24]
     - 1
     - S, start
     - written by the host with start values
   * - 4
     - [25]
     - 1
     - R, restart
     - the next record carries the restart flag
   * - 4
     - [26]
     - 1
     - X, slip
     - a slip was seen in the open window
   * - 4
     - [28:27]
     - 2
     - band
     - code aiding ratio select
   * - 4
     - [31:29]
     - 3
     - reserved
     - written zero
   * - 5
     - [23:0]
     - 24
     - Q
     - C/N0 estimator, average of the prompt Q magnitude (x128)
   * - 5
     - [31:24]
     - 8
     - reserved
     - written zero

The stamp and the lost flag share word 0 (macro 0, word 0), so that the
partition's stamp scan reads and writes one word. ``trk_loop_pkg`` exports every
position (``STAMP_LSB``, ``LOST_BIT``, ``RATE_LSB`` and so on).

The reset sweep writes ``STATE_IDLE``: every bit zero except L. An idle channel
is therefore lost, sends no records and gets NCO words of zero until the host
starts it.

Precision
~~~~~~~~~

The fields add up to 181 bits, and 11 are reserved. We sized each field as
follows.

- phi is the record's phase format. It integrates the carrier NCO word rounded
  to 2^-16 cycle, so each epoch adds at most 2^-17 cycle of rounding error. For
  a steady Doppler this error is a constant, that is a linear phase trend, which
  the S4 unit's detrending removes.
- f covers +-32 cycle/epoch (+-32 kHz), which holds the satellite Doppler of
  +-5 kHz and an oscillator offset of several ppm. At 5 Hz loop bandwidth an
  innovation of 1 degree changes f by 8 LSB.
- a covers +-30.5 Hz/s against well under 1 Hz/s of satellite Doppler rate for
  a fixed station. At 5 Hz an innovation of 1 degree changes a by 0.4 LSB,
  which rounds to zero. The thermal noise of the innovation (7 degrees rms at
  45 dB-Hz) dithers this dead zone, so it leaves no bias. The update saturates.
- M and Q hold 128 times the average of a 17-bit magnitude, below 2^24. The
  averages never overflow, because each update removes 1/128 of the old value.
- sum adds at most 10 terms of at most 2^27 (an 18-bit dump gives
  pi^2 + pq^2 <= 2^35), so it stays below 2^31 and never saturates.
- stamp is 16 bits. Gaps up to MAX_GAP = 4,096 epochs are handled, and the
  partition's stamp scan marks a channel lost before its gap reaches 65,536.

Start values
~~~~~~~~~~~~

The host starts a channel by writing all six words while the engines are idle.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - field
     - start value
   * - f
     - carrier Doppler from acquisition, 2^-26 cycle/epoch
   * - a
     - Doppler rate from the orbit prediction, or zero
   * - phi
     - any value, usually zero; it sets the origin of the recorded phase
   * - band
     - aiding ratio of the signal (table below)
   * - S
     - 1
   * - L
     - 0
   * - everything else
     - zero

The stamp is not needed, because the first pass after a start ignores it. M and Q
start at zero, and because both grow together from zero the C/N0 estimate is
usable after a few epochs.

Gains
-----

Macro 3 holds each channel's gains, written by the top's gain solver. Each gain
is a 16-bit unsigned fraction with a fixed shift.

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 52

   * - word, bits
     - ``gains_in`` bits
     - gain
     - value
   * - 0, [31:16]
     - [31:16]
     - K1
     - G1 x 2^-19, carrier phase gain
   * - 0, [15:0]
     - [15:0]
     - K2
     - G2 x 2^-25, carrier frequency gain (per epoch)
   * - 1, [31:16]
     - [63:48]
     - K3
     - G3 x 2^-30, carrier frequency rate gain (per epoch^2)
   * - 1, [15:0]
     - [47:32]
     - Kcode
     - Gc x 2^-20, code gain (per epoch)

The carrier gains come from the usual third-order loop with natural frequency
w0 = Bn / 0.7845: K1 = 2.4 w0 T, K2 = 1.1 (w0 T)^2 and K3 = (w0 T)^3, with
T = 1 ms. The code gain is Kcode = 4 Bc T for a code loop bandwidth Bc. The
table gives the eight bandwidths that the gain solver chooses from, and the
noise bandwidth of the discrete carrier loop with the rounded gains. The reset
sweep writes index 3 (``DEFAULT_GAINS``).

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 11 11 11 11 11 11

   * - index
     - Bn (Hz)
     - discrete Bn (Hz)
     - Bc (Hz)
     - G1
     - G2
     - G3
     - Gc
     - word1, word0
   * - 0
     - 5
     - 5.04
     - 0.5
     - 8020
     - 1499
     - 278
     - 2097
     - 0116_0831 1F54_05DB
   * - 1
     - 6.5
     - 6.57
     - 0.5
     - 10426
     - 2534
     - 611
     - 2097
     - 0263_0831 28BA_09E6
   * - 2
     - 8.5
     - 8.62
     - 1
     - 13633
     - 4333
     - 1366
     - 4194
     - 0556_1062 3541_10ED
   * - 3
     - 11
     - 11.20
     - 1
     - 17643
     - 7257
     - 2960
     - 4194
     - 0B90_1062 44EB_1C59
   * - 4
     - 14
     - 14.32
     - 1
     - 22455
     - 11755
     - 6102
     - 4194
     - 17D6_1062 57B7_2DEB
   * - 5
     - 18
     - 18.54
     - 1
     - 28871
     - 19431
     - 12970
     - 4194
     - 32AA_1062 70C7_4BE7
   * - 6
     - 23
     - 23.89
     - 2
     - 36891
     - 31726
     - 27059
     - 8389
     - 69B3_20C5 901B_7BEE
   * - 7
     - 30
     - 31.53
     - 2
     - 48118
     - 53976
     - 60046
     - 8389
     - EA8E_20C5 BBF6_D2D8

The same table is ``GAIN_TABLE`` in ``trk_loop_pkg``.

Bandwidth index
~~~~~~~~~~~~~~~

The gain solver takes C/N0 (``cn0``, 0.25 dB-Hz) and the phase rate (``rate``,
signed, 2^-29 cycle/epoch^2) from a channel's record and picks the index

   index = min(7, base + step)

where base is 0, 1, 2, 3 or 4 for ``cn0`` below 120, 136, 152, 168 or 184
(30, 34, 38, 42 and 46 dB-Hz) and 5 otherwise, and step is 2 for
``|rate| >= 4096`` (7.6 Hz/s), 1 for ``|rate| >= 1024`` (1.9 Hz/s) and 0 otherwise.
A weak channel gets a narrow loop to keep its phase jitter low, and strong phase
dynamics, which scintillation drives into the frequency-rate state, widen it.
``CN0_STEP``, ``RATE_STEP_LOW`` and ``RATE_STEP_HIGH`` in ``trk_loop_pkg`` hold
these thresholds.

Engine pass
-----------

The rules below define one pass. Widths are exact, and every sum is taken to
the stated width with wrap-around unless saturation is stated. We use:

- ``>>>`` an arithmetic right shift (the floor of the quotient), ``>>`` a
  logical one;
- rnd(x, s) = (x + 2^(s-1)) >>> s, rounding half up, taken on the exact sum
  with no wrap-around before the shift;
- \|x\|' = x for x >= 0 and -x - 1 (the bitwise inverse) for x < 0, which maps an
  18-bit dump to 17 bits without a carry chain.

Pass type
~~~~~~~~~

With the stamp, lost flag L and start flag S from the state:

- gap = (epoch - stamp) mod 2^16
- lost = L or (not S and gap > MAX_GAP)
- restart = not lost and (S or gap >= 2)
- g = 0 if lost, 1 if S, gap otherwise (the prediction interval in epochs)

A pass with gap 0 or 1 is a normal pass. A gap of 0 only occurs when a channel
gets two dumps in one epoch, which the dispatch prevents.

Carrier discriminator
~~~~~~~~~~~~~~~~~~~~~

The discriminator is a Costas arctangent, so that data bits do not disturb it.
When pi < 0 both prompt components are inverted (x0 = \|pi\|', y0 = -pq - 1),
which moves the vector into the right half plane. Otherwise x0 = pi and
y0 = pq. x and y are 20 bits signed and z is 16 bits signed, starting at z0 = 0.
Ten CORDIC vectoring iterations follow, for i = 0 to 9:

- if y_i >= 0: x_i+1 = x_i + (y_i >>> i), y_i+1 = y_i - (x_i >>> i),
  z_i+1 = z_i + A_i
- otherwise: x_i+1 = x_i - (y_i >>> i), y_i+1 = y_i + (x_i >>> i),
  z_i+1 = z_i - A_i

with A_i = round(2^16 atan(2^-i) / 2 pi) = 8192, 4836, 2555, 1297, 651, 326,
163, 81, 41, 20. The magnitude grows by at most 1.65 x 1.414, so 20 bits hold
it. The innovation is e = z_10, or 0 in a lost pass. Its range is within
+-18,162 (+-0.28 cycle). The residual angle after the last iteration is below
20 LSB (0.11 degree), far below the thermal phase noise even at 55 dB-Hz
(2.3 degrees rms, 415 LSB).

Carrier update
~~~~~~~~~~~~~~

With the products P1 = G1 e, P2 = G2 e and P3 = G3 e (exact, 33 bits):

- prediction: f_pred = f + rnd(g a, 3)
- frequency: f_new = f_pred + rnd(P2, 15)
- NCO word: u = f_new + rnd(P1, 9), and ``nco_carr`` = u
- frequency rate: a_new = a + rnd(P3, 17), saturated to 15 bits signed
- phase: phi_new = phi + rnd(u, 10), or phi in a lost pass

f_pred, f_new and u are 32 bits with wrap-around. In a normal pass g = 1 and
the prediction adds one epoch of frequency rate. Over a gap of g epochs the
frequency is predicted across the gap, while the phase is held, because the
correlator's replica phase during the gap is unknown to the bank and the record
after the gap restarts the S4 window anyway. phi is the replica phase at the end
of the next epoch, since the correlator applies u for that epoch.

In a lost pass e = 0 and g = 0, so u = f and the state stays as it was.

Code loop
~~~~~~~~~

The envelope of a correlator arm is approximated by
mag(i, q) = hi + (lo >> 2) + (lo >> 3), where hi and lo are the larger and the
smaller of \|i\|' and \|q\|' (18 bits, within +7% of the true envelope).

- E = mag(ei, eq), Lm = mag(li, lq)
- sum = E + Lm (19 bits), diff = E - Lm (19 bits signed)
- if sum = 0 then D = 0; otherwise, with p the index of the leading one of sum
  and m the two bits of sum just below it (zero-filled below bit 0),
  D = ((diff x C_m) x 2^12) >>> p, with C_m = 7, 6, 5, 4 for m = 0, 1, 2, 3
- D = 0 in a lost pass

C_m / 8 approximates 1 / (1 + m/4 + 1/8), so D = 2^15 diff / sum within
-11% and +9%. For an early-late spacing of one chip and a code error below half
a chip, diff / sum equals twice the code error, so D is the error in 2^-16 chip,
positive when the replica is late. D fits 17 bits signed (``|D| < 2^16``).

The carrier aiding uses the frequency before the pass:

- fh = f >>> 14 (18 bits signed, 2^-12 cycle/epoch)
- aid = rnd(fh x R_band, 2)
- ``nco_code`` = aid + rnd(Gc D, 4), 32 bits

.. list-table::
   :header-rows: 1
   :widths: 10 40 20 30

   * - band
     - signals
     - chips per carrier cycle
     - R (2^-22)
   * - 0
     - GPS L1 C/A, Galileo E1
     - 1/1540
     - 2724
   * - 1
     - GPS L2C
     - 1/1200
     - 3495
   * - 2
     - GPS L5, Galileo E5a
     - 1/115
     - 36472
   * - 3
     - Galileo E5b
     - 1/118
     - 35545

C/N0 estimator
~~~~~~~~~~~~~~

Release 1.0's estimate was specified to lie within 0.3 dB of the true C/N0
from 30 to 55 dB-Hz, and that does not hold. With release 1.0's estimator
the testbench's ``cn0`` run reads a largest mean error of 0.43 to 0.50 dB per
1 dB step in that range, over seeds 1 to 6 of release 1.1's bench (run r10,
``runs/r10_release_1_1.rst``). Releases 1.1 and 1.2 changed the estimator, and
this section describes release 1.2's, which the sources now hold.

M and Q average the prompt magnitudes over a time constant of 128 epochs:

- M_new = M + \|pi\|' - (M >> 7), Q_new = Q + \|pq\|' - (Q >> 7), or M and Q
  in a lost pass

Under carrier lock the prompt I carries the signal amplitude A and the prompt
Q carries noise alone, both with Gaussian noise of standard deviation s. Their
mean magnitudes are those of the folded normal distribution:

- E\|I\| = s sqrt(2 / pi) exp(-A^2 / (2 s^2)) + A erf(A / (s sqrt 2))
- E\|n\| = s sqrt(2 / pi)

M / Q therefore estimates

   R(a) = E\|I\| / E\|n\| = exp(-a^2 / 2) + a sqrt(pi / 2) erf(a / sqrt 2)

with a = A / s and C/N0 = a^2 / (2 T). R rises from 1 at a = 0, as
1 + a^2 / 2 for a weak signal and as a sqrt(pi / 2) for a strong one. The pass
converts M and Q from the state before the update with a logarithm:

- L(x) = 0 for x = 0, otherwise 32 k + (the five bits of x below its leading
  one at bit k, zero-filled below bit 0), a base-2 logarithm in 1/32 octave
- d = L(M) - L(Q)
- cn0 = C(d) from the table below for 0 <= d <= 26, and C(0) for d < 0
- cn0 by the refined rule below for d >= 27

Release 1.0 took the linear rule cn0 = 100 + ((3 d) >>> 2) for every d, and
release 1.1 for d >= 27. It is the strong-signal form of R,
C/N0 = (M / Q)^2 / (pi T). The factor 3/4 approximates
20 log10(2) x 4 / 32 = 0.7526, and 100 is 10 log10(1000 / pi) x 4.

Below d = 27 the linear rule gives less than 120 (30 dB-Hz). It would read
high there, because the noise's share exp(-a^2 / 2) of R counts as signal, and
it could not read below 25 dB-Hz. C(d) inverts R instead. The folded column
below is 4 x 10 log10(a^2 / (2 T)) for a = R^-1(2^(d / 32)), which holds for an
exact L, noise-free averages and no phase error. With the testbench's noise of
64 LSB the entries depart from it for four reasons:

- L reads up to 0.12 octave low, from Mitchell's approximation and the
  dropped bits. L(Q) reads 2.6 units low at Q = 6,536, while the error of L(M)
  falls to about half a unit where M passes 8,192.
- M and Q average to 128 E\|x\|' + 63.5, because the update truncates M / 128.
- The carrier loop's phase error, of variance Bn / (C/N0) (1 + 1 / (2 T C/N0))
  for the noise bandwidth Bn of the channel's gains, moves signal from I into
  Q. At 20 dB-Hz with the narrowest gains (Bn = 5.04 Hz) the variance is
  0.30 rad^2, which lowers the signal in I by 14% and raises Q by 3%.
- d has a standard deviation of 3.2 to 3.8 units from 20 to 25 dB-Hz, and the
  mean of a table over noisy d reads low where the table bends.

At 20 dB-Hz a quarter of the readings have d <= 0, 15% at 21 dB-Hz and 6.5% at
22 dB-Hz. Read as zero they would lower the mean estimate at 20 dB-Hz by about
5 dB and make it the noisiest step of the range, so d <= 0 reads C(0) = 72
(18 dB-Hz), a value set for the mean like every other entry.

We computed the distribution of L(M) and L(Q) at each C/N0 from 20 to 32 dB-Hz
in steps of 0.25 dB. M and Q were taken as normal, with the mean above and
128^2 / 255 times the variance of \|x\|', both averaged over the phase error
at 12 points, and L was applied to every integer value. A first table gave
each d the C/N0 at which d is the mean, and d <= 0 that of d = 0. Its entries
were then moved in whole steps, keeping the table monotonic, to lower the sum
of the squared error of the mean estimate and the squared departure from the
first table, both in dB. ``eco/cn0_table.py`` computes C(d).

.. list-table::
   :header-rows: 1
   :widths: 11 11 11 11 11 11 11 11 12

   * - d
     - folded
     - C(d)
     - d
     - folded
     - C(d)
     - d
     - folded
     - C(d)
   * - 0 or less
     -
     - 72
     - 9
     - 94
     - 93
     - 18
     - 109
     - 108
   * - 1
     - 54
     - 75
     - 10
     - 96
     - 95
     - 19
     - 110
     - 110
   * - 2
     - 66
     - 77
     - 11
     - 98
     - 96
     - 20
     - 111
     - 111
   * - 3
     - 73
     - 80
     - 12
     - 100
     - 98
     - 21
     - 112
     - 112
   * - 4
     - 79
     - 83
     - 13
     - 101
     - 100
     - 22
     - 113
     - 114
   * - 5
     - 83
     - 85
     - 14
     - 103
     - 102
     - 23
     - 114
     - 115
   * - 6
     - 86
     - 88
     - 15
     - 105
     - 103
     - 24
     - 115
     - 116
   * - 7
     - 89
     - 90
     - 16
     - 106
     - 105
     - 25
     - 116
     - 117
   * - 8
     - 92
     - 91
     - 17
     - 107
     - 107
     - 26
     - 117
     - 118

Every entry is below 120, so wherever C(d) applies the bandwidth rule gives
base 0 and the slip test THR = 12,288.

Refined estimate
^^^^^^^^^^^^^^^^

From d = 27 up each logarithm is refined before the ratio is scaled. The
fraction f of L stands for the values of 1 + x from 1 + f / 32 to
1 + (f + 1) / 32, over which Mitchell's approximation reads log2(1 + x) as x
and so reads up to 0.086 octave low. The refined logarithm takes the mean of
log2(1 + x) over the fraction's bin instead:

- T(f) = 8192 times the integral of log2(1 + x) from f / 32 to (f + 1) / 32,
  rounded
- Lf(x) = 256 k + T(f) for L(x) = 32 k + f, a base-2 logarithm in 1/256 octave
- d' = Lf(M) - Lf(Q)
- n = d' >> 5, limited to 31
- cn0 = (385 d' + 512 B(n)) >> 12, saturated to 255

T(f) replaces the five fraction bits, so Lf takes no adder. Wherever d >= 27,
d' lies between 203 and 6,135. The factor 385 / 4096 = 0.09399 stands for
4 x 20 log10(2) / 256 = 0.09407. B is in 1/32 dB-Hz. It starts from
4 x 10 log10(1000 / pi) = 100.12 LSB of cn0 and half an LSB for the rounding,
which is 805, and its entries depart from that value for two reasons:

- Below 805 they take out the noise's share of R, which counts as signal and
  raises the linear rule by 0.43 dB at 30 dB-Hz and 0.03 dB at 34 dB-Hz.
- Above 805 they make up for the carrier loop's phase error, which moves
  signal from I into Q. For a strong signal it raises Q by about T Bn, which
  lowers M / Q by 0.16 dB at the widest gains (Bn = 18.54 Hz).

B(31) holds from d' = 992 (48.6 dB-Hz) up, where the gains no longer change,
and there the factor's shortfall stays below 0.01 dB up to 55 dB-Hz. Entries 0
to 5 lie below the least d' and only complete the table.

We evaluated the mean estimate as for C(d), at each C/N0 from 29 to 56 dB-Hz in
steps of 0.25 dB, with the phase error of the gains that the true C/N0
selects. Every entry of B started at 805 and moved in steps of one, taking its
neighbours along where the order required it, while that lowered the sum of
the squared errors of the mean. B does not decrease, so cn0 never falls as d'
rises, and for d >= 27 it never reads below C(26) = 118.
``eco/cn0_table_1_2.py`` computes T and B and prints the evaluation.

.. list-table::
   :header-rows: 1
   :widths: 12 13 12 13 12 13 12 13

   * - f
     - T(f)
     - f
     - T(f)
     - f
     - T(f)
     - f
     - T(f)
   * - 0
     - 6
     - 8
     - 87
     - 16
     - 154
     - 24
     - 210
   * - 1
     - 17
     - 9
     - 96
     - 17
     - 161
     - 25
     - 216
   * - 2
     - 28
     - 10
     - 105
     - 18
     - 168
     - 26
     - 223
   * - 3
     - 38
     - 11
     - 113
     - 19
     - 176
     - 27
     - 229
   * - 4
     - 49
     - 12
     - 122
     - 20
     - 183
     - 28
     - 235
   * - 5
     - 59
     - 13
     - 130
     - 21
     - 190
     - 29
     - 241
   * - 6
     - 68
     - 14
     - 138
     - 22
     - 197
     - 30
     - 247
   * - 7
     - 78
     - 15
     - 146
     - 23
     - 203
     - 31
     - 253

.. list-table::
   :header-rows: 1
   :widths: 12 13 12 13 12 13 12 13

   * - n
     - B(n)
     - n
     - B(n)
     - n
     - B(n)
     - n
     - B(n)
   * - 0
     - 797
     - 8
     - 799
     - 16
     - 807
     - 24
     - 809
   * - 1
     - 797
     - 9
     - 803
     - 17
     - 808
     - 25
     - 809
   * - 2
     - 797
     - 10
     - 805
     - 18
     - 808
     - 26
     - 809
   * - 3
     - 797
     - 11
     - 805
     - 19
     - 808
     - 27
     - 810
   * - 4
     - 797
     - 12
     - 807
     - 20
     - 808
     - 28
     - 810
   * - 5
     - 797
     - 13
     - 807
     - 21
     - 808
     - 29
     - 810
   * - 6
     - 797
     - 14
     - 807
     - 22
     - 809
     - 30
     - 810
   * - 7
     - 797
     - 15
     - 807
     - 23
     - 809
     - 31
     - 811

We simulated ``trk_cn0`` over the 409,600 pairs of its inputs that give every
reachable value of L(M) and L(Q), zero and one counted apart, with cn0 loaded
two cycles after the logarithms. Its cn0 equals the reference model's for
every pair. The same simulation with T(19) raised by one failed on 345 pairs.

Timing of the estimate
^^^^^^^^^^^^^^^^^^^^^^

The logarithms load at the end of cycle 3 (``load_log``) and cn0 at the end of
cycle 5 (``load``), so the logic between them has cycles 4 and 5. An engine
starts a pass at most every 4 cycles. ``log_i`` and ``log_q`` therefore hold
from the end of cycle 3 until the end of cycle 3 of the next pass, and no
other load of cn0 falls between. The constraints give the paths from
``log_i`` and ``log_q`` to the D pins of ``cn0`` two cycles for setup, with the
hold check on the launching edge.

Two conditions keep this safe:

- ``log_i`` and ``log_q`` must not change at the clock edge before any edge
  that loads cn0, that is, ``load_log`` is never high in the cycle before a
  cycle with ``load`` high. A checker that the project's own check binds into
  every estimator asserts this over the bench's whole run list
  (:doc:`verification`).
- At that earlier edge cn0 is not loaded and must keep its value, because the
  pass before reads it for its record in the same cycle 5. The logic at the D
  pins of ``cn0`` must block the logarithms while ``load`` is low. The next
  value, ``next_cn0``, is therefore a kept net, so that synthesis cannot fold
  the enable into the estimate's logic. With ``load`` held at 0, the timer
  then finds no path from ``log_i`` or ``log_q`` to a D pin of ``cn0`` in the
  routed netlist (``make cn0-hold-check``). Without the kept net, one bit of
  cn0 stayed reachable.

The estimate holds for four cycles as before.

Accuracy
^^^^^^^^

Below 29 dB-Hz the estimate is that of release 1.1. The table gives the error
of the mean of cn0 in the evaluation of C(d), for the linear rule alone and for
the estimate as specified. A bit-exact simulation of the estimator alone, with
8,000 channels for 400 epochs to settle and 1,600 epochs averaged at each step
and the same phase error, agreed with it within 0.03 dB.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - C/N0 (dB-Hz)
     - linear rule alone (dB)
     - estimate (dB)
   * - 20
     - +5.45
     - +0.12
   * - 21
     - +4.73
     - -0.13
   * - 22
     - +4.08
     - -0.18
   * - 23
     - +3.49
     - -0.11
   * - 24
     - +2.94
     - +0.00
   * - 25
     - +2.37
     - +0.02
   * - 26
     - +1.78
     - -0.06
   * - 27
     - +1.23
     - -0.11
   * - 28
     - +0.77
     - -0.09

From 30 dB-Hz up the table below compares release 1.1 with release 1.2.
The testbench columns come from the ``cn0`` run as release 1.1's bench had
it, one seed a run, run once for each of seeds 1 to 6 (four segments of 60
sampled epochs), and give each step's mean error farthest from zero over
those six runs. The four-seed run that now stands (:doc:`verification`) is
the one that sign-off takes; its figures for release 1.2 are in the records
of the run that states the release.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - C/N0 (dB-Hz)
     - evaluation, 1.1 (dB)
     - evaluation, 1.2 (dB)
     - testbench, 1.1 (dB)
     - testbench, 1.2 (dB)
   * - 30
     - +0.04
     - -0.02
     - +0.08
     - -0.03
   * - 31
     - +0.06
     - -0.01
     - +0.10
     - -0.03
   * - 32
     - +0.13
     - 0.00
     - +0.14
     - -0.05
   * - 33
     - +0.26
     - +0.01
     - +0.27
     - -0.03
   * - 34
     - -0.01
     - 0.00
     - -0.02
     - -0.04
   * - 35
     - -0.20
     - 0.00
     - -0.23
     - -0.03
   * - 36
     - -0.28
     - 0.00
     - -0.32
     - -0.06
   * - 37
     - -0.24
     - +0.01
     - -0.30
     - -0.05
   * - 38
     - -0.11
     - -0.02
     - -0.13
     - -0.03
   * - 39
     - +0.17
     - +0.02
     - +0.18
     - +0.03
   * - 40
     - -0.07
     - 0.00
     - -0.08
     - -0.03
   * - 41
     - -0.24
     - 0.00
     - -0.27
     - -0.03
   * - 42
     - -0.36
     - -0.02
     - -0.34
     - -0.02
   * - 43
     - -0.33
     - -0.01
     - -0.35
     - -0.05
   * - 44
     - -0.17
     - -0.01
     - -0.19
     - +0.02
   * - 45
     - +0.13
     - +0.01
     - +0.18
     - +0.04
   * - 46
     - -0.17
     - -0.05
     - -0.17
     - -0.05
   * - 47
     - -0.33
     - 0.00
     - -0.32
     - +0.05
   * - 48
     - -0.42
     - -0.01
     - -0.43
     - +0.04
   * - 49
     - -0.38
     - 0.00
     - -0.37
     - +0.07
   * - 50
     - -0.24
     - +0.01
     - -0.22
     - +0.06
   * - 51
     - +0.06
     - +0.01
     - +0.13
     - +0.07
   * - 52
     - -0.19
     - 0.00
     - -0.15
     - +0.05
   * - 53
     - -0.36
     - +0.02
     - -0.35
     - +0.05
   * - 54
     - -0.48
     - -0.02
     - -0.49
     - -0.03
   * - 55
     - -0.38
     - +0.02
     - -0.35
     - +0.08

Release 1.1's linear rule follows Mitchell's approximation, with a period of
6 dB, and the phase error lowers it further at the wider gains, so its steps
lay between -0.49 and +0.27 dB on these runs. The refined rule keeps every step
within 0.08 dB on the same runs and in the evaluation.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - seeds 1 to 6
     - ``cn0_error_max_db_25_55``
     - ``cn0_error_max_db_30_55``
     - ``cn0_rise_min_db_20_25``
   * - release 1.1
     - 0.43 to 0.50
     - 0.43 to 0.50
     - 0.59 to 0.68
   * - release 1.2
     - 0.26 to 0.30
     - 0.06 to 0.08
     - 0.59 to 0.68

The 25 dB-Hz step now sets ``cn0_error_max_db_25_55``. It and the rise from 20
to 25 dB-Hz come from C(d), as in release 1.1.

In release 1.1 the path from the logarithms to cn0 had one cycle, and a
correction of this kind missed the partition's setup time by 5.9 ns after the
ECO's placement and routing. With two cycles the refined rule fits. Its cone
from the log registers to cn0 has 431 cells after synthesis of ``trk_cn0``
alone, against 176 for release 1.1's, and 516 in the partition's synthesis,
which aims it at one cycle.

Gains, slip test and records
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bandwidth rule and the slip test are unchanged, and from 30 dB-Hz up they
see the refined cn0. The table gives each of their thresholds with the true
C/N0 at which half the estimates reach it in the evaluation.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - cn0
     - switches
     - nominal (dB-Hz)
     - 1.1 (dB-Hz)
     - 1.2 (dB-Hz)
     - move (dB)
   * - 120
     - base 1
     - 30
     - 29.62
     - 29.63
     - +0.01
   * - 136
     - base 2
     - 34
     - 33.72
     - 33.90
     - +0.18
   * - 152
     - base 3
     - 38
     - 38.04
     - 37.86
     - -0.18
   * - 168
     - base 4
     - 42
     - 42.23
     - 41.82
     - -0.41
   * - 184
     - base 5
     - 46
     - 45.88
     - 45.88
     - 0.00
   * - 160
     - THR bin 10
     - 40
     - 39.84
     - 39.84
     - 0.00
   * - 176
     - THR bin 11
     - 44
     - 44.08
     - 43.93
     - -0.15
   * - 192
     - THR bin 12
     - 48
     - 48.30
     - 47.91
     - -0.39
   * - 208
     - THR bin 13
     - 52
     - 52.00
     - 51.85
     - -0.15
   * - 224
     - THR bin 14
     - 56
     - 56.16
     - 55.86
     - -0.30
   * - 240
     - THR bin 15
     - 60
     - 60.40
     - 59.87
     - -0.53

The refined rule rounds cn0 to the nearest quarter dB-Hz where the linear rule
truncated, which alone moves a switching point 0.125 dB down. Every point of
release 1.2 lies within 0.18 dB below its nominal C/N0, apart from 120, which
stays where release 1.1 switched (29.6 dB-Hz).

- Gains: a channel changes bandwidth index at most 0.41 dB earlier than in
  release 1.1 (at 168), and closer to the thresholds that the bandwidth rule
  states.
- Slip test: THR is five times the phase noise at the low edge of its bin. At
  a switching point 0.16 dB below that edge the phase noise is 2% larger, so
  THR is still 4.9 times it. Release 1.1 switched up to 0.40 dB late, which
  widened the test by its bias alone.
- Records: beat 0 carries the refined cn0, which the top passes on unchanged.
  The S4 unit does not use it.

Phase-rate estimator
~~~~~~~~~~~~~~~~~~~~

The phase rate in the record is a_new, the loop's frequency-rate state, which
the Kalman filter already smooths over about 1 / Bn. It is sign-extended to 16
bits in 2^-29 cycle/epoch^2 (1.863 mHz/s). We keep no separate filter, because
a second average would only delay the gain solver's response to the onset of
phase scintillation.

Slip test
~~~~~~~~~

The pass flags a slip when the innovation leaves a band scaled from C/N0:

- ``slip = not lost and not restart and |e| > THR[cn0 >> 4]``

THR is five times the Costas phase noise (with squaring loss) at the low edge of
each 4 dB-Hz bin, limited to 12,288 (0.19 cycle):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - cn0 >> 4
     - C/N0 (dB-Hz)
     - THR (2^-16 cycle)
   * - 0 to 9
     - below 40
     - 12288
   * - 10
     - 40 to 44
     - 11949
   * - 11
     - 44 to 48
     - 7431
   * - 12
     - 48 to 52
     - 4661
   * - 13
     - 52 to 56
     - 2934
   * - 14
     - 56 to 60
     - 1849
   * - 15
     - 60 and above
     - 1166

The test is held off in the pass after a start or a gap, because the
prediction across the gap leaves a large innovation that is not a slip.

Decimator
~~~~~~~~~

The decimator sums the prompt power t = (pi^2 + pq^2) >> 8 (at most 2^27)
over 10 epochs. Channel c closes its window in the pass whose ``decim_count``
equals c mod 10, so the records of a partition spread evenly over the epochs.

- close = (decim_count == chan mod 10)
- sum_open = t if restart, otherwise sum + t (31 bits)
- P_open = P or restart, R_open = R or restart
- X_open = slip, or X and not restart
- emit = not lost and close and not P_open

A window that began after a restart is partial, so its close emits no record
and only clears P. The first complete window after it emits the first record,
with the restart flag. The slip flag covers the window's epochs.

State write
~~~~~~~~~~~

In a normal pass (not lost) the new state is:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - new value
   * - stamp
     - epoch
   * - L, S
     - 0
   * - a, phi, f, M, Q
     - a_new, phi_new, f_new, M_new, Q_new
   * - sum, P, X
     - 0 if close, otherwise sum_open, P_open, X_open
   * - R
     - 0 if emit, otherwise R_open
   * - band
     - band
   * - reserved
     - 0

In a lost pass every field keeps its value, L becomes 1 and the reserved bits
are written zero. A lost channel sends no records and its NCO words stay at
u = f and ``nco_code`` = aid, the values that its frozen state gives, until the
host writes new start values.

Record
~~~~~~

When emit is set, the engine raises ``rec_valid`` with 128 bits in
``rec_data`` = {beat3, beat2, beat1, beat0}. The partition inserts its sequence
count into beat 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - beat
     - bits
     - content
   * - 0
     - [31:25]
     - chan
   * - 0
     - [24:17]
     - zero (sequence count, inserted by the partition)
   * - 0
     - [16:9]
     - cn0
   * - 0
     - [8]
     - X_open (a slip in the window)
   * - 0
     - [7]
     - R_open (first record after a start or gap)
   * - 0
     - [6]
     - zero, because a lost channel sends no records
   * - 0
     - [5:0]
     - epoch [5:0]
   * - 1
     - [31:0]
     - sum_open, zero-extended
   * - 2
     - [31:0]
     - phi + e, the measured carrier phase of the closing epoch
   * - 3
     - [31:16]
     - a_new, sign-extended
   * - 3
     - [15:0]
     - zero

Gaps
----

In survey mode a channel of a band that is not tracked gets no dumps, so its
stamp falls behind. On its next dump the pass sees gap = epoch - stamp.

- A gap of 2 to MAX_GAP epochs is a restart: the frequency prediction spans
  the gap, the slip test is held off, the decimation window restarts and the
  next record carries the restart flag.
- A gap beyond MAX_GAP loses the channel: L is set, the state is frozen, no
  records are sent and the NCO words are held, until the host writes new start
  values.

The partition's stamp scan can also set L in word 0, with the same effect on the
channel's next pass.

Engine timing
-------------

The engine accepts a ``start`` every 4 cycles or any multiple of 4, so that two
engines interleave on the fixed slot counter. Channels are independent, and the
engine holds no per-channel state. Cycle 0 is the ``start`` cycle, in which
``chan``, the dump fields, ``epoch`` and ``decim_count`` must be valid and come
straight from registers.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - signal
     - cycle
     - note
   * - ``state_in``, ``gains_in``
     - 3
     - READ_LATENCY, sampled in this cycle only
   * - ``nco_valid``
     - 10
     - NCO_LATENCY; ``nco_chan``, ``nco_carr`` and ``nco_code`` are valid in
       this cycle
   * - ``state_valid``, ``rec_valid``
     - 12
     - ENGINE_LATENCY; ``state_chan``, ``state_out`` and ``rec_data`` are
       valid in cycles 12 and 13

The shell adds up to 3 cycles between a dump's acceptance and ``start``, so the
NCO words leave at most 13 cycles after acceptance, against the specification's
24. The engine's clock must run from its ``start`` until 14 cycles after it.

Pipeline
~~~~~~~~

Each stage holds about 4.5 ns of logic at the slow corner. A register that
carries a channel's value for more than one cycle is loaded once per pass, in a
fixed cycle, and holds until the next pass loads it 4 cycles later. Two 18 x 18
multipliers, each split into two 18 x 9 halves and a final adder, take one
product per cycle with a latency of 2 cycles. Each takes four products per pass
in fixed cycles, one in each cycle modulo 4, so two passes never meet on a
multiplier.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - work
     - multipliers
   * - 0
     - Costas inversion, CORDIC iterations 0 and 1, early and late envelopes,
       prompt magnitudes, close
     - pi pi, pq pq
   * - 1
     - CORDIC 2 and 3; sum and difference of the envelopes
     -
   * - 2
     - CORDIC 4 and 5; leading one of the sum, diff x C_m; t
     -
   * - 3
     - CORDIC 6 and 7; D; state and gains arrive: pass type, g, M_new,
       Q_new, sum_open, logarithms of M and Q
     -
   * - 4
     - CORDIC 8 and 9, e; first cycle of cn0
     -
   * - 5
     - second cycle of cn0, recorded phase
     - g a, fh R
   * - 6
     - slip test
     - G2 e, G1 e
   * - 7
     - f_pred, aid, flags
     - G3 e, Gc D
   * - 8
     - f_new, u
     -
   * - 9
     - a_new, phi_new, ``nco_code``; output registers load
     -
