Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through it and reported only faults that they
could show. A second review of the plan as fixed found five more cases
(S1 to S5). Each row gives the failing case, its severity, what we changed and
the test or run that covers it. A test not yet written is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A decimation count shared by all channels closes 128 sums per partition
       in one epoch. The link and the S4 unit cannot take 512 records in one
       pass, so the engines stall and channels 10 to 127 miss the commit ten
       times a second.
     - high
     - Channel c closes its sum when the count equals c mod 10, records go
       through a FIFO, and the engine pass never waits on the link.
     - ``test=workload``: ``nco_return_cycles`` over 25 epochs, every
       decimation phase. ``test=decimation``: every phase on ten channels of
       each antenna
   * - R2
     - Two sixth-order filters at 100 Hz and the 60 s sums need about 320 bits
       per channel against the 192 of the twelve macros.
     - high
     - The detrending runs on block means with short block-floating-point
       states, replaced after S1 as below. The widths and the error are
       derived in :doc:`s4`.
     - ``tests/unit/s4/run.sh`` (bit-exact state and packets against the
       model) and ``tests/unit/s4/error_bound.py`` (error against the exact
       result within the bound of :doc:`s4`)
   * - R3
     - A coherent 10-epoch prompt sum that spans a data bit edge reads as a
       fade, so S4 reads about 0.58 under a quiet sky.
     - high
     - The decimator sums prompt power, and sigma-phi takes the loop's carrier
       phase.
     - ``test=decimation``: data-modulated dumps at constant amplitude,
       bit-exact against the model. A one-block window lies inside the
       settling time, so a judged S4 floor is planned.
   * - R4
     - A gain write on port B of macro 3 can meet an engine read of the same
       address on port A, and a pair can be torn.
     - medium
     - ``wr_ready`` and a pair register in the loader, which writes the pair in
       two adjacent port B cycles in which port A is not reading that channel.
     - ``tests/unit/ant/run_ant.sh``: gain pairs aimed at channels in flight,
       torn pairs and port A/B meetings are errors. ``test=protocol``: host
       gain pairs around the reads of a pass
   * - R5
     - The top's decimation-phase register had no path into the partitions.
     - low
     - Register dropped, since the per-channel stagger fixes each phase.
     - none needed
   * - R6
     - A rate change just before a tick stops the mux outputs at slightly
       different moments, so one partition misses the tick, and the packer can
       present a beat across the gap.
     - high
     - A change starts only after every ``busy`` falls following a tick, and
       ``hold`` stops every transfer during it.
     - ``tests/unit/top/run_rate_seq.sh``: requests during the sweep and
       during a change. ``test=rate``: requests during the pass, after the
       window and just before a tick. ``tests/switching/run.sh``: four changes
       while tracking, every phase at the five mux outputs at least 3.258 ns
   * - R7
     - A formatter that holds ``rec_ready`` low for 20 ms backs up into the
       partitions and holds the engine pass past the commit.
     - high
     - Record FIFOs and the packer drop and count, records carry a sequence
       count, and the write link has ``wr_ready``.
     - ``test=stall``: the formatter stops for eight epochs, packets are
       dropped whole and counted, the commit holds.
       ``tests/unit/ant/run_ant.sh``: a three-epoch link stall
   * - R8
     - After a reset the first pass reads the macros' random contents, so the
       NCO words depend on the fill and ``rst_n`` alone leaves old S4 sums.
     - high
     - Every level sweeps its macros after ``rst_n``, with default gains in
       macro 3, and start values come over the write bus.
     - ``test=reset_track`` and ``test=reset_both``: mid-pass and from a
       random moment, first tick and state write in the first cycle they can.
       ``tests/unit/ant/run_ant.sh``: sweep contents, reset in mid-pass
   * - R9
     - The rate state was split across the two resets, so ``rst_n`` alone in
       survey mode restarted the bank on CLKH while the correlator stayed on
       CLKS.
     - medium
     - The clock source is cleared only while both resets are asserted, the
       request is write-to-start, and the status is read live.
     - ``test=reset_track`` and ``test=reset_host`` in survey mode.
       ``tests/unit/top/run_rate_seq.sh``: each reset alone and both
   * - R10
     - A channel skipped in survey mode resumed mid-window and sent a record
       that spans 13 epochs in two pieces.
     - medium
     - A per-channel epoch stamp. After a gap the decimation and the S4 window
       restart, and the slip test is held off for one epoch.
     - ``test=survey``: skipped channels resume with restart records
   * - R11
     - Four 0.0963 mm2 macros leave too little room in a 1.26 mm2 partition
       for 26,500 cells at 62%.
     - high
     - Utilization is cell area over the core free of macros and halos, and
       the partition is 940 x 1,418 um, from the final database's cell area
       (:doc:`spec`, :doc:`floorplan`).
     - first synthesis and ``scripts/check_floorplan.tcl`` on each placed
       partition (figures in :doc:`floorplan`)
   * - R12
     - The decimation burst of R1 also exceeds the S4 unit's throughput.
     - high
     - As R1, and the S4 unit takes one record every 16 cycles. Window ends
       take about 60 cycles each, so a burst of them can still back up the
       merge in a short test epoch (:doc:`s4`).
     - as R1, and ``tests/unit/s4/run.sh`` (16-cycle spacing)
   * - R13
     - The centre zone of the top could not hold the S4 datapath, the gain
       solver and the link merge.
     - medium
     - Units placed by measured size across the strip and corridor, with a
       cell budget per zone.
     - ``scripts/check_floorplan.tcl`` on the placed top. The density map per
       zone (planned)
   * - R14
     - About 188 signals crossed the 40 um corridor against about 127 usable
       tracks.
     - medium
     - The write bus is shared by the four partitions, and the links may use
       Metal5 over the upper macro row.
     - the top's global route congestion map, no overflow in the corridor
       (planned)
   * - S1
     - Detrending by a lagged trend turns satellite Doppler rate into false
       sigma-phi. A causal sixth-order low-pass on 1 s means lags about 6 s,
       and at 0.5 Hz/s the extrapolation error gives about 6 rad where 0.05 is
       true.
     - high
     - A sixth-order observer on 0.25 s blocks whose block transition has six
       zeros at DC, a high-pass on the block means plus the residuals within a
       block, in 192 bits. Its error at 1 Hz/s is given in :doc:`s4`.
     - ``tests/unit/s4/error_bound.py``: noiseless and quiet cases at
       +-1 Hz/s within the bound of :doc:`s4`. ``test=decimation`` runs
       1 Hz/s on antenna 1, bit-exact
   * - S2
     - The correlator and the formatter were not told when the bank changes
       clock, so a beat could be taken two or three times and a tick lost.
     - high
     - ``rate_req`` and ``rate_sel`` out, ``rate_ack_cor`` and
       ``rate_ack_fmt`` in. ``hold`` stays high until both neighbours have
       stopped, switched and acknowledged (:doc:`interface`).
     - ``tests/unit/top/run_rate_seq.sh``: acknowledges after 30 and 47 ns.
       ``test=rate``: five changes while tracking, late acknowledges, beats
       held back across a change
   * - S3
     - Nothing defined the end of an epoch pass. ``busy`` could stay high for
       ever in survey mode, or fall mid-pass when the correlator pauses.
     - high
     - ``busy`` is high from the tick to cycle 560 in both modes, however many
       dumps arrive, and until every engine is idle.
     - ``test=survey``: L1 dumps only and a paused correlator, with a rate
       request in that epoch
   * - S4
     - The 16-bit epoch stamp wraps in a long survey period, and a stale
       channel resumes as valid.
     - medium
     - A background scan saturates old gaps. Beyond ``MAX_GAP`` the channel is
       lost, with no records and NCO words held, until the host restarts it.
     - ``tests/unit/ant/run_ant.sh``: 4,296 epochs in which the scan marks
       every silent channel lost. ``tests/unit/engine/run.sh``: gaps of
       4,095, 4,096, 4,097 and 65,535 epochs against the model.
       ``tests/unit/ant_wrap/run_ant_wrap.sh``: the whole partition for
       68,000 epochs past the wrap, with every lost mark in its expected
       epoch (:doc:`verification`, Epoch wrap run).
   * - S5
     - With insertion as a ceiling and port budgets without a clock reference,
       the correlator interface could fail hold at chip level.
     - high
     - 5.1 ns is a target with a tolerance at the port registers, budgets
       count from the mean clock arrival, and the tree is built to the target
       (:doc:`spec`).
     - ``make clock-tree`` and the mode-to-mode insertion report
       (``runs/insertion_report.txt``) on the routed levels

