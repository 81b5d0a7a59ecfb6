Verification
============

The top-level testbench ``trk_bank_tb`` drives the whole bank as the chip
would: a correlator on all four antennas, a formatter on the record stream and
a host on the AHB-Lite port. It was written from :doc:`interface`,
:doc:`partition`, :doc:`top`, :doc:`loop` and :doc:`s4`, and it checks every
NCO word, every observation packet and every S4 packet bit for bit against the
reference models. It runs in Verilator, once per run in the list below, and a
run passes when its last line is ``BENCH PASS``.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``tb/trk_bank_tb.sv``
     - clocks, resets, the ``dut`` instance, port rules, the tests and the
       watchdog
   * - ``tb/trk_tb_pkg.sv``
     - register map and gain table as specified, the stimulus random source
       and the simulated signal of one channel
   * - ``tb/trk_tb_correlator.sv``
     - ticks and dumps for the four antennas, a lone tick for the reset
       sweep, NCO feedback, the rate handshake
   * - ``tb/trk_tb_formatter.sv``
     - ``rec_ready`` patterns and stalls, the offer rule, the rate handshake
   * - ``tb/trk_tb_ahb_master.sv``
     - single and back-to-back AHB-Lite transfers, transfers in every cycle,
       ERROR response check
   * - ``tb/trk_tb_scoreboard.sv``
     - per-channel loop and S4 model state, NCO, record and packet checks,
       the gain solver's choice, latency and return figures
   * - ``tests/bench_run.sh``
     - builds the bench into ``build/bench`` and runs every entry

Every bench process samples and drives on the falling edge of its clock. The
dut's outputs are steady there and the bench's inputs are steady at the next
rising edge, so no process needs a delay of its own. The one exception is the
check 50 ps after each assertion of ``rst_n``, which must come before the next
clock edge.

``tests/bench_run.sh`` reads the kit's cell models, in which a mux flop on
CLKH or CLKS takes a select that a TCLK register changes on the same edge, so
a handover there ends one source cycle early. The script gives the muxes'
output cells 50 ps and their flops 100 ps from clock to output, as a clock
tree orders them, and the handover then takes the steps of :doc:`top` as in
the sign-off build. The extra time steps make its runs about 1.7 times
slower (the decimation run took 16.2 s against 9.4 s without them, side by
side on one machine).

Stimulus
~~~~~~~~

Each channel carries a simulated signal: carrier phase and Doppler with a
Doppler rate, a code phase with carrier-aided code Doppler, data bits every
20 ms at a random edge, thermal noise of 64 LSB per component and a C/N0 from
which the amplitude follows, and optional amplitude fades and phase
scintillation. The correlator integrates each epoch with the replica that the
NCO words of the previous epoch set, so the loop is closed through the bench.
Start values are those of a perfect acquisition, so a started channel is in
lock from its first pass. The stimulus comes from the bench's own generator,
seeded by ``+seed``, so a run repeats whatever the simulator does with
``$urandom``.

Channels are started over AHB with their six start words. In survey mode the
correlator sends dumps for L1 channels (even channel numbers) only.

Two cases reach the ends of the datapath ranges. A channel at 75.5 dB-Hz in
the bench's scaling gives dumps near full scale (prompt about 10,000 and
late arms between 4,096 and 8,191 in both I and Q), and it starts an eighth
of a cycle off in carrier phase. A weak channel at about 35 dB-Hz rises by
14 dB in its second S4 window, as when it leaves a blockage, so its power is
16 times its power level for a few records and the intensity ratio
saturates.

Checks
~~~~~~

- The scoreboard runs ``trk_loop_model::engine_pass`` for every dump taken,
  with the epoch and decimation counts of the partition, and compares the NCO
  words of each pass in acceptance order. A second dump of a channel in one
  epoch must give no words and no state change.
- Records follow from the model's passes with the partition's sequence count.
  Each observation packet must match its record, and records of one antenna
  arrive in sequence order. A record missing from the stream counts as a drop,
  and at the end of a run ``DROPS`` must equal the missing packets and
  ``SEQ_GAPS`` must be zero.
- Where the partitions' FIFOs overflow, the stream is kept ready so that the
  packer drops nothing. ``DROPS`` must then stay zero, every missing record
  must be followed by a later one of its antenna, and ``SEQ_GAPS`` must equal
  the number of missing records (at least one). The read clears it to zero.
- Every record goes through ``trk_s4_model::s4_step`` with the window length
  in force, and every S4 packet must match. The packet's unused bits must be
  zero and its count whole blocks.
- The gain solver's choice comes from ``trk_s4_model::gain_pair`` for the due
  records of each pass (a pass after the reset and every ``GAIN_INTERVAL``
  epochs, ten closing epochs per antenna). A new pair, from the solver or the
  host, may take effect in the channel's next pass or the one after, and the
  scoreboard computes both and follows the NCO words. The run reports how many
  pairs took effect in each pass.
- NCO latency is at most 24 cycles from the dump's transfer, and the last NCO
  word of an epoch comes at most 560 cycles after the tick.
- ``rate_req`` rises only after the epoch pass (cycle 561 or later) and after
  the correlator's last dump. ``dump_ready`` is low and no stream beat is newly
  offered while it is high. A stream beat once offered stays offered with its
  data until taken, except that ``hold`` may withdraw it in the cycles before
  ``rate_req`` rises, and then the same beat must be the first one offered
  after ``rate_req`` falls.
- ``dump_ready``, ``nco_valid``, ``rec_valid`` and ``rate_req`` are low and
  the NCO words zero 50 ps after every assertion of ``rst_n``, at the end of
  the reset and in every cycle of the 258-cycle sweep that follows, counted
  on the source that ``rate_sel`` shows. Where a test knows the first
  tracking clock edge after the release, ``dump_ready`` must stay low
  through 258 edges and rise by edge 262, and a tick at edge 258 must open
  no window. While ``hresetn`` is asserted ``hreadyout`` is high and
  ``hresp`` OKAY.
- ``RATE_STATUS`` is read in every HCLK cycle across each kind of reset and
  through three handovers, and every read must give the value of
  :doc:`interface` (AHB-Lite registers), with the mux enables placed at the
  source edges that the rate change gives at the pins. In the two handovers
  that no reset cuts short, ``rate_req`` must fall at the seventh pulse of
  the new source.
- The loop package's gain table, default gains, idle state and ``MAX_GAP`` are
  held to the loop specification, because the models read them.
- The path from the logarithm registers ``log_i`` and ``log_q`` of the C/N0
  estimator to its ``cn0`` register may be timed as a two-cycle path, and
  the bench holds the RTL to that. A checker (``trk_tb_cn0_timing``, in
  ``tests/cn0_load/``) is bound into every instance of ``trk_cn0``, which in
  the bench's design is
  ``u_eng0.u_cn0`` of ``u_ant0`` to ``u_ant3`` (and
  ``g_second.u_eng1.u_cn0`` when a partition has two engines). At every
  rising edge of the estimator's clock at which ``load`` is high,
  ``load_log`` must have been low at the edge before, and ``log_i`` and
  ``log_q`` must hold the values they had there. The logarithms are then
  loaded at least two cycles before the estimate. The sign-off bench may
  not reach inside the design, so the checker is bound in by the project's
  own check, ``tests/cn0_load/run.sh`` (``make cn0-load-check``), which builds
  the bench with it and runs the whole run list. Each run prints how many
  loads it checked in how many estimators, and the check passes only when
  every run passes with loads checked in all four estimators and none too
  early. A run in which dumps were taken and no load was checked fails. A
  build without the checker, the sign-off bench's, prints that the load
  timing was not checked.

