S4 unit and gain solver
=======================

The S4 unit (``u_s4``, ``trk_s4_unit``) takes every record from the link merge,
detrends its carrier phase and prompt power, and keeps each channel's window
statistics in 192 bits of state. At the end of a channel's window it sends one
S4 packet with S4, sigma-phi and the record count. The gain solver (``u_gain``,
``trk_gain_solver``) sees the same records and refreshes each channel's loop
gains once every gain interval.

Both units run on TCLK_T. Their ports are listed in :doc:`interface`, and the
packet layout is in the constants of ``trk_pkg``.

Phase detrending
----------------

The customary sixth-order Butterworth high-pass at 0.1 Hz, run at 100 Hz,
needs about 300 to 400 bits per signal, because its poles lie within 0.002 of
the unit circle. We therefore run a sixth-order observer on blocks of 25
records (0.25 s) and evaluate its trend inside the block record by record.

The observer state is a trend polynomial and three higher differences:

* theta, the trend phase at the first record of the block,
* omega, the trend phase step per record,
* alpha, the change of omega per record,
* beta3, beta4 and beta5, the block-to-block changes of alpha, beta3 and beta4.

Record j of a block (j = 0 to 24) has the residual

    y = x - (theta + omega j + alpha j (j - 1) / 2)

where x is the record's carrier phase. At the end of the block, with A the sum of
the 25 residuals, the state advances by one block and is corrected:

    theta' = theta + 25 omega + 300 alpha + K1 A
    omega' = omega + 25 alpha + K2 A
    alpha' = alpha + beta3 + K3 A
    beta3' = beta3 + beta4 + K4 A
    beta4' = beta4 + beta5 + K5 A
    beta5' = beta5 + K6 A

The block transition has six eigenvalues at 1, so the transfer from the block
means of x to the block means of y has six zeros at DC. The gains place the
six closed-loop poles on the bilinear, prewarped sixth-order Butterworth
high-pass at 0.1 Hz for a 4 Hz block rate (pole radii 0.960, 0.895 and 0.859).
A polynomial phase of degree two or less, which covers constant Doppler and
Doppler rate, leaves y at zero once the loop has settled.

.. list-table:: Observer gains
   :header-rows: 1

   * - gain
     - value (state unit per cycle of block sum)
     - integer in ``trk_s4_pkg``
   * - K1
     - 2.11774e-2
     - 5552 / 2^18
   * - K2
     - 2.43087e-4
     - 2039 / 2^23
   * - K3
     - 1.92470e-6
     - 8267 / 2^32
   * - K4
     - 2.44732e-7
     - 16818 / 2^36
   * - K5
     - 1.90970e-8
     - 10499 / 2^39
   * - K6
     - 7.18297e-10
     - 12636 / 2^44

The integers are scaled to the state units below and to a block sum in units
of 2^-11 cycle. The reference script ``model/s4_exact.py`` derives both columns.

An observer in this form has a unit first impulse response, so its block-mean
response is the Butterworth high-pass divided by the Butterworth numerator
gain G = 0.73797. Left alone this would overstate the block-mean share of the
energy by 1/G^2. We correct the energy at every block end by

    - (1 - G^2) A^2 / 25

which replaces the block-mean part of the block's energy by the Butterworth
one and leaves the in-block part alone. The correction never exceeds the
block's own energy, because A^2 / 25 is at most the sum of the squared
residuals.

With this correction the amplitude response of the detrending, measured with
sine inputs, matches the Butterworth high-pass within 2% from 0.15 Hz to 1 Hz
and within 0.3% above 2 Hz. On the synthetic scintillation of the error script the exact reference
reads sigma-phi 1.7% to 2.1% above the 100 Hz Butterworth figure, and on quiet
data within 0.3% of it.

Start and settling
~~~~~~~~~~~~~~~~~~

A channel starts when its record carries the restart or lost flag, when its
state is empty (the reset sweep leaves j, blocks and the settled flag at zero),
or when bits [2:1] of the record's epoch index are not one more than the
stored ones, which shows that one to three records were missed.

We start the observer in three steps:

* The start record sets theta to its phase and clears everything else.
* The next six blocks (150 records) capture the trend and add nothing to the
  block sum or the phase energy. The trend is a line through the start
  record, set again at the capture points N = 1, 2, 4, ..., 128 records
  after the start.
