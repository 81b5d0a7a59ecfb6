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
     - ticks and dumps for the four antennas, NCO feedback, the rate handshake
   * - ``tb/trk_tb_formatter.sv``
     - ``rec_ready`` patterns and stalls, the offer rule, the rate handshake
   * - ``tb/trk_tb_ahb_master.sv``
     - single and back-to-back AHB-Lite transfers, ERROR response check
   * - ``tb/trk_tb_scoreboard.sv``
     - per-channel loop and S4 model state, NCO, record and packet checks,
       the gain solver's choice, latency and return figures
   * - ``tests/bench_run.sh``
     - builds the bench into ``build/bench`` and runs every entry

Every bench process samples and drives on the falling edge of its clock. The
dut's outputs are steady there and the bench's inputs are steady at the next
rising edge, so no process needs a delay of its own and the bench adds no time
steps to the simulation.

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
  data until taken.
- While ``rst_n`` is asserted ``dump_ready``, ``nco_valid``, ``rec_valid`` and
  ``rate_req`` are low; while ``hresetn`` is asserted ``hreadyout`` is high and
  ``hresp`` OKAY.
- The loop package's gain table, default gains, idle state and ``MAX_GAP`` are
  held to the loop specification, because the models read them.

Runs
----

Each run ends with a watchdog of 5 ms simulated time. Times are wall-clock
seconds per run on RTL from ``tests/bench_run.sh``; the sign-off build, with
its own cell models, needs 11.7 s of simulation for all runs. The integrated
RTL has one engine per partition, which the return figure reflects.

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
       ``nco_return_cycles`` (524) and ``nco_latency_cycles`` (13).
     - R1, R12
     - 1.5
   * - ``survey``
     - A request before the first tick, then L1-only epochs, a paused
       correlator whose dumps run past cycle 560 with a request in that epoch,
       a request for the rate in use, and high rate again with the skipped
       channels resuming with restart records.
     - R10, S3
     - 1.0
   * - ``rate``
     - High rate, survey, high rate while tracking, with requests during the
       pass, at cycle 990 just before a tick, after the window with a second
       request replacing the target, neighbours that acknowledge 40 and 25
       cycles late, a formatter holding beats across a change, and no slip
       allowed.
     - R6, S2
     - 0.7
   * - ``reset_track``
     - ``rst_n`` alone for 10 ns in survey mode in mid-pass. The rate and the
       registers stay, an AHB read in the first cycle after the release, the
       first tick in the first cycle of ``dump_ready``, channels restarted.
     - R8, R9
     - 1.2
   * - ``reset_host``
     - ``hresetn`` alone for 10 ns in survey mode in mid-pass with a rate
       request pending. Tracking continues bit for bit, the request is gone,
       the registers read their reset values, an access in the first cycle
       after the release completes OKAY.
     - R9
     - 1.0
   * - ``reset_both`` (seeds 3, 4, 8)
     - Both resets for 10 ns or a random longer time, in mid-pass, during a
       state write crossing, or during a rate change with both acknowledges
       high. The bank restarts on CLKH with reset values and tracks again.
     - R8
     - 0.8, 0.7, 0.7
   * - ``ahb``
     - Every register's reset value and access type, field widths, byte and
       halfword accesses, the two-cycle ERROR at reserved offsets, a read right
       after a write, ``WR_ADDR`` toggling, ``RATE_CMD`` without and with its
       start bit.
     - 
     - 0.2
   * - ``stall``
     - ``rec_ready`` at 70% and then low for 8,000 cycles over 11 epochs.
       Dropped packets equal ``DROPS`` (12 in the current RTL), ``SEQ_GAPS``
       stays zero, the return figure stays under 560.
     - R7
     - 0.6
   * - ``protocol``
     - Repeated dumps in shuffled order, 24 host gain pairs aimed at the read
       of their own channel (7 took effect one pass later, the rest at once), a
       lone gain word 1, a channel started during a pass, dumps after the
       commit.
     - R4
     - 1.1
   * - ``decimation``
     - Ten channels per antenna, every decimation phase, 530 epochs of 600
       cycles, S4 window of one block, two windows per channel: constant
       amplitude with data bits, Doppler rate of 1 Hz/s, amplitude and phase
       scintillation, C/N0 from 30 to 55 dB-Hz. Every S4 packet bit for bit.
     - R2, R3, S1 (bit-exact part)
     - 6.0
   * - all
     - 
     - 
     - 15.5

Five faults seeded into a scratch copy of the RTL were each caught by several
runs: a CORDIC angle constant, the 560-cycle busy window, the S4 window reset
value, the slip and restart flags swapped in the packer, and the decimation
count wrap.

Known misses and weaknesses
---------------------------

- The ``rate`` run fails. When ``hold`` rises the packer withdraws an offered
  stream beat and offers it again after the change, as :doc:`top` describes,
  while :doc:`interface` requires the beat to stay offered. The two
  specifications must be made to agree, and the run stays failing until then.
- S4 and sigma-phi are checked bit for bit against the model only. Their
  error against the exact result, the S4 floor under data bits and sigma-phi
  at 1 Hz/s need windows of 60 s after about 50 s of settling, far beyond a
  bench run, so R2, R3 and S1 are not judged here.
- The clock phases at the mux outputs (at least 3.2 ns) are inside the bank
  and are left to the switching measurement.
- Lost channels (gaps beyond ``MAX_GAP``), the stamp scan and the stamp wrap
  (S4 of the second review) need thousands of epochs and are not run.
- ``SEQ_GAPS`` is never provoked, because no run overflows a partition's
  record FIFO; the bench only checks that it stays zero.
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
- Resets meet transfers between clocks at three moments with random offsets,
  not in every cycle of each transfer.
- An access in the first HCLK cycle after ``hresetn`` is checked for its
  response only; register effects are checked after the 2-cycle ready time.
- ``scan_mode`` stays low; SCLK toggles but scan is not exercised.
- Slips are an error only in the ``rate`` run. Elsewhere they are counted,
  because the C/N0 estimate reads high in the first epochs after a start and
  weak channels then flag occasional slips.