Runs
----

Each run ends with a watchdog of 5 ms simulated time. Times are wall-clock
seconds per run on the RTL of commit b8d4b88 from ``tests/bench_run.sh``
(into ``build/bench3/rtl``, four runs side by side on a shared machine). The
sign-off build of ``signoff run signoff/trk_bank.toml --only bench,coverage``
(``build/bench3/so_bench``), with its own cell models, needed 15.3 s of
simulation for all runs. The integrated RTL has one engine per partition,
which the return figure reflects.

.. list-table::
   :header-rows: 1
   :widths: 18 50 20 12

   * - run
     - what it does and checks
     - review findings
     - time (s)
   * - ``workload``
     - All 512 channels started, four antennas at full rate for 25 epochs of
       1,000 cycles, S4 window 25 records and gain interval 10. Prints
       ``nco_return_cycles`` (523) and ``nco_latency_cycles`` (13).
     - R1, R12
     - 3.2
   * - ``survey``
     - A request before the first tick, then L1-only epochs, a paused
       correlator whose dumps run past cycle 560 with a request in that epoch,
       a request for the rate in use, and high rate again with the skipped
       channels resuming with restart records.
     - R10, S3
     - 1.8
   * - ``rate``
     - High rate, survey, high rate while tracking, with requests during the
       pass, at cycle 990 just before a tick, after the window with a second
       request replacing the target, neighbours that acknowledge 40 and 25
       cycles late, a formatter holding beats across a change, and no slip
       allowed. ``RATE_STATUS`` read in every cycle through the last change.
     - R6, S2
     - 1.5
   * - ``reset_track``
     - ``rst_n`` alone for its minimum of 16.3 ns in survey in mid-pass, with
       a request for high rate pending and a state write in flight.
       ``RATE_STATUS`` read in every cycle across it, the rate and the
       registers stay, a tick in the sweep's last cycle is ignored and the
       first epoch's tick and dump come in the next cycle, and the pending
       request starts at that epoch's window. Then ``rst_n`` at 24 moments
       5 ns apart through a state write's crossing. Last, a change to survey
       read in every cycle, and ``rst_n`` in the handover gap of the change
       back: the sweep counts from the first CLKH pulse, a tick at its 258th
       pulse is ignored, and a request written in the sweep waits for the
       next window.
     - R8, R9
     - 3.0
   * - ``reset_host``
     - ``hresetn`` alone for its minimum of 10 ns in survey in mid-pass with a
       rate request pending, read in every cycle across it. Tracking
       continues bit for bit, the request is gone, the registers read their
       reset values. Writes at the first, second and third HCLK edges after a
       second release, of which only the third is taken. ``hresetn`` at 24
       moments 5 ns apart through each crossing into TCLK_T (a state write, a
       gain interval and a request for the rate in use), none of which may
       take effect, then a channel started.
     - R9
     - 2.2
   * - ``reset_both`` (seeds 3, 4, 8)
     - Both resets for their minimum of 16.3 ns or a random longer time, in
       mid-pass at a cycle with NCO words on every antenna, during a state
       write crossing, or during a rate change with both acknowledges high.
       ``RATE_STATUS`` read in every cycle from the release, the sweep counted
       on CLKH, and away from a change a tick in its last cycle ignored and
       the next one taken. Seed 4 repeats both resets at 24 moments 5 ns
       apart through a state write's crossing. The bank comes out on CLKH
       with reset values and tracks again.
     - R8
     - 1.4, 1.7, 1.5
   * - ``ahb``
     - Every register's reset value and access type, field widths, byte and
       halfword accesses, the two-cycle ERROR at reserved offsets, a read right
       after a write, ``WR_ADDR`` toggling, ``RATE_CMD`` without and with its
       start bit.
     - 
     - 0.4
   * - ``stall``
     - All 512 channels, ``rec_ready`` at 70% and then low for 8,000 cycles
       over 11 epochs. Dropped packets equal ``DROPS`` (27 in the current
       RTL), ``SEQ_GAPS`` stays zero, the return figure stays under 560. Then
       ten epochs of 700 cycles with the stream ready, each with a request
       for the rate in use whose acknowledge comes 3 to 12 cycles late, so
       the merge resumes in every cycle position against the partitions'
       record pushes. The FIFOs overflow, and ``SEQ_GAPS`` must equal the
       missing records (29 in the current RTL) with ``DROPS`` zero.
     - R7
     - 3.1
   * - ``protocol``
     - Repeated dumps in shuffled order, 24 host gain pairs aimed at the read
       of their own channel (7 took effect one pass later, the rest at once), a
       lone gain word 1, a channel started during a pass, dumps after the
       commit.
     - R4
     - 2.2
   * - ``decimation``
     - Ten channels per antenna, every decimation phase, 530 epochs of 600
       cycles, S4 window of one block, two windows per channel: constant
       amplitude with data bits, Doppler rate of 1 Hz/s, amplitude and phase
       scintillation, C/N0 from 30 to 55 dB-Hz. Two more channels per
       antenna: full-scale dumps with a carrier phase error at the start,
       and a weak channel whose C/N0 rises by 14 dB in its second window.
       Every S4 packet bit for bit.
     - R2, R3, S1 (bit-exact part)
     - 12.0
   * - ``cn0``
     - All 512 channels in 36 steps of 1 dB from 20 to 55 dB-Hz without
       fades, measured for four seeds in one simulation as the C/N0 run
       below states. Prints each seed's step means with their standard
       errors, a table of the errors per step and seed, and the four C/N0
       figures as the worst over the seeds.
     - 
     - 64.8
   * - all
     - 
     - 
     - 34.0

C/N0 run
~~~~~~~~

The ``cn0`` run measures the mean C/N0 estimate at each step of the true
C/N0. One channel's estimate moves slowly, because M and Q average over 128
epochs, and below 26 dB-Hz it spreads over several dB, so a plain mean over
a short run is noisy. We make each step's mean precise in four ways:

- The weak steps get most of the channels.
- Every channel is started again for each segment, with the replica on the
  signal and M and Q at their settled means plus offsets drawn from their
  settled spread. A segment gives one independent sample per channel while
  the loop is still in lock. The offsets of a step form a Latin hypercube.
- The settled means come from the first segment, which is not sampled. It
  starts from means worked out from the loops' noise bandwidths and records
  the mean magnitudes that the prompts without noise give. Below 23 dB-Hz
  the worked-out means put M / Q up to 0.34 dB low, and with the first
  correction of the estimate the run read 2.6 dB low at 20 dB-Hz with
  them, because the start values still make up most of M and Q in the
  sampled epochs.