* From the seventh block on the observer runs, with alpha and the betas at
  zero. The rest of the first window only settles it and gives no packet.

At a capture point with residual r, in record j of its block,

    omega' = omega + r / N,    theta' = theta + r (N - j) / N

so that the line passes through the start record and record N. The factor
(N - j) / N is 0 in the first block, 25/32 at N = 32 and 64, and 125/128 at
N = 128, so both updates are shifts and adds of r. A first window shorter
than six blocks ends the capture with it.

Capture range
~~~~~~~~~~~~~

Let sigma be the record phase noise and a the Doppler rate (1 Hz/s is 10^-4
cycle per record^2). The capture holds while no residual leaves the +-2 cycles
in which it is taken, and the observer holds while its transient stays clear
of them. A residual above 1 cycle is clipped in the block sum, which only
slows the loop.

* The first capture point takes the Doppler over one record, modulo 4 cycles
  like omega itself, so any constant Doppler is captured.
* At each later point N the residual is the noise e(N) + e(0) - 2 e(N/2),
  with a standard deviation of sqrt(6) sigma, plus a N^2 / 4 from the Doppler
  rate, which is largest at N = 128 (0.41 cycle at 1 Hz/s).
* The observer starts with the frequency error (e(128) - e(0)) / 128, a
  standard deviation of 1.1 Hz per cycle of sigma.
* The observer's transient peaks at 0.79 cycle per Hz/s of Doppler rate
  (at 5.5 s) and at 0.55 cycle per Hz of frequency error (at 4.2 s). Both
  figures and the settling below are printed by ``model/s4_exact.py`` from
  the exact structure.

At 30 dB-Hz, where sigma is 0.73 rad (0.116 cycle), the capture residuals
have a standard deviation of 0.29 cycle, which leaves 5.6 standard deviations
at N = 128 and 1 Hz/s. With four standard deviations of frequency error
(0.51 Hz) and of record noise, the observer's residual peaks at
0.79 + 0.28 + 0.46 = 1.53 cycles at 1 Hz/s. We therefore give the capture
range as:

* record noise up to 0.73 rad rms, which covers 30 to 55 dB-Hz,
* Doppler rates up to +-1 Hz/s,
* any constant Doppler.

The transient of a 1 Hz/s Doppler rate falls to 0.071 rad rms from 30 s to
40 s after the start, 0.014 rad from 40 s to 50 s and 0.003 rad from 50 s to
60 s. That of a 1 Hz frequency error falls to 0.007 rad from 40 s to 50 s.
With the default window of 6,000 records the first packet covers 60 s to
120 s, so a quiet channel reads its record noise from its first packet on.
A first window below 5,000 records can leave part of the Doppler rate's
transient in the first packet.

Intensity detrending
--------------------

S4 uses the deviation of the prompt power from a first-order low-pass level L:

    q = P / L - 1,    L' = L + (P - L) / 256

The level's cut-off is 0.062 Hz. The ratio to the level is the usual
normalization, but with a first-order trend instead of a sixth-order one, which
saves about 100 bits. Its costs, measured against the customary
P / LP6(P) figure with the 100 Hz reference:

* Quiet data and moderate scintillation: S4 within 3% of the customary value.
* Strong scintillation with most intensity power between 0.1 and 0.3 Hz: S4
  up to 15% low, because the level follows part of that band.
* A power ramp of r per second adds a constant ratio of about 2.56 r to q, so a
  1 dB per minute ramp adds 0.01 in quadrature to S4.

The power is first scaled by a per-channel exponent E (the scale), chosen so
that the level stays between 2^11 and 2^12. The exponent moves by one step
whenever the level leaves that range. The scaled power is clipped at
2^15 - 1, so q is clipped at 15.

Window statistics
-----------------

Each record adds y^2 (y rounded to 2^-12 cycle) to the phase energy, and q^2
(q in 2^-12) to the intensity energy. At the window end

    sigma-phi = 2 pi sqrt(phase energy / N),    S4 = sqrt(intensity energy / N)

where N is the record count of the window. The detrended signals have no DC
content, and their RMS and standard deviation over a window differ by less than
0.1%, so the window mean is not removed.

