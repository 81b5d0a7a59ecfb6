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
- rnd(x, s) = (x + 2^(s-1)) >>> s, rounding half up;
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
``runs/r10_release_1_1.rst``). Releases 1.1 and 1.2 change the estimator
(:doc:`eco`).

M and Q average the prompt magnitudes over a time constant of 128 epochs:

- M_new = M + \|pi\|' - (M >> 7), Q_new = Q + \|pq\|' - (Q >> 7), or M and Q
  in a lost pass

Under carrier lock M / Q estimates A / E|n| for a signal amplitude A in Gaussian
noise of standard deviation s, where E|n| = s sqrt(2 / pi), so
C/N0 = (M / Q)^2 / (pi T). The pass converts M and Q from the state before the
update with a logarithm:

- L(x) = 0 for x = 0, otherwise 32 k + (the five bits of x below its leading
  one at bit k, zero-filled below bit 0), a base-2 logarithm in 1/32 octave
- d = L(M) - L(Q)
- cn0 = 100 + ((3 d) >>> 2), clamped to 0 to 255

The factor 3/4 approximates 20 log10(2) x 4 / 32 = 0.7526, and 100 is
10 log10(1000 / pi) x 4. From 30 to 55 dB-Hz the estimate is within 0.3 dB of
the true C/N0 with noise of standard deviation 64 LSB in the dumps. Below 30 dB-Hz
the magnitude average of I is raised by the noise, and the estimate reads
high, about 26 dB-Hz for a true 20 dB-Hz. The bandwidth rule puts both in index
0, so the bias does not change the gains.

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
     - CORDIC 8 and 9, e
     -
   * - 5
     - cn0, recorded phase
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