- For each channel the bench averages its prompt magnitudes less their
  expected values for the prompts without noise, for I and for Q, starting
  from the offsets. These deviations have a mean of exactly zero whatever
  the loop does. A step's mean is the intercept of a least-squares fit of
  its channels' mean estimates to their mean deviations. Each deviation
  also carries the offset of the channel's start value from the step's
  mean magnitudes over all segments, times the share of the start value
  left in the sampled epochs, so that the error of the means from the
  earlier segments stays out of the step's mean.

Seeds and sizes
^^^^^^^^^^^^^^^

The seeds, channel counts and epochs of the run are fixed as follows. We
set them from the standard error that a decision on the 0.3 dB goal needs
and from the run time, before any change of the estimator after release
1.1, and no result of the estimator was used to choose them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - seeds
     - four, ``+seed`` to ``+seed`` + 3 (1 to 4 in sign-off, where ``+seed``
       is not given), one after the other in one simulation
   * - channels per step
     - 72 from 20 to 22 dB-Hz, 36 from 23 to 25, 8 from 26 to 29 and 6 from
       30 to 55 (all 512)
   * - segments per seed
     - one unsampled, which measures the settled means, and four sampled
   * - epochs per segment
     - 20 before sampling and 60 sampled, of 1,000 cycles each
   * - channel means per step and seed
     - 288, 144, 32 and 24 for the four channel counts

The reasons are these:

- Each seed starts every random source of the run again (the stimulus plan,
  the correlator and the noise of each channel slot) and repeats the whole
  measurement with its own first segment. Every channel is written again at
  each segment start, so the seeds are independent samples of the step
  means.
- From 30 dB-Hz up one seed's step mean has a standard error of 0.016 to
  0.029 dB (RMS over seeds 1 to 12 of release 1.1, at most 0.040 dB in one
  seed). The 0.3 dB goal is then about ten standard errors away from a
  correct estimator, and the worst of four seeds reads on average about one
  standard error (0.016 to 0.03 dB) beyond a step's true error. That bias
  errs on the side of failing the goal, and we accept it.
- Below 26 dB-Hz a channel's estimate spreads by several dB, so those steps
  get most of the channels. With these counts their standard error is
  0.015 to 0.027 dB, far below the 1.0 dB goal from 25 dB-Hz and the rise
  of about 1 dB per step from 20 to 25 dB-Hz.
- Four sampled segments of 60 epochs keep every channel in lock below
  26 dB-Hz. A longer window adds little, because M and Q hold each sample
  for about 255 epochs.
- A seed takes 16 to 21 s of the simulator on our build machine, so four
  seeds keep the run between 65 and 85 s, inside two minutes. They give
  three degrees of freedom per step, 108 over the steps, for the spread
  between seeds, which the run compares with its standard error. Fewer
  sampled segments per seed would allow more seeds in the same time, but
  the first segment of every seed is not sampled, so the same time then
  gives fewer channel means, and the worst of more seeds lies further from
  the true error.

The figures are the worst over the four seeds. ``cn0_error_max_db_25_55``
and ``cn0_error_max_db_30_55`` are the largest absolute mean error of any
seed at any step in the range, ``cn0_rise_min_db_20_25`` is the smallest
rise from one step to the next of any seed from 20 to 25 dB-Hz, and
``cn0_error_se_max_db`` is the largest standard error of any seed at any
step.

Standard error
^^^^^^^^^^^^^^

From 30 dB-Hz up the estimate is almost a fixed function of M and Q, and
much of a step mean's error comes from the step's mean magnitudes over all
segments, which every channel of the step shares through the offset of its
start value. The fit's residuals do not see that part. With the standard
error from the residuals, which the bench printed up to release 1.1, the
step means of seeds 1 to 12 spread by 1.31 times the printed figure
(median over the steps) and by up to 2.3 times at single steps.

The run therefore takes the standard error as a delete-one jackknife of the
whole calculation. Each entry of a step (one channel in one segment, those
of the unsampled first segment included) is left out in turn, the step's
mean magnitudes and the fit are worked out again, and for m entries with
intercepts t\ :sub:`j` the standard error is the square root of
(m - 1) / m times the sum of (t\ :sub:`j` - mean t)\ :sup:`2`. The run
prints the spread of the four seeds' step means against the RMS standard
error (median and range over the steps).

We checked the method on seeds 1 to 12 of release 1.1 (two runs of six
seeds, ``+seed=1 +cn0_seeds=6`` and ``+seed=7 +cn0_seeds=6``), taking per
step the standard deviation of the twelve step means over the RMS of their
twelve standard errors.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - steps (dB-Hz)
     - from residuals
     - jackknife of the fit alone
     - jackknife of the whole calculation
   * - 20 to 22
     - 0.92
     - 1.25
     - 1.21
   * - 23 to 25
     - 1.05
     - 1.06
     - 1.01
   * - 26 to 29
     - 1.28
     - 0.86
     - 0.75
   * - 30 to 55
     - 1.52
     - 1.32
     - 1.01
   * - all
     - 1.31
     - 1.28
     - 1.02

The values are medians over the steps. With the whole calculation the ratio
per step lies between 0.54 and 1.59, somewhat wider than the 0.60 to 1.40
that twelve seeds give by chance alone over 36 steps, since the standard
errors scatter as well. A jackknife of the fit alone, with the step's mean
magnitudes held, stays 1.32 times low from 30 dB-Hz up. The residual column
comes from twelve single-seed runs of the release 1.1 bench.

Results of release 1.1
^^^^^^^^^^^^^^^^^^^^^^

The run took 64.8 s alone in Verilator on the RTL of release 1.1 (84 s
beside other jobs) and 18 ms of simulated time, within its watchdog of
5 ms per seed. Every
channel got its estimate in every sampled segment, and the C/N0 load
timing checker, bound in by hand for this run, saw 819,200 loads. Sign-off takes the run from the ECO
configuration of the partition, with seeds 1 to 4.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - goal
     - worst of seeds 1 to 4
     - where
   * - ``cn0_error_max_db_25_55``
     - at most 1.0
     - 0.499
     - 54 dB-Hz, seed 2
   * - ``cn0_error_max_db_30_55``
     - at most 0.3
     - 0.499
     - 54 dB-Hz, seed 2
   * - ``cn0_rise_min_db_20_25``
     - at least 0.05
     - 0.586
     - 20 to 21 dB-Hz, seed 1
   * - ``cn0_error_se_max_db``
     - 
     - 0.034
     - 26 dB-Hz

From 30 dB-Hz up the steps' errors lie between -0.50 dB and +0.28 dB, and
the four seeds agree within 0.08 dB at every step. Ten steps from
30 dB-Hz up read more than 0.3 dB low in at least one seed, so the
estimator of release 1.1 misses the 0.3 dB goal by a margin that the
standard error does not explain. The four seeds' step means spread by 0.90
times their standard error (median over the steps).

Before this change the run measured one seed per simulation. The figures
below are for seeds 1 to 6 in such runs on the RTL of release 1.0 and on
the first correction of the estimate, each built as ``tests/bench_run.sh``
builds the bench.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - goal
     - release 1.0
     - first correction
   * - ``cn0_error_max_db_25_55``
     - at most 1.0
     - 2.48 to 2.50
     - 0.43 to 0.50
   * - ``cn0_error_max_db_30_55``
     - at most 0.3
     - 0.43 to 0.50
     - 0.43 to 0.50
   * - ``cn0_rise_min_db_20_25``
     - at least 0.05
     - 0.22 to 0.25
     - 0.88 to 0.98
   * - ``cn0_error_se_max_db``
     - 
     - 0.017 to 0.020
     - 0.162 to 0.182