An energy is held as a 17-bit mantissa M and a 5-bit exponent E, value
M 2^E. A term is rounded to 2^E before it is added, and the sum is shifted
right until it fits 17 bits. E never falls within a window.

The window holds whole blocks. It ends at the first block end where the record
count reaches S4_WINDOW, or at 511 blocks (12,775 records), so the default gives
exactly 6,000 records. The unit reads S4_WINDOW when it takes each record, so a
smaller value ends a longer window at its next block end, and the packet then
carries the true count.

The square root is taken one bit a cycle as the largest r below 2^20 with
r^2 N <= M 2^(E + 8), so r is in units of 2^-16. The packet values are rounded
from it to 2^-12.

State layout
------------

Each channel owns six 32-bit words at address channel x 2 + word in the three
macros of its antenna (``u_ram<3a>`` to ``u_ram<3a+2>``). Word 0 of the three
macros forms the early half, which is read first, and word 1 the late half.
The state is {word5, word4, ..., word0} with macro m holding words 2m and
2m + 1.

.. list-table:: Early half {word4, word2, word0}
   :header-rows: 1

   * - bits
     - field
     - unit and range
   * - 4:0
     - j, record in the block
     - 0 to 24
   * - 13:5
     - blocks in the window
     - 0 to 510
   * - 14
     - settled
     - first window over
   * - 16:15
     - epoch index bits [2:1] of the last record
     -
   * - 31:17
     - theta
     - 2^-13 cycle, modulo 4 cycles
   * - 51:32
     - omega
     - 2^-18 cycle per record, modulo 4 cycles
   * - 68:52
     - alpha
     - 2^-27 cycle per record^2, signed, +-4.9 Hz/s
   * - 85:69
     - level L
     - 2^-5 of the scaled power, 2^16 to 2^17 when normalized
   * - 90:86
     - scale E
     - 0 to 31
   * - 95:91
     - phase energy exponent
     - 0 to 31

.. list-table:: Late half {word5, word3, word1}
   :header-rows: 1

   * - bits
     - field
     - unit and range
   * - 12:0
     - beta3
     - 2^-27, signed, saturating at +-2^-15 cycle per record^2
   * - 25:13
     - beta4
     - 2^-30, signed, saturating at +-2^-18
   * - 38:26
     - beta5
     - 2^-35, signed, saturating at +-2^-23
   * - 55:39
     - block sum A
     - 2^-11 cycle, residual clipped at +-1 cycle
   * - 72:56
     - phase energy mantissa
     - 2^-24 cycle^2 times 2^E
   * - 89:73
     - intensity energy mantissa
     - 2^-24 times 2^E
   * - 94:90
     - intensity energy exponent
     -
   * - 95
     - unused, zero
     -

The widths follow from the signals:

* theta and omega are kept modulo 4 cycles, which is enough while the residual
  stays within 2 cycles. Omega's 2^-18 gives a ramp error below 10^-4 cycle
  over a block.
* alpha covers 4.9 Hz/s, five times the largest Doppler rate of a static
  receiver, with 2^-27 resolution (a quadratic error below 2^-19 cycle over a
  block).
* The beta ranges are twice the largest values of the exact reference in
  severe scintillation. Their resolution keeps the quantized loop within
  0.002 rad of the exact one on noisy data, where the rounding of the small
  corrections is dithered by the noise.
* The block sum of 25 clipped residuals fits 17 bits.
* The energy mantissa bounds the relative error of the energy by N / 2^17 in
  the worst case of every rounding going one way (5% at 6,000 records). With
  noise the rounding errors are independent, and the measured error stays
  below 10^-3.

Every term of the observer update is rounded half up into the unit of its
state, with one exception. Beta4 enters beta3 truncated toward zero while it
lies from -16 to 15, below two LSB of beta3, and rounded half up from there
on. The closed loop becomes unstable once beta4 counts in beta3 at more than
about 1.3 times its weight, and rounding near zero gives up to twice it. On a
noiseless input, which has nothing to dither the rounding, the loop would then
hold a limit cycle of about 10 s at up to 0.007 rad.

Error against the exact result
------------------------------