Review of the clock-gating plan
-------------------------------

Release 2.0 adds the clock gates of :doc:`clock_gating`. Before its RTL, one
reviewer who had no part in the plan and got only the requirements, the
specification and the plan worked concrete cases through it: an enable that
falls a cycle early, host writes into gated groups, a rate change inside a
pass, a reset of one domain alone and the gates' enable timing at
153.45 MHz. The plan was then fixed as below. The rows name the tests that
are to cover them; the RTL that they test is not written yet.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The S4 gate's enable covered a record's steps only. A window end
       hands its result to the root engine, which runs about 60 cycles
       after the sequencer has gone idle, so the gate closed mid-root and
       the S4 packet left several thousand cycles late, or never after the
       last record.
     - high
     - The S4 enable also holds while the root engine runs and while a
       result waits for the packer (``result_busy | result_valid``).
     - ``test=workload`` and ``test=survey`` (every S4 packet against the
       model), planned on the gated RTL
   * - G2
     - The plan said every gated group loads on every edge that its gate
       passes. The write loader's pair register would then load word 1
       into word 0, the S4 datapath would lose the state it holds from step
       0 to step 15, and the write bus could not choose its source.
     - medium
     - Each group states the terms that it keeps (per-step decodes,
       per-bit decodes, source selects). The write loader and the write
       bus are not gated (see G6 and G7).
     - the tables of :doc:`clock_gating`; ``tests/unit/ant/run_ant.sh``
       and the bench's gain runs, planned on the gated RTL
   * - G3
     - The packer FIFO's enable had no ``~full`` term, so a packet that
       met a full FIFO overwrote the head entry and split or lost a packet
       uncounted.
     - medium
     - The enable is ``push & (write_pointer == i)`` with ``push`` already
       ``packet_valid & ~fifo_full``, as the plan now says.
     - ``test=stall`` (``rec_ready`` held low, drops counted), planned on
       the gated RTL
   * - G4
     - Reset tests start from a random state, in which a synchronizer's
       output may be low before ``rst_n`` falls, and such a register clears
       only at a clock edge inside the reset. With every gate closed in
       reset, the NCO output registers and the seen map kept random values.
     - medium
     - Every enable is forced high while its unit's synchronized reset is
       asserted.
     - ``test=reset_track``, ``test=reset_both`` with seeds, and the
       four-state run (``make xprop``), planned on the gated RTL
   * - G5
     - For several groups a gate held open loads the same value or keeps
       the group's own terms, so an enable stuck high passes every
       functional test and its mutant survives.
     - low
     - Those gates are named power-only, and a checker of our own asserts
       on the RTL that each gated clock pulses only in the cycles that the
       plan gives it.
     - ``tests/gating/run.sh`` (every gate's pulses against the plan's
       enable in every run of the bench's list; seen to fail with the read
       registers' gate held open), and the sign-off command's mutant run on
       the first gated RTL
   * - G6
     - The dispatch's input register took its enable from ``dump_valid``:
       2.67 ns of setup at the partition, and at the fast corner the port's
       minimum delay of -0.3 ns against the gate's earlier clock missed
       hold by about 0.1 ns before repair.
     - low
     - No enable comes from a port. The input register's gate opens on
       ``dump_ready``, a register, and the register keeps ``dump_valid``
       as its load term. The write loader, whose loads follow the link's
       ports, is not gated.
     - the gates' setup and hold in every mode and corner (sign-off's
       timing and the layout's reports), planned
   * - G7
     - The write bus's enable came from a flag that ``hresetn`` clears
       asynchronously, so the gate's latch and the ungated beat valid could
       resolve differently and send the previous write again.
     - low
     - The write bus is not gated.
     - ``test=reset_host`` (``hresetn`` in mid-traffic), as in release 1.2