Release 1.0 reads 25.8 dB-Hz for a true 20 dB-Hz and 27.5 dB-Hz for
25 dB-Hz. The first correction reads 17.9, 19.7 and 21.3 dB-Hz for 20,
21 and 22 dB-Hz, and 24.9 dB-Hz for 25 dB-Hz. Both designs give the same
estimates from 30 dB-Hz up, with errors between -0.46 dB (at 54 dB-Hz)
and +0.24 dB (at 33 dB-Hz).

The run fails when a channel gets no estimate in a segment
(``+cn0_epochs=0``), when no segment is sampled (``+cn0_segments=0``) and
when no seed is run (``+cn0_seeds=0``).

Five faults seeded into a scratch copy of the RTL were each caught by several
runs: a CORDIC angle constant, the 560-cycle busy window, the S4 window reset
value, the slip and restart flags swapped in the packer, and the decimation
count wrap.

With ``load_log`` of the C/N0 estimator moved from pass cycle 3 to cycle 4
in a scratch copy of the RTL (``.load_log (pass[4])`` in
``trk_engine``), every run of the list fails on the load timing checker,
for example ``workload`` with 12,800 of its 12,800 loads too early and
``ahb`` with 2,816 of 2,816. ``tests/cn0_load/run.sh --bad`` (``make
cn0-load-check-bad``) makes that copy and requires every run to fail so.

Three more faults, each in a scratch copy of the RTL of commit b8d4b88 run
with ``BENCH_RTL=build/bench3/NAME/rtl tests/bench_run.sh``, show the new
reset checks failing:

- ``fault_sweep``, the top's S4 sweep one cycle shorter (``sweep_addr ==
  8'hFE``): ``reset_track`` fails, because the tick in the sweep's last
  cycle opens the window of the pending request, and ``rate_req`` rises 7
  cycles after it.
- ``fault_status``, a third flop after the HCLK synchronizers of the CLKH
  flags: ``rate``, ``reset_track`` and the three ``reset_both`` runs fail on
  ``RATE_STATUS`` reads one cycle late.
- ``fault_hrst``, the slave's ``hresetn`` synchronizer with one flop:
  ``reset_host`` and the three ``reset_both`` runs fail. The write at the
  second edge after the release is taken, and the first read taken shows the
  rate.

Mutants
-------

We ran the sign-off mutant check as ``signoff run signoff/trk_bank.toml
--only mutants -j 4 --out build/bench3/so_mutants``, on the RTL of commit
b8d4b88 with this bench. It catches 26 of the 30 mutants drawn over all
modules (23 fail a run and 3 hang it; 26 are needed) and 16 of the 20 drawn
in control logic (13 and 3; 14 are needed). In each draw one mutant was
proved equivalent and drawn again. The draw is the one of the runs before.
The full-scale channel catches a stuck bit in the late envelope of the code
discriminator, the C/N0 step catches a wrong overflow test in the S4
divider, and the FIFO overflow in ``stall`` catches a wrong ``SEQ_GAPS`` sum
and a record count that falls when a push meets the end of a read.

The clock hub now keeps the tracking clocks running on CLKH through both
resets. With the bench as it stood before the tests below, the same check on
the hub of commit da1c758 (``build/bench3/so_mut_base``, ``-j 2``) caught
only 24 of 30 and 16 of 20, because the ``nco_chan`` register of partition 1
left without its reset was no longer caught. Two tests now catch the two
mutants that a port can show:

- In ``reset_both`` with seed 3 the resets fall in a cycle in which every
  antenna shows the NCO words of a channel other than zero. The clock edges
  inside a reset now load the register without its reset with zero before
  the reset ends, so the end-of-reset check misses it. The check 50 ps after
  the assertion, before the next edge, finds channel 50 still on partition
  1.
- ``reset_track`` releases ``rst_n`` while a handover to CLKH stops the
  tracking clocks, writes a rate request during the sweep and sends a tick at
  the 258th pulse of the new source. The mutant that clocks
  ``u_mux_t.u_sync_h2`` on the falling CLKH edge starts TCLK_T one CLKH edge
  before the partitions' clocks. The top's sweep then ends a cycle early, the
  tick opens the window, and ``rate_req`` rises 7 cycles after it.

The survivor that keeps the read enable of S4 macro 9 (antenna 3) high
during writes shows in the macro's output the word just written. The check
sets such a mutant aside and draws another when its analysis of the macro's
reads finishes in time. In one run before these tests it did, and in
``so_mut_base`` and ``so_mutants`` it did not, so the mutant counted as a
survivor.

The survivors below change nothing that the ports show under any stimulus
that the specification allows, or show it only where the specification
gives no value. With the status flag, read enable, S4 level and C/N0 mutants
switched on in turn, the ``rate`` and ``ahb`` runs gave the same value on
every port at every CLKH and CLKS edge as the unchanged RTL. In
``so_mutants`` every run passed with the flag mutant, the reset runs with
their reads in every cycle included.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - why no run sees it
   * - synchronized CLKH flag of mux 3 into HCLK_T stuck at 1
     - The five muxes share their clocks, select and clear, and a simulation
       resolves no synchronizer late, so their flags change together and the
       AND in ``RATE_STATUS`` bit 0 never depends on the one flag alone. The
       reads in every cycle through the resets and the handovers show the
       timing of the AND, not this flag.
   * - read enable of S4 macro 9 stuck at 1
     - The output register beside the macros loads in every cycle, but the
       unit takes a record's fields from it only in steps 2 and 3, after the
       reads of the accept cycle and step 1. A word shown by a write is
       therefore never used.
   * - saturation constant of the S4 power level at scale 31
     - A record's power is below 2\ :sup:`32`, so the scale stays below 21
       and the branch is never taken.
   * - C/N0 estimate bit 10 stuck at 0
     - Bit 10 of the 12-bit adder that forms ``estimate``. The estimate lies
       between -476 and 675. In release 1.0 the bit is clear for every
       positive value, and clearing it leaves a negative value negative,
       which saturates to zero either way. From release 1.1 on a ratio
       below 27 takes the table, so the estimate is used only from 120 to
       675, where the bit is clear. ``tests/formal/cn0_bit10.sby`` proves
       the estimator with the mutant equal to the unchanged one on both
       releases, and the same bit stuck at 1 fails that proof.
   * - S4 next level loaded in every cycle instead of step 3 (control)
     - Its inputs are loaded in step 2 only and it is read in step 14, so
       the value written is the same.
   * - engine ``emit_7`` inverted (control)
     - The inverted bit toggles in every cycle that it is not loaded, and it
       is read exactly two cycles after its load, so the value read is the
       same.
   * - ``pass[9]`` inverted as the load of the band field (control)
     - The field then follows its source in the cycles between passes, and
       the state word that carries it is written in cycle 12, before the next
       pass changes the source.
   * - partition ``busy`` without reset (control)
     - ``busy`` is internal. It differs only in reset and up to the first
       clock edge after it, which in a handover comes after the release. The
       sequencer and the loader are then still held by their own reset
       synchronizers, and the sweep holds the stamp scan.