``tests/unit/s4/error_bound.py`` runs the bit-exact model and the
double-precision reference of the same structure over four 60 s windows of
each synthetic case, after the settling window. The specification bound is

* S4: 0.002 or 2% of the exact value, whichever is larger,
* sigma-phi: 0.006 rad or 2% of the exact value, whichever is larger.

A case without scintillation must also read its record noise within 5% in
every window. The table gives the default run of
``tests/unit/s4/error_bound.py`` (four windows) on the sources of commit
49ada27.

.. list-table:: Largest error of the model in the first four windows
   :header-rows: 1

   * - case
     - S4
     - sigma-phi (rad)
   * - no noise, +1 Hz/s and -1 Hz/s Doppler rate
     - 0.0000
     - 0.0010
   * - quiet (0.03 rad thermal phase noise), 0 and +-1 Hz/s
     - 0.0002
     - 0.0002
   * - record noise of 30 to 55 dB-Hz (0.73 to 0.041 rad), 0 and +-1 Hz/s,
       Doppler up to 3 kHz
     - 0.0001
     - 0.0003
   * - weak power (about 2^11.5 before scaling)
     - 0.0001
     - 0.0002
   * - moderate scintillation (S4 0.3, sigma-phi 0.1 rad)
     - 0.0002
     - 0.0007
   * - strong and severe scintillation (S4 0.8 to 1, sigma-phi 0.3 to 0.8 rad)
     - 0.0003
     - 0.0008

With record noise at any of the levels above the model stays within
0.0003 rad of the exact structure. Without noise a 1 Hz/s Doppler rate adds
at most 0.0010 rad to a channel's sigma-phi.

Pipeline
--------

The unit takes a record only while its sequencer is idle, so records of one
channel never overlap. A record occupies 16 cycles:

.. list-table::
   :header-rows: 1

   * - step
     - work
   * - 0
     - record taken, word 0 read in the three macros of its antenna
   * - 1
     - word 1 read
   * - 2
     - early half, start decision, scaled power, divider start, trend products
   * - 3
     - late half, level update, window and capture decisions
   * - 5
     - residual
   * - 6
     - block sum, capture update, squared residual and block-energy products
   * - 7 to 12
     - observer gains on two shared multipliers
   * - 11
     - intensity ratio ready, its square
   * - 13
     - phase energy add
   * - 14
     - phase normalization, intensity energy add, word 0 written
   * - 15
     - intensity normalization, word 1 written, window result handed to the
       root engine

Every product comes from one of two 20 x 18 multipliers, each two stages deep.
The divider gives two quotient bits a cycle. The root engine computes the phase
root and then the intensity root, about 60 cycles in all. A window end that
finds the engine still busy holds the sequencer in step 15, so back-to-back
window ends of different channels slow the record rate to one every 60 cycles
or so. The worst burst is 52 channels that started together, whose window ends
fall in one epoch: about 3,100 cycles against 150,000 in the field, while each
partition's FIFO holds more than its 13 records of an epoch. In a test with
1,000-cycle epochs such a burst backs up the links, so tests start channels at
different times or accept the drops.

After ``rst_n`` the unit writes zero to the 256 addresses of all twelve macros
in 256 cycles, with ``busy`` high and ``obs_ready`` low.

S4 packet
---------

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 63:62
     - type, 2'b10
   * - 0
     - 61:60
     - antenna
   * - 0
     - 59:53
     - channel
   * - 0
     - 52:37
     - record count N
   * - 1
     - 63:48
     - S4, unsigned, 2^-12, saturating at 65535
   * - 1
     - 47:32
     - sigma-phi, unsigned, 2^-12 rad, saturating at 65535

All other bits are zero.

Gain solver
-----------

Every GAIN_INTERVAL epochs (at least 10) the solver starts a pass. Instead of a
512-bit due map it uses the decimation stagger: a channel closes one record every
10 epochs, so any 10 consecutive closing epochs of an antenna hold exactly one
record of each of its channels. The first record of an antenna after the pass
starts opens a window of 10 closing epochs, measured with the record's own
epoch index modulo 64, and every record inside it is due. Records of one
antenna arrive in closing order, and the window closes at the first record past
it. The state is an armed flag, an open flag and a 6-bit reference per antenna.