The proof of the C/N0 mutant on the estimators of releases 1.0 and 1.1
(``tests/formal/cn0_bit10.sby`` at their commits) read the estimator twice,
applied the mutation to the one adder cell of the second copy and proved by
property directed reachability that both give the same ``cn0`` once each has
loaded its logarithms and then its estimate. Release 1.2's estimator, which
the sources now hold, has no such adder, so the proof is not part of the
current checks.

Clock gates
-----------

The gates of :doc:`clock_gating` are checked on the RTL by a checker of our
own, bound into the design in every run of the bench's list
(``tests/gating/run.sh``, ``make gating-check``). At every edge of each
gate's ungated clock, with ``scan_en`` low, it takes the condition that the
plan gives the gate, computed from the signals that the plan names and not
from the gate's enable, and requires the gated clock to pulse exactly then
(or while the unit's synchronized reset is asserted). The check fails on a
run that fails, a log without the gates' lines, or a gate that no run
checked or pulsed. On the first gated RTL every one of the 103 gates was
checked at 816,165 edges over the twelve runs, with no error. With the state
store's read gate held open (``--bad``) every run fails on it. One-off
copies with the read gate a cycle short, the input gate a cycle early, the
seen gate without ``epoch_start``, the NCO gate stuck low, the pair gate
stuck high, the packet gate a cycle late and a FIFO entry gate without its
``~full`` term were each caught; the last one only in ``stall``. The bench
ties ``scan_en`` low, so the gates in shift are covered by the scan shift
simulation of the layouts, and the second engine's gate is not built.

The S4 unit's own bench (``tests/unit/s4/run.sh``) failed on the gated RTL
at first: it drove the unit's inputs in the time step of the clock edge,
and the simulator evaluated the gated clock's edge after those changes.
Its inputs now change 100 ps after the edge, as a register's would; every
state word and packet then matches the model, and the ungated RTL passes
the same bench.

The sign-off command's mutant and coverage checks on the first gated RTL
(``signoff run signoff/trk_bank.toml --only mutants,coverage``, run twice
with the same result) catch 26 of the 30 mutants of the general draw and 15
of the 20 of the control draw (26 and 14 needed), with line and branch
coverage of 98.6% and 96.9%. The draw follows the RTL, so it differs from
release 1.2's. None of the survivors is on a gate's enable: the S4 power
level's saturation constant and the C/N0 estimate's saturation value (bit 0
of 255), the partition's ``hold_link`` and ``busy`` and the store's
``scan_wait`` without reset, a synchronizer stage of a status flag stuck at
1, the S4 next level loaded in every cycle instead of step 3, the engine's
``emit_7`` inverted and ``pass[9]`` inverted. The S4 next level mutant also
passes the S4 unit's own bench, since its inputs are loaded in step 2 only
and it is read in step 14, so the value written is the same. The command
could not try the survivors for equivalence, because its prover cannot model
the kit's latch cells of the gates and muxes.

Moving the S4 normalization a step later (:doc:`s4`, Synthesis and timing)
moved the draw: one slot (19 then, 21 since the S4 capture of :doc:`s4`,
Start and settling, changed the RTL) falls in the new normalization and holds
bit 3 of the held phase exponent at 0 where the exponent choices are formed. The
locked bench closes no S4 window, so no run sees it, and the general draw
stands at 25 of 30 (26 needed), listed in ``signoff/pending``. The draw's last
slot, ``epoch`` stuck at 1 at the top, which the bench caught, fell out of the
30. The S4 unit's own bench catches the new survivor (``make
s4-survivor-check``, which runs it on a copy with only the phase
normalization mutated and requires it to fail). The control draw is unchanged
at 15 of 20.

Unit benches of the crossings and the stream
--------------------------------------------

Three benches of our own, written from :doc:`interface`, test the stream
under ``hold``, the write bus under ``hold`` and ``rst_n``, and ``hresetn``
across the crossings into TCLK_T (``make unit-benches``, in CI). Each fails
on the sources of commit b8adb08 and passes on the present ones, and each
has a bad copy of its unit that must fail it.

- ``tests/unit/top/run_packer.sh``: ``rec_valid`` must be low from the cycle
  after ``hold`` rises until ``hold`` falls, the beat withdrawn must be the
  first one offered afterwards with the same data and ``rec_last``, and no
  packet may be lost or sent twice beyond the dropped ones. About 1,500
  holds at random offsets over three seeds, with beats taken in the first
  cycle of ``hold`` and holds of one and two cycles. A packer that loses the
  withdrawn beat fails it.
- ``tests/unit/top/run_write_bus.sh``: ``wr_valid`` is withdrawn while
  ``hold`` is high and each write reaches its partition once and in order;
  then 728 ``rst_n`` assertions a seed in seven states of the bus, in which
  each register of the bus and its neighbours is forced to its reset value
  at its own moment in the 0.3 ns before the reset, with that window swept
  against the clock edge in 20 ps steps. ``host_ready`` must not rise
  between edges and must not be high at an edge after it rose in the window;
  no register may leave its reset value once the reset is in, and no beat
  offered after the first clear may be high at an edge. Every rise is
  counted and printed. Three bad copies of the bus (the take reading
  ``~beat_valid``, ``wr_valid`` driven from the gain take, ``running``
  resetting to one) each fail their check.
- ``tests/unit/top/run_host_reset.sh``: the AHB slave and the write bus with
  HCLK_T at 50 MHz and TCLK_T at both rates, built with a synchronizer of
  the bench whose second stage clears 0.15 ns after the other flops. After
  one state write (WR_ADDR 0x00B, WR_DATA 0x12345678, antenna 0),
  ``hresetn`` alone is swept in 5 ps steps against the TCLK_T edge: no write
  that the host never made may reach a partition, the crossing's valid,
  ``host_ready``, ``gain_ready`` and the tracking copies of S4_WINDOW and
  GAIN_INTERVAL may change only at TCLK_T edges, and the copies must end at
  their reset values. A write pending at the assertion must pass with its
  own address and data or be lost, at 108 moments, and a write after the
  release must pass. Each S4_WINDOW or GAIN_INTERVAL write must reach its
  copy within 6 HCLK cycles. Then one source register is cleared ahead of
  the rest (the WR_ADDR register, the host's write data, or the GAIN_INTERVAL
  register) at six moments from 0.25 ns before the edge that completes the
  transfer into the crossing to just before the edge after it, with every
  other flop cleared 0.1 to 0.4 ns later and a TCLK_T edge placed at seven
  moments after the first clear, 126 cases each. The write (antenna 2,
  address 0x112, data 0xCAFEF00D) must pass intact or be lost, and the
  copies may hold only a pair that the host wrote or the reset pair. Before
  that, 64 runs write both words of 12 macros back to back without polling
  WR_STATUS, with 0 to 3 idle HCLK cycles between the pairs, and each word
  must pass once, in order. A copy whose state-write crossing has its
  destination side on ``hresetn`` again, a copy whose crossings raise the
  request at the edge that loads the data, and a copy that lets the data load
  again in the cycle after a request rises, each fail it.

On the sources of b8adb08 the packer bench finds ``rec_valid`` high through
every hold (7,479 cycles), the write bus bench finds ``wr_valid`` offered
through ``hold`` and ``host_ready`` rising between edges in 174 resets of
seed 1, and the hresetn bench sends the write that the host never made
(``wr_valid 0001 wr_addr 0x00b wr_data 0x12345678`` with the HCLK_T side
cleared 0.3 ns late, a zeroed write otherwise).

These benches force register outputs at chosen moments. They do not model
glitches inside the logic, gate delays, metastable values or the real skew of
the reset trees, and they run on RTL only.

The S4 unit's own bench (``tests/unit/s4/run.sh``) adds six quiet channels
from 30 to 55 dB-Hz of record noise, with Doppler up to 3 kHz and 0, +1 and
-1 Hz/s, over two 6,000-record windows. Each must read its record noise
within 10% after the first window. On the capture of b8adb08 the 30, 35 and
40 dB-Hz channels read 7.17 to 7.27 rad; with the capture of :doc:`s4`
(Start and settling) all six read within 1% of it.

The same bench runs four noiseless ramps over two windows, with the limits
of :doc:`s4` (Verification). On the rounding of beta4 into beta3 before
49ada27 they read 0.0061 to 0.0063 rad in their first packet, with the block
sum reaching 123 LSB. With the rounding of :doc:`s4` (State layout) they
read 0.0010 rad and the block sum stays within 32 LSB.

Known misses and weaknesses
---------------------------

- S4 and sigma-phi are checked bit for bit against the model only. Their
  error against the exact result, the S4 floor under data bits and sigma-phi
  at 1 Hz/s need windows of 60 s after about 50 s of settling, far beyond a
  bench run, so R2, R3 and S1 are not judged here.
- The clock phases at the mux outputs (at least 3.2 ns) are inside the bank
  and are left to the switching measurement.
- Lost channels (gaps beyond ``MAX_GAP``), the stamp scan and the stamp wrap
  (S4 of the second review) are run only in the partition's epoch wrap run,
  on RTL with seed 1. That run leaves idle time for every scan visit, so a
  visit dropped by a late dump or tick, a start write that meets a visit and
  the restart of a running channel are not run past the wrap, nor is a
  netlist or the top-level bench.
- While the gain solver's pass may meet a FIFO overflow, a due record can be
  lost before the solver sees it, so the bench then accepts a skipped pair.
  The overflow in ``stall`` is run with no further pass started.
- The first solver pass after a reset and the phase of later passes are not
  stated in :doc:`s4`. The bench assumes a pass at the reset and then every
  ``GAIN_INTERVAL`` epochs, which the RTL matches.
- A due record may be skipped by the solver while the host holds the write
  bus. The bench allows such a skip while a host write is in flight, so a
  wrongly skipped pair goes unseen then.
- A gain pair whose NCO words equal the old pair's is taken as applied; no
  such case occurred.
- The solver window opens at the first record produced after the pass starts.
  A record of the previous epoch that reaches the top late, behind S4 window
  ends, would open it one epoch early and make the bench report a false
  mismatch.
- Each reset meets a state write's crossing at 24 moments 5 ns apart, which
  covers every HCLK and TCLK_T cycle of it, and ``hresetn`` meets the gain
  interval and rate request crossings in the same way. ``rst_n`` meets one
  handover, in its gap, and both resets meet one at a random moment. The
  resets are not run in every cycle of a handover.
- A simulation resolves no synchronizer late, so the five muxes always start
  on the same edge. In silicon a partition's mux can start one source cycle
  after the top's. If ``rst_n`` is released in a handover gap, the top's
  sweep then ends a cycle before the partitions', and a tick in their last
  ignored cycle opens the window of a pending request before any epoch pass,
  which is what the mux mutant shows. The bench cannot make a synchronizer
  resolve late, so this case is not run.
- The gain solver counts antenna 0's ticks from the top's reset on, also the
  ones that the partitions ignore in their sweep, so such a tick moves the
  phase of its passes. :doc:`s4` gives no phase for them, and the bench
  follows the RTL.
- The write bus takes a state write into its beat register one cycle after
  its own reset ends, during the partitions' sweep, and the beat lands after
  the sweep. ``WR_STATUS`` therefore clears during the sweep, while
  :doc:`interface` (Resets) can be read as keeping the write in
  ``WR_DATA`` until the sweep ends. The bench checks only that ``WR_STATUS``
  clears by the end of the first epoch after the reset. Its writes carry the
  value that the sweep leaves, so a write lost in a reset goes unseen.
- An ``rst_n`` assertion can raise the write bus's ``host_ready`` from a
  clock edge that falls between the clears of two of its registers until
  the later clear (the write bus bench counts 14 such rises on seed 1, none
  high at the next edge), and ``gain_ready`` in the same way. A clear of
  ``beat_antenna`` before ``beat_valid`` can also show a waiting beat to
  partition 0 inside the reset tree's skew (once a seed in the bench), which
  a partition could take at an edge in that window. Every such register and
  the partitions are in the same reset, which sweeps the state store after
  it.
- The new reset tests ran on RTL only, in the sign-off build and in
  ``tests/bench_run.sh``. The sign-off gate simulation on the netlists was
  not run with them.
- ``scan_mode`` stays low; SCLK toggles but scan is not exercised.
- The C/N0 load timing checker is bound into the RTL module ``trk_cn0`` by
  the project's own check only. The sign-off bench and a gate-level
  simulation of a netlist run without it, and their runs say so. The bench's design has one engine per
  partition, so the checker has not run on a second engine.
- Slips are an error only in the ``rate`` run. Elsewhere they are counted,
  because the C/N0 estimate reads high in the first epochs after a start and
  weak channels then flag occasional slips.
- The ``cn0`` run measures the estimate in lock, from 20 to 80 epochs after
  a start. Below about 27 dB-Hz the loops lose lock over several hundred
  epochs, and a track of that length would read differently there.
- The ``cn0`` run takes its settled means from the loops' behaviour in its
  first segment, and it checks them only by the drift that it prints
  between the two halves of the sampled epochs. Its start values assume
  the C/N0 state of :doc:`loop` (M and Q in words 4 and 5), and a change
  of that state needs new ones.
- The k-th channel of every step carries the same noise in the ``cn0``
  run, so the errors of neighbouring steps are correlated, and the rise
  figure is more precise than the standard errors of two steps suggest.
- The ``cn0`` run takes four times as long as before, since it measures
  four seeds. Sign-off repeats it on the partition's netlists, where one
  seed took 35 s in release 1.1, so such a run now takes about 140 s.
- The ``cn0`` run starts its 10,240 channels through WR_ADDR and WR_DATA
  and ends at about 19.5 ms of simulated time against the locked bench's
  20 ms watchdog, so one HCLK cycle more per state write times it out.
- The hresetn bench clears one source register ahead of the rest, with the
  crossing at rest. A reset that withdraws a pending request while the next
  word waits in its data phase is not run; the registered ready keeps that
  word from loading by design.

Switching test
--------------