For a due record the bandwidth index is the loop specification's rule: a base
of 0 to 5 from C/N0 (steps at 30, 34, 38, 42 and 46 dB-Hz), plus 1 when the
magnitude of the phase rate reaches 1024 and plus 2 when it reaches 4096. The
gain pair of that index in ``trk_loop_pkg::GAIN_TABLE`` is loaded into the
one-pair register, two cycles after the record, and offered to the write bus.

The solver never holds ``obs_ready`` low after reset. A due record that finds
the pair register still waiting is skipped, and its channel keeps its gains
until the next pass. Lost records are never due.

Verification
------------

* ``tests/unit/s4/run.sh`` builds the unit with the macros' functional model
  and compares it with ``trk_s4_model::s4_step`` over 20,000 records of twelve
  channels (restarts, lost records, skipped records, phase jumps, power steps,
  spikes and zero power, a window change in mid-run, random result stalls). It
  checks the 192-bit state in the macros after every record, every S4 packet,
  the reset sweep from random macro contents and the 16-cycle record spacing.
* The same bench then sends one record whose residual is 8 LSB below +2
  cycles, which the block sum must clip at +1 cycle, and runs six quiet
  channels with S4_WINDOW at 6,000 over two windows. They have record noise
  at 30, 35, 40, 45, 50 and 55 dB-Hz (0.73 to 0.041 rad), Doppler up to
  3 kHz and Doppler rates of 0, +1 and -1 Hz/s in turn. Each packet must read
  the record noise within 10%. ``+quiet_all`` runs every rate at every level
  (18 channels), and ``+quiet_records=N`` sets the records per channel.
* Before the quiet channels the bench runs four noiseless ramps over two
  windows: the error script's two noiseless cases with the same records,
  +0.5 Hz/s at 1,500 Hz and -0.8 Hz/s at 2,500 Hz. In the window of the first
  packet each must read sigma-phi of at most 0.003 rad, and the block sum
  before the last record of every block must stay within 64 LSB
  (2^-5 cycle).
* ``tests/unit/s4/run_gain.sh`` checks the gain solver's pairs against
  ``trk_s4_model::gain_pair`` and that every channel gets exactly one pair per
  pass while the write bus takes pairs at once.
* ``tests/unit/s4/error_bound.py`` checks the bounds above.

Synthesis and timing
--------------------

Synthesized alone at the slow corner (1.08 V, 125 C) against 6.52 ns with
0.2 ns uncertainty, the S4 unit comes to 14,585 cells (1,511 registers) and
the gain solver to 553, 15,138 in all. The longest logic path without wires
is then 4.9 ns, in the second multiplier stage and the energy exponent. The
energy update is split over two steps for that reason: alignment and add in
one, and in the next the normalization (the leading one of the total, the
mantissa shift and the new exponent). Synthesized against a 5 ns clock the
unit reaches the 4.5 ns aim of logic per stage (4.52 ns, the energy exponent)
at 15,620 cells. These figures are those of the first split, which still
found the exponent in the add's step. On the routed top of release 2.0 that
step missed the clock by 0.19 ns (run r14), so the leading-one search moved
into the next step, and the new exponent is chosen among values made from the
held exponent alone, which does not change between step 2 and the next pass.
Both normalizations read the registered total, the phase one for word 0 in
step 14 and the intensity one for word 1 and the root engine in step 15. An
equivalence proof holds this form equal to the single-step one for every
mantissa, exponent and term (``make s4-normalize-proof``).

The capture of the observer (Start and settling) adds four registers and
shifts and adds on the residual in step 6, with its decisions taken in step 3
from the registered fields. With the crossing repairs of the same commits the
top's synthesis grew from 20,076 cells (run r17) to 20,915 (run r19).

The macros of antennas 0 and 1 form one block of two facing rows and those of
antennas 2 and 3 the other, with word r of one antenna straight across the pin
channel from word r of the other. Each block has three read registers in its
pin channel, each fed from its two facing macros through one 2:1 select on the
antenna's low bit, and the antenna's high bit then picks the block. Only 96
read wires leave a block in this way, against 192 with a register for every
macro, which the top's global route could not carry. The read takes the
macro's 5.1 ns and one select into the register.