The switching test is a bench of its own, ``tests/switching/trk_switching_tb.sv``,
built around the same correlator, formatter, AHB master and scoreboard as the
top-level bench. Unlike that bench it reaches inside the bank: it watches the
outputs of the five clock muxes (``u_hub.u_mux_a0`` to ``u_mux_a3`` and
``u_mux_t``) and the CLKS input of each mux's OR cell, which tells from which
source each output pulse came. ``make switching`` (or
``tests/switching/run.sh``) builds it in Verilator into ``build/switching``
and runs it in about 25 s, most of it the build.

All 512 channels are started at 46 to 52 dB-Hz and tracked for 22 epochs on
CLKH, so that every channel has closed two records and the solver's first gain
pass has ended. From then on a slip flag is an error. Seven changes follow,
with ticks 1,000 cycles of the tracking clock apart and the stream always
ready. Requests are written at epoch cycles 100, 992, 2 (with acknowledges 40
and 25 cycles late), 300 (a request for the survey rate already in use, which
must change nothing), 558 (just before the window) and 800 (after it), and
one more is written while a change is in progress and must wait for the next
window.

The run fails on any of these:

- a high or low phase under 3.2 ns at any of the five outputs, or an unknown
  value there, at any time after the first known edge,
- a change that does not show at all five outputs, a handover for the request
  of the rate in use, or a tick that meets a change in progress,
- an NCO word that differs from the reference model, and at the end any
  channel's loop state, gains or S4 state in the 28 macros that differs from
  the model's,
- a slip or lost flag after the settling epochs, a started channel more than
  0.05 cycle off its signal at the end, or a record dropped,
- a channel skipped in survey whose first record after the return to high
  rate lacks the restart flag or does not close at the first whole decimation
  window after its gap, or a restart flag anywhere else (checked after two of
  the returns, one of them after a gap of two epochs, the shortest that
  restarts a channel),
- a stream packet that is wrong or dropped at the packer, or a record missing
  without ``SEQ_GAPS`` counting it.

The build reads a copy of the kit's cell models in which ``sg13g2_dfrbp_1``,
the mux's enable register, has 100 ps from clock to output. With no delay an
enable that changes on a rising edge reaches the gate in the same time step as
the edge, and a gate that let it through while the clock is high would show
no short pulse. The handover times below include this delay.

Results on the RTL
~~~~~~~~~~~~~~~~~~

In the run of ``make switching`` at commit a0f9695 and later, every output has
a shortest high and low phase of 3.258 ns (half a CLKH period at the bench's
1 ps resolution), in 271,011 phases each. Each change as seen at the ports and
the mux outputs (the output is low from the last pulse of the old source to
the first of the new one, and the five outputs start on the new source in the
same time step, because the RTL has no synchronizer that resolves late):

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 20 22

   * - change
     - ``rate_req`` rises, epoch cycle
     - ``rate_req`` high, TCLK_T cycles
     - ``rate_req`` falls, epoch cycle
     - output low
   * - 1, CLKH to CLKS
     - 566
     - 23
     - 585
     - 72.0 ns, 4.4 CLKS periods
   * - 2, CLKS to CLKH
     - 566
     - 18
     - 599
     - 23.8 ns, 3.7 CLKH periods
   * - 3, CLKH to CLKS
     - 566
     - 56
     - 621
     - 76.2 ns, 4.7 CLKS periods
   * - 4, CLKS, rate in use
     - 566
     - 15
     - 581
     - no handover
   * - 5, CLKS to CLKH
     - 566
     - 18
     - 598
     - 19.1 ns, 2.9 CLKH periods
   * - 6, CLKH to CLKS
     - 566
     - 21
     - 585
     - 72.9 ns, 4.5 CLKS periods
   * - 7, CLKS to CLKH
     - 566
     - 18
     - 599
     - 21.2 ns, 3.2 CLKH periods

The output gaps lie in the ranges of :doc:`top` (62 to 78 ns and 18 to
25 ns). The first pulse of the new source comes 101 to 108 ns after both
acknowledges are high, and every change has ended by cycle 621, far from the
next tick. 38,144 dumps gave 38,144 NCO words, all equal to the model's, 2,712
records were checked, and no record was dropped. At the end the loop state,
gain pair and S4 state of all 512 channels equalled the model's, and all 512
channels skipped in survey had resumed with a restart record. Four slips were
flagged, all before the settling epochs, in the first records after the start.

A failing case
~~~~~~~~~~~~~~

A scratch copy of the RTL whose mux gates are plain AND cells fails the test,
as it must::

    cp -r rtl build/switching/and_gate_rtl
    sed -i '/sg13g2_lgcp_1/,/);/{s/sg13g2_lgcp_1/sg13g2_and2_1/;s/\.CLK(/.A(/;s/\.GATE(/.B(/;s/\.GCLK(/.X(/}' \
        build/switching/and_gate_rtl/trk_clock_mux.sv
    SWITCHING_NAME=and_gate tests/switching/run.sh --rtl build/switching/and_gate_rtl

Every output then shows high phases of 0.100 ns where an enable falls while
the clock is high, and a first pulse of 3.158 ns after the clear, 35 phases
under 3.2 ns in all, and the script exits with 1.

Netlists
~~~~~~~~

``run.sh --netlist TOP.v --netlist PARTITION.v`` builds the same test on the
layout netlists (``make switching-netlist``), with the mux cells and macros
found by instance name (``tests/switching/probes.py``), which stops the run
with exit 2 when a name is not found. The kit's cell models gave wrong NCO
words in Verilator from the first pass on, and built in about 30 minutes, so
the build makes its cell models from the Liberty functions. The clock gates
and the mux flops' 100 ps come from the kit. Netlist runs start from a zero
state. On the top after its tree with the routed partition, the build took
289 s and the run 12 s, and its log equalled the RTL run's.

Verilator runs a netlist without delays, so that run checks the handover logic
as built and the channels' state, not the phases. ``make hub-timing``
(``tests/switching/hub_timing.sh``) cuts the five muxes and the source clock
trees ahead of them from the routed top, writes their delays as SDF with the
layout's parasitics, and simulates 24 changes of the select at the slow and
fast corners with a clock of exactly 50% duty at the pins. The select is
driven from the top mux's output rather than through the sequencer, reset arcs
are zero, and timing checks are off so that the synchronizers give no false
unknowns. On the routed top of run r5 with its extracted parasitics the fast
corner passed (shortest low phase 3.221 ns) and the slow corner failed: the
shortest low phases at ``u_mux_a0`` to ``a3`` and ``t`` were 3.260, 3.260,
3.218, 3.170 and 3.187 ns, and the high phases 3.256 ns and above. The OR and
mux cells after the clock gates fall more slowly than they rise (``or2``
0.118 ns and 0.194 ns, ``mux2`` 0.191 ns and 0.241 ns), and the source trees
add their own imbalance, which takes up to 0.09 ns from CLKH's low phase
against a margin of 58 ps. This miss stands in ``signoff/pending``.

A netlist of the top with the cross-enable fault in ``u_mux_a2`` alone fails
the netlist run (only that output fails), and fails the hub run at both
corners.

Four-state simulation
---------------------

``make xprop`` runs ``tests/xprop/trk_xprop_tb.sv`` on the RTL in the
simulator in four states, with the kit's cell and SRAM models and no random
start state, so every register and memory word starts unknown. The command
line stands in ``tools/xprop.sh``. The run takes about a second of simulation.

Every input except the resets is driven from time 0. Both resets are unknown
until 1 ns and then asserted together until 100 ns. Checking starts 16.3 ns
after the assertion, once both have been held for their minimum length, and
goes on to the end of the run at every falling edge of CLKH, CLKS and HCLK.
The check therefore starts while the resets are still asserted, not some
cycles after their release. The run then goes through these steps:

#. high rate: the reset sweep, AHB accesses, a tick with 16 dumps on every
   antenna, and a change to survey at the epoch window,
#. survey: a tick with dumps, ``rst_n`` alone for 16.3 ns and its sweep (the
   rate stays survey), ``hresetn`` alone, another epoch,
#. a change back to high rate and a last epoch.

The control outputs are those that qualify or pace a transfer. The data
buses (``a<n>_nco_chan``, ``a<n>_nco_carr``, ``a<n>_nco_code``,
``rec_data`` and ``hrdata``) are left out, because they mean something only
with their valid or in the AHB data phase.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - group
     - signals (46 bits)
   * - top ports
     - ``a<n>_dump_ready``, ``a<n>_nco_valid``, ``rec_valid``, ``rec_last``,
       ``rate_req``, ``rate_sel``, ``hreadyout``, ``hresp``,
       ``scan_out[19:0]``
   * - partition ports, inside the top
     - ``busy``, ``obs_valid`` and ``wr_ready`` of ``u_ant0`` to ``u_ant3``

Before the resets, 26 of the 46 bits are unknown (``scan_out`` is tied low),
which shows that the run starts from X. After that no bit was unknown in any
of 12,086 samples (run r6). The run also gives the reset-to-ready times of
:doc:`interface`. The tracking clock runs on CLKH through both resets, so
after both resets ``busy`` fell at the 259th tracking clock edge and
``dump_ready`` rose at the 260th, in the next accept slot, the same figures as
after ``rst_n`` alone in survey.

A scratch copy of the RTL without the reset of ``rec_last`` in the packer fails
the run, as it must::

    cp -r rtl build/xprop/scratch/rec_last_no_reset
    sed -i '/rec_last <= 1.b0;/d' build/xprop/scratch/rec_last_no_reset/trk_packer.sv
    tools/xprop.sh --rtl build/xprop/scratch/rec_last_no_reset

``rec_last`` is then unknown from the first sample at 18.6 ns, in every one
of the 12,098 samples, and the simulator exits with 1.

The run does not cover the record stream (the channels stay lost, so no
record is made), scan mode, or a netlist.

Epoch wrap run
--------------

``tests/unit/ant_wrap/run_ant_wrap.sh`` runs the partition RTL with its
engines, for one and for two engines, through 68,000 epochs from reset, past
the wrap of the epoch count at epoch 65,536. No counter is deposited, so every
epoch is simulated. An epoch is a tick, the dumps of up to 14 channels and the
idle cycles until ``busy`` has fallen and the stamp scan has made its visit,
about 570 cycles. Every pass goes through ``trk_loop_model::engine_pass``, and
the NCO words and records must match it. At the end of every epoch the state
and gains of all 128 channels in the four macros must equal the model's. The
bench applies the scan of :doc:`partition` after the passes of each epoch, one
visit per epoch in channel order, starting at channel 0 in the first epoch.

Eighteen channels are started before the first tick:

- 0 to 3 are dumped in every epoch, 16 in every epoch but ten across the wrap,
  4 every 1,000 epochs and 5 every 4,096. None may be lost, and every pass
  across the wrap must see a gap of 1 (11, 1,000 and 4,096 for 16, 4 and 5).
- 6 to 11 stop at a stamp that puts a scan visit at a gap of exactly 4,096 or
  4,097, or that lets a dump at a gap of 4,097 find the channel first. 6 to 8
  do so before the wrap and 9 to 11 across it.
- 12 stops in epoch 200 and is dumped again 65,536, 65,537 and 65,538 epochs
  later, when its gap modulo 2\ :sup:`16` is 0, 1 and 2. It must stay lost.
- 13, 14 and 15 are lost and then started again by the host in epochs 65,496,
  63,000 and 65,836, with a stamp of 0xbeef that the loader must replace.
  13 and 15 are then dumped in every epoch. 14 gets no dump and is lost again
  after the wrap.
- 17 is started and never dumped.

A lost channel gets a few dumps later on, and each must give the NCO words of
its frozen state and no record. Each channel must be lost in exactly the epoch
below, and no other channel may be lost.

.. list-table::
   :header-rows: 1
   :widths: 14 26 24 14 22

   * - channel
     - last pass or start, epoch
     - lost in epoch (count)
     - gap
     - marked by
   * - 17
     - start, 0
     - 4,114 (4,114)
     - 4,114
     - scan
   * - 12
     - 200
     - 4,365 (4,365)
     - 4,165
     - scan
   * - 13, 14, 15
     - 1,000
     - 5,134 to 5,136
     - 4,134 to 4,136
     - scan
   * - 8
     - 5,127
     - 9,224 (9,224)
     - 4,097
     - pass
   * - 7
     - 5,127
     - 9,224 (9,224)
     - 4,097
     - scan
   * - 6
     - 5,127
     - 9,351 (9,351)
     - 4,224
     - scan, after a visit at 4,096
   * - 14
     - start, 63,000
     - 67,215 (1,679)
     - 4,215
     - scan
   * - 11
     - 63,498
     - 67,595 (2,059)
     - 4,097
     - pass
   * - 10
     - 63,498
     - 67,595 (2,059)
     - 4,097
     - scan
   * - 9
     - 63,498
     - 67,722 (2,186)
     - 4,224
     - scan, after a visit at 4,096

Both runs passed with seed 1 on the partition RTL as last changed in commit
acad755, with the same figures: 38,760,727 cycles, 553,919 passes (101 of them lost), 55,353
records (18 with the restart flag), 16,947 normal passes after the wrap and an
NCO latency of at most 13 cycles. The runs take 80 s with one engine and
109 s with two, each after a build of about 23 s.

The decimation count keeps its 10-epoch cycle through the wrap, so it is 6 in
the epoch in which the epoch count wraps to 0. :doc:`spec` counts it in epochs since
reset, so the bench and the RTL agree with it there.

The script's self test forces the scan's mark low and fails in epoch 4,114.
A scratch copy of the RTL whose scan takes the gap as a signed 17-bit
difference, so that it never marks across the wrap, fails in epoch 67,215::

    cp -r rtl build/ant/wrap/no_wrap_rtl
    sed -i "s/(stamp_gap > GAP_LIMIT)/(\$signed({1'b0, epoch} - {1'b0, stamp_word[15:0]}) > 17'sd4096)/" \
        build/ant/wrap/no_wrap_rtl/trk_state_store.sv
    ENGINES=1 RTL_DIR=build/ant/wrap/no_wrap_rtl BUILD_DIR=build/ant/wrap/no_wrap tests/unit/ant_wrap/run_ant_wrap.sh
