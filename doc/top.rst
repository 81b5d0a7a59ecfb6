Top level of the tracking bank
==============================

The top, ``trk_bank``, holds the four antenna partitions and the logic they share: the clock hub, the rate
sequencer, the AHB-Lite slave with its crossings, the record merge, the S4 unit, the gain solver, the packer and
the shared write bus. This note covers the units that carry clocks, resets, registers and the record stream. The
S4 unit and the gain solver have their own specifications.

All top logic except the AHB-Lite slave runs on TCLK_T, the output of the top's own clock mux. TCLK_T comes from the
same source as the partitions' TCLK_A0 to TCLK_A3, so the partition links are timed as synchronous paths. The slave
runs on HCLK_T and reaches TCLK_T only through the crossings described below.

Units
-----

========== ================= ========================================================================
instance   module            job
========== ================= ========================================================================
u_hub      trk_clock_hub     five clock muxes, the HCLK test mux, clock-source clear, reset synchronizers
u_seq      trk_rate_seq      rate change between epochs, with the neighbours' handshake
u_ahb      trk_ahb_slave     registers on HCLK_T, crossings into and out of TCLK_T
u_merge    trk_link_merge    round-robin merge of the partitions' records, sequence check
u_s4       trk_s4_unit       S4 and sigma-phi
u_gain     trk_gain_solver   gain pairs from C/N0 and phase rate
u_pack     trk_packer        records and S4 results onto the 64-bit stream
u_wrbus    trk_write_bus     host state writes and gain pairs onto the shared write bus
========== ================= ========================================================================

The epoch strobe of the top is antenna 0's tick registered once on TCLK_T.

Clock hub
---------

Each of the five muxes (``u_mux_a0`` to ``u_mux_a3`` and ``u_mux_t``) is built from kit cells and kept whole by
dont_touch. A side is enabled by a request that passes two rising-edge flops in its own clock and then the latch of
an integrated clock gate, which is transparent while that clock is low. The request of each side is its select level
gated by the other side's enable, synchronized into its own clock by two more flops. Two NOR cells in series
(``u_or`` and ``u_func_nor``) join the two gated clocks, and a mux2 cell (``u_scan_mux``) passes SCLK instead while
``scan_mode`` is high.

The CLKH side holds its request and enable inverted. ``u_req_h`` is an OR cell that gives the inverted request, and
the enable is the Q_N output of ``u_sync_h2``, so the clock-source clear sets the CLKH enable and clears the rest.

Because an enable reaches the gate only through a latch that is closed while its clock is high, a pulse is never cut
short, also not by the clear. In a handover every output phase is therefore a whole phase of one source, at least
3.258 ns at CLKH. A handover takes these times:

=============== ======================================================================= ===================
handover        steps after ``select_s`` changes                                        output low
=============== ======================================================================= ===================
CLKH to CLKS    CLKH enable falls at the 2nd CLKH edge, is seen on the 2nd CLKS edge    62 to 78 ns
                after that, CLKS enable rises on the 4th, first CLKS pulse on the 5th
CLKS to CLKH    CLKS enable falls at the 2nd CLKS edge, is seen on the 2nd CLKH edge    18 to 25 ns
                after that, CLKH enable rises on the 4th, first CLKH pulse on the 5th
=============== ======================================================================= ===================

The output is low from the end of the last pulse of the old source to the first pulse of the new one. The unit bench
measures one source cycle less (61.9 ns and 17.9 ns at most), because its cell models have no clock-to-output delay
and the gate's latch takes the new enable in the same time step.

The five muxes take the same select but their synchronizers resolve independently, so their outputs stop and start
up to one source cycle apart. This is why the sequencer holds every link still during a change.

``select_s`` must stay constant from a change until the mux reports the new source and two further cycles of the
slower source have passed (33 ns). A select that returns earlier can find the other side's synchronized enable still
stale and enable both sources. The sequencer keeps the select for a whole epoch at least.

The enables are the mux status (``active_h``, ``active_s``). The hub synchronizes all ten into TCLK_T for the
sequencer and into HCLK_T for the RATE_STATUS register.

The HCLK test mux ``u_mux_h`` is one mux2 cell that gives HCLK_T, which carries SCLK in scan shift.

Output balance
~~~~~~~~~~~~~~

A phase at a mux output is the source's half period plus the difference between the fall and the rise delay from the
pin. At CLKH the half period is 3.258 ns, so the whole path from the pin to ``u_scan_mux/X`` may lose at most 58 ps
to that difference. The cells of the output path are chosen for it:

=============== =============== ===================================================
cell            kit cell        at the slow corner, at the loads of the hub
=============== =============== ===================================================
``u_gate_*``    sg13g2_lgcp_1   falls about 15 ps sooner than it rises
``u_or``        sg13g2_nor2_2   inverting, rises about 30 ps slower than it falls
``u_func_nor``  sg13g2_nor2_2   inverting, drives the wire to the scan mux
``u_scan_mux``  sg13g2_mux2_1   falls about 30 ps later than it rises
=============== =============== ===================================================

A rising output edge passes the gate's rise, the fall of ``u_or``, the rise of ``u_func_nor`` and the mux's rise, and
a falling one the opposite transitions, so each edge passes one slow NOR rise and the four terms cancel. An OR cell
in place of the two NOR cells falls about 50 ps later than it rises, because its output inverter follows a NOR stage,
and that took the low phase under 3.2 ns. The second input of ``u_func_nor`` is ``scan_mode``, which holds the
functional clock low in scan shift.

``scripts/hub_duty.tcl`` measures the hub with static timing, one corner per run, on the cut that
``tests/switching/hub_cut.py`` takes from the synthesized top (with ``-`` for the SDF and model files). The pins
get ideal clocks of 50% duty with 0.15 ns edges, each output drives 10 fF (the root buffer of its tree and its
wire), and the shortest phase takes the earliest fall after the latest rise. All five muxes give the same figures
before layout:

=========== ===================== =====================
corner      OR cell, high / low   NOR pair, high / low
=========== ===================== =====================
slow        3.324 / 3.180 ns      3.235 / 3.236 ns
typical     3.304 / 3.204 ns      3.244 / 3.242 ns
fast        3.286 / 3.224 ns      3.251 / 3.246 ns
=========== ===================== =====================

The balance holds only if the layout keeps it:

* The cells from ``u_gate_*`` to ``u_scan_mux`` must keep their sizes, with no buffer between them. The routed top
  had ``u_or`` and ``u_scan_mux`` upsized and a tree buffer between them in two muxes.
* The path from each pin to the gates' CLK pins must be balanced itself and alike for all five muxes. A
  sg13g2_buf_8 or sg13g2_buf_16 stage falls about 6 ps later than it rises, while a sg13g2_buf_4 stage falls about
  25 ps sooner and a sg13g2_buf_1 stage up to 26 ps sooner. Two sg13g2_buf_4 stages ahead of the gates take the
  high phase to 3.166 ns at the slow corner, and two sg13g2_buf_8 stages leave it at 3.237 ns.

In release 2.0's first layouts ``u_func_nor`` was a sg13g2_nor2_1, and its rise on the wire to the scan mux left
every output's rising edge 45 to 70 ps behind its falling edge at the slow corner: the routed hub of run r16 gave
high phases of 3.187 to 3.213 ns (``tests/switching/hub_timing.sh``). Timed in place on that hub's extracted wires,
with cells swapped one size at a time, the high phases at the slow corner were:

=============================== ==========================
``u_or`` / ``u_func_nor``        high phase, five muxes
=============================== ==========================
nor2_2 / nor2_1 (run r16)        3.183 to 3.211 ns
nor2_1 / nor2_1                  3.211 to 3.272 ns
nor2_2 / nor2_2                  3.234 to 3.261 ns
nor2_1 / nor2_2                  3.273 to 3.331 ns (low phase short)
=============================== ==========================

so ``u_func_nor`` is a sg13g2_nor2_2 from then on, the pair nearest the half period of 3.258 ns.

``tests/switching/hub_timing.sh`` checks the routed hub with its delays at the slow, typical and fast corners, with
the capacitance of each corner as sign-off reads it, and fails on a phase under 3.2 ns.

Clock-source clear
~~~~~~~~~~~~~~~~~~

The clock-source clear ``clear_n`` is ``rst_n`` OR ``hresetn`` (``u_clear_or``), OR ``scan_mode``
(``u_clear_test``), so it is low only while both resets are asserted and never in scan shift. It acts on the five
muxes and the sequencer's select register:

* Every mux flop is cleared. For ``u_sync_h1`` and ``u_sync_h2`` this sets the CLKH request and enable.
* ``select_s`` and ``rate_sel`` are cleared.

Every mux therefore passes CLKH from the first CLKH rising edge after the clear, and the tracking clocks run through
the whole reset. A register behind a reset synchronizer thus sees clock edges while its reset is asserted, so it is
cleared from any start state, also where its reset input sees no falling edge because the synchronizer started with
its output low.

The release is safe without a synchronizer, because it changes no enable:

* Each mux flop already has its cleared value at its D input, since the select is cleared too. The one exception is
  ``u_xsync_s1``, the first stage of the CLKS side's copy of the CLKH enable, which sees the enable high. Its second
  stage resolves it, and the CLKS request stays low while the select is low.
* The output goes on with CLKH pulses across the release, even where the release meets a clock edge.
* ``rst_n`` is low whenever ``clear_n`` is, and keeps the sequencer idle until at least two TCLK_T cycles after the
  release. An idle sequencer reloads ``select_s`` and ``rate_sel`` with their own values, which are the cleared
  ones, so a release that meets a TCLK_T edge changes nothing.

Note that the assertion is not glitch-free when the muxes pass CLKS. The CLKS pulse in flight ends whole, but the
first CLKH pulses follow at once, so the output can show one low phase of any length, or a CLKS pulse that merges with
a CLKH pulse. Both resets are asserted at that moment, so every register on the tracking clocks is held by its
asynchronous reset, and the macros are swept after ``rst_n``. No state depends on that phase.

Rate change
-----------

A RATE_CMD write sets a pending request with its target rate. The sequencer, on TCLK_T, takes it only at the epoch
window. The window opens once per epoch, in the cycle after every partition has raised ``busy`` following the tick
and dropped it again, and only when the top's own macro sweep is done. A tick that arrives during the top's sweep
does not open a window, because the partitions ignore it too. The sequence then runs as below, in TCLK_T cycles from
the window.

============ ======================================================================================
cycle        event
============ ======================================================================================
0            window, the pending request is taken
1            ``hold`` high to the four partitions, the merge, the packer and the write bus
2            ``rate_sel`` gives the target (1 survey)
5            ``rate_req`` high
A            both ``rate_ack_cor`` and ``rate_ack_fmt`` are high at the pins
A + 3        ``select_s`` changes (two-flop synchronizers and one register), TCLK_T stops
S            all five muxes show only the new source, as seen through the synchronizers on TCLK_T
S + 5        ``hold`` and ``rate_req`` low
R            both acknowledges low again, the sequencer is idle
============ ======================================================================================

With neighbours that answer 30 ns and 47 ns after ``rate_req``, the unit bench measured A + 3 = 15, S = 19 and
S + 5 = 24 for a change to survey, and A + 3 = 10, S = 14 and S + 5 = 19 for a change back. Cycles after A + 3 are
counted on the new source.

Where requests meet:

* A request that arrives during a change, or before the window of the current epoch has passed, stays pending and
  starts at the next window.
* A second request while one is pending replaces its target.
* A request during the reset sweep waits for the first window after the sweep, which follows the first tick after it.
* A request for the rate already in use runs the whole handshake with the neighbours and leaves the clock as it is.
* ``rst_n`` alone during a change returns the sequencer to idle and drops ``hold`` and ``rate_req``. The select keeps
  its value, so the muxes finish a handover that has started. The host reads RATE_STATUS and repeats the command if
  needed.
* ``hresetn`` alone clears a pending request, but not a change that has started. The sequencer takes the pending
  flag and the target through two flops, so a request whose window comes in the first two cycles of the assertion
  can still start.

Registers
---------

The slave decodes ``haddr[11:2]`` for word accesses. A transfer of another size gets an OKAY response with no effect.
A word access above 0x024 gets the two-cycle ERROR response. A write to a read-only register and a read of a
write-only register are answered OKAY, the read with zero. The slave never waits, except for a WR_DATA write while the
previous state write is still pending.

====== ============== ====== ========== ===============================================================
offset name           access reset      function
====== ============== ====== ========== ===============================================================
0x000  ID             RO     0x54524B31 identifies the block
0x004  RATE_CMD       WO     none       bit 1 target (0 high rate, 1 survey), bit 0 = 1 starts a request
0x008  RATE_STATUS    RO     none       bit 0 all five muxes on CLKH, bit 1 all five on CLKS, bit 2 request
                                        pending, bit 3 change in progress
0x00C  S4_WINDOW      RW     6000       records per S4 window, bits 15:0
0x010  GAIN_INTERVAL  RW     100        epochs between gain passes, bits 15:0
0x014  WR_ADDR        RW     0          bits 11:10 antenna, bits 9:0 write-bus address
0x018  WR_DATA        WO     none       a write sends one state write of WR_ADDR and this word, then WR_ADDR bit 0
                                        toggles
0x01C  WR_STATUS      RO     none       bit 0 state write pending
0x020  DROPS          RC     0          bits 15:0 packets dropped at the packer, saturating
0x024  SEQ_GAPS       RC     0          bits 15:0 records missing from the partitions' sequence counts,
                                        saturating
====== ============== ====== ========== ===============================================================

Because WR_ADDR bit 0 toggles after each WR_DATA write, the host writes WR_ADDR once per macro and then both words
of the channel. A channel is started by three such pairs, macros 0 to 2. Gains written by the host go to macro 3,
word 0 before word 1.

Where requests meet:

* A DROPS or SEQ_GAPS read returns the count held at that moment and clears it. A count that arrives from TCLK_T in the
  same cycle is kept for the next read, so nothing is lost or counted twice.
* An S4_WINDOW or GAIN_INTERVAL write takes effect on TCLK_T within 6 HCLK cycles of its data phase when its crossing
  is free. Writes made while it is busy are sent together when it frees, and the last value wins. The S4 unit applies
  a new window length at each channel's next window start.
* A RATE_CMD write never waits. One written while an earlier one is still crossing replaces its target.
* A WR_DATA write is held in its data phase (``hreadyout`` low) until the previous write has been taken by the write
  bus and the take has crossed back. Its request then waits until the previous acknowledge has fallen, within 3 TCLK_T
  and 3 HCLK cycles. WR_STATUS bit 0 reads one until the take of the last write has crossed back. A state write waits
  while the target partition is busy, sweeping, in reset or on hold, which can be up to one epoch pass.
* From a RATE_CMD write until its change ends, bit 2 or bit 3 of RATE_STATUS reads one, so polling for both zero
  is safe. The tracking side clears its pending flag one TCLK_T cycle after the sequencer has shown the change, and
  the HCLK side counts a request as pending until the tracking side has reported it.
* Bits 0 and 1 of RATE_STATUS are both zero during a handover.

Crossings
---------

The two crossings that feed the tracking logic, ``u_config`` and ``u_write``, use ``trk_level_handshake``, a
four-phase request and acknowledge pair through two-flop synchronizers, with the data held in a source register from
the request until the acknowledge has fallen. ``u_rate`` and ``u_counts`` use ``trk_handshake``, a toggle request
and acknowledge pair through ``trk_sync`` with the data held in the same way. The status flags pass ``trk_sync``
alone.

================== =========== =========================================== =============================
crossing           direction   contents                                    destination takes it
================== =========== =========================================== =============================
u_config           into TCLK_T S4_WINDOW and GAIN_INTERVAL                 at once
u_rate             into TCLK_T target rate                                 at once, into the pending flag
u_write            into TCLK_T antenna, write-bus address, data            when the write bus takes it
u_counts           into HCLK_T dropped packets and missing records since   at once, added to the registers
                               the last transfer
u_sync_pending     into HCLK_T pending flag                                two-flop synchronizer
u_sync_changing    into HCLK_T change in progress                          two-flop synchronizer
================== =========== =========================================== =============================

The held data paths of the handshakes need a maximum delay of one destination period in the constraints and the
synchronizer inputs are asynchronous.

An asynchronous clear changes its flops at slightly different times, so a valid formed from two of them can pulse
when a reset is asserted, and logic of the other reset domain could take that pulse. We keep such pulses from every
point where the other domain samples:

* The source side of ``u_config`` and ``u_write`` is cleared by ``hresetn`` through ``u_hrst``. A cleared request
  means no request, so the destination sees the reset only as a request withdrawn through its synchronizer, at a
  TCLK_T edge. The destination side is cleared by the clock-source clear through ``u_hub.u_clear_t``, only while both
  resets are asserted, and the acknowledge synchronizer of the source starts set, so that no new request is raised
  until the destination's acknowledge is seen low. The held data has no reset.
* The source side raises its request at least one HCLK_T cycle after the held data has loaded, from a register that
  ``hresetn`` clears (``loaded``), and takes new data only when a registered ready, also cleared by ``hresetn``, is
  high. The next word may load once the last request has been withdrawn on its acknowledge, since the destination no
  longer reads the data then, and its request rises when the acknowledge has fallen. A reset whose clears reach the
  slave's registers (``address_reg``, ``window_reg``, ``interval_reg``, the data-phase decode) or the host's
  ``hwdata`` near the edge that loads the data also clears ``loaded`` before the next edge, so no request follows a
  word that the reset has changed in part. A reset near the edge that raises the request finds the data loaded a cycle
  earlier and steady, and once the reset has withdrawn a request no data is loaded until the destination is seen idle.
  This holds while the clears of ``hresetn`` reach the slave's flops and the host's data register within one HCLK
  period of each other.
* The tracking copies of S4_WINDOW and GAIN_INTERVAL return to their reset values through two more TCLK_T flops
  after ``u_hrst_t`` (``trst_q1_n``, ``trst_q2_n``), so they change only at TCLK_T edges, within four cycles of the
  assertion.
* ``u_rate`` and ``u_counts`` have both ends cleared by ``hresetn`` and feed registers of the slave that ``hresetn``
  clears too. The sequencer takes ``rate_pending`` and ``rate_target`` through two flops.
* Towards the slave, the write bus's take (the acknowledge of ``u_write``) and the sequencer's rate take are ANDs of
  registers that ``rst_n`` clears to zero, and of the crossing's valid. An ``rst_n`` assertion can raise a take
  only when a clock edge falls between the clears of two of its registers, and then only until the later clear.
  Such a pulse starts at the edge and ends within the reset tree's skew, so the slave, which samples the take at
  the next edge, never sees it.

Three reset-domain crossings remain by design. The tracking side of the slave counts events from units in the
``rst_n`` domain, so an ``rst_n`` assertion in the cycle of an event can miscount that one event. ``hresetn``
asserted in the cycle a state write is handed to the write bus can pass or lose that write. ``rst_n``
asserted in the cycle the write bus takes a state write can lose that write.

Resets
------

================ ======================= ===================================================================
reset            synchronizer            clears
================ ======================= ===================================================================
rst_n            u_rst_t on TCLK_T       sequencer state, merge, packer, write bus, S4 unit, gain solver, and
                 (each partition has     the partitions, which then sweep their macros. The rate stays.
                 its own)
hresetn          u_hrst on HCLK_T,       AHB registers to reset values, a pending rate request, the source
                 u_hrst_t on TCLK_T      sides of ``u_config`` and ``u_write``, both ends of ``u_rate`` and
                                         ``u_counts``, and through two more flops the tracking copies of
                                         S4_WINDOW and GAIN_INTERVAL
both together    clear_n, asynchronous,  the five muxes and the select, so the tracking clocks run on CLKH, and
                 and u_clear_t on TCLK_T the destination sides of ``u_config`` and ``u_write``
================ ======================= ===================================================================

Each reset is asserted asynchronously in every flop that it clears and released through two flops of the domain
clock, except the tracking copies above, which ``hresetn`` clears at TCLK_T edges. ``scan_mode`` bypasses the
synchronizers and holds ``clear_n`` high.

``rst_n`` alone leaves the registers, the pending request and the rate as they are. During the reset and the sweep
``dump_ready``, ``wr_ready`` and ``obs_valid`` are low in the partitions, ``rec_valid`` is low, the merge takes no
record, and the write bus takes no write, so a state write waits in WR_DATA. ``hresetn`` alone leaves tracking and
the rate running. A record stream in progress continues, and a state write that the write bus has not taken yet is
lost.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every flop that a reset clears, the synchronizers included, has that reset on its asynchronous reset pin, so the
pins set the floor. The slow Liberty gives a minimum pulse width of 4.14 ns on RESET_B of sg13g2_dfrbp_1 at a 2.5 ns
input slew, the largest entry of its table. With margin for the slew at the end of the reset trees this gives 10 ns
for ``hresetn``.

The tracking side also needs a clock edge inside the reset, so that a register whose synchronized reset starts low
is cleared on that edge. The tracking clocks run through every reset, on the current source while ``rst_n`` alone is
asserted and on CLKH from the first CLKH edge after the clock-source clear. ``rst_n`` and the overlap of both resets
therefore take one CLKS period (16.3 ns), which holds at least one rising edge of CLKS, or two of CLKH. That length
also covers the partitions' reset paths, which are bounded to one tracking clock period. A handover stops TCLK for
up to 78 ns, so a reset of the minimum length that falls into one relies on the reset pins alone. The figures stand
in :doc:`interface` (Resets).

Reset to ready
~~~~~~~~~~~~~~

================ =================================================================== ===========================
reset released   first use                                                           time
================ =================================================================== ===========================
hresetn          AHB access accepted                                                 2 HCLK cycles (40 ns), and
                                                                                     the crossings once the
                                                                                     acknowledges are seen low
rst_n            ``dump_ready`` high after 2 synchronizer cycles, the 256-cycle      260 TCLK cycles: 1.69 us
                 sweep and the first accept slot after it                            at CLKH, 4.24 us at CLKS
both             as ``rst_n`` on CLKH, which already runs through the reset          260 CLKH cycles, 1.69 us
================ =================================================================== ===========================

The first rate change after ``rst_n`` can start at the window of the first epoch whose tick follows the sweep.

Record merge
------------

The merge serves the partitions in turn, starting after the one last served. It takes the four beats of one record
from one partition, then offers the whole record with its antenna number to the S4 unit, the gain solver and the
packer. Each of the three takes the record on its own handshake, and the merge starts the next record when all three
have it. ``obs_ready`` is a register, low while ``hold`` is high, so a record that has started pauses during a rate
change and resumes after it.

The merge keeps the next expected sequence count of each partition. Beat 0 of each record adds the difference between
its count and the expected one, modulo 256, to SEQ_GAPS. After ``rst_n`` every partition's expected count is zero.

Write bus
---------

The write bus holds one beat at a time for the partition that it addresses. A new write is taken only into an empty
beat register. Host state writes go first, but only between gain pairs. A gain pair is sent as word 0 and then word
1 of macro 3, and no other write comes between them. After the host writes gain word 0 the bus sends no gain pair of
the solver until the host writes word 1, so that a partition's pair register never mixes the two sources. While
``hold`` is high no new write is taken and a waiting beat is withdrawn (``wr_valid`` low), and the partitions hold
``wr_ready`` low from the next cycle. The bus reads ``bus_open``, a register of the sequencer that equals not
``hold`` and is low in reset.

Packer
------

The packer turns every record into an observation packet and takes the S4 unit's packets as they are. Both are two
beats, and ``rec_last`` marks the second. Packets pass a packet register and a FIFO of four packets, and the stream
beat is driven from a register. The 64 beat registers load through a clock gate (``u_beat_gate``), whose enable is the
only gate that ``rec_ready`` must reach within its 2.9 ns budget. As the select of every register's data input it
missed setup at the routed top by up to 0.38 ns.

Drop rules:

* A record is never refused. An S4 packet waits when a record arrives in the same cycle, one cycle at most.
* A packet that finds the FIFO full is dropped whole, and DROPS counts it. Packets are never split.
* A formatter stall of up to about 24 cycles, four packets at the merge's fastest rate, passes without a drop.
* While ``hold`` is high no new beat is loaded. A beat that waits when ``hold`` rises is withdrawn: ``rec_valid``
  falls in the cycle after ``hold`` rises, and the same beat, kept in the packer, is offered again in the cycle after
  ``hold`` falls.

Stream packets
~~~~~~~~~~~~~~

Observation packet, beat 0:

========== ============= ========================================================
bits       field         source
========== ============= ========================================================
63:62      type          01
61:60      antenna       partition number
59:53      channel       record beat 0 [31:25]
52:45      sequence      record beat 0 [24:17]
44         slip          record beat 0 [8]
43         restart       record beat 0 [7]
42         lost          record beat 0 [6]
41         zero
40:33      C/N0          record beat 0 [16:9], 0.25 dB-Hz
32:17      phase rate    record beat 3 [31:16]
16:11      epoch index   record beat 0 [5:0], closing epoch count mod 64
10:0       zero
========== ============= ========================================================

Observation packet, beat 1: bits 63:32 prompt power sum (record beat 1), bits 31:0 carrier phase in 2^-16 cycle
(record beat 2).

S4 packet, beat 0: bits 63:62 type 10, bits 61:60 antenna, bits 59:53 channel, bits 52:37 record count, bits 36:0
zero. Beat 1: bits 63:48 S4 (unsigned, 2^-12), bits 47:32 sigma-phi (radians, 2^-12), bits 31:0 zero.

Unit benches
------------

The benches in ``tests/unit/top`` run in Verilator with the kit's cell models. The models pass every input through
nets that only timing checks drive, which the simulator ignores, so each run script makes a build copy of the models
that uses the inputs directly.

============== =====================================================================================================
bench          result
============== =====================================================================================================
clock mux      384 handovers at random moments and 16 clears for each of three seeds: shortest phase 3.258 ns,
               never two sources enabled, longest output gaps 61.9 ns and 17.9 ns. The same check on a plain mux
               fails, as it must.
rate sequencer the cycle table above, requests during the sweep and during a change, each reset alone in survey and
               both together
AHB slave      reset values, first access after reset, crossings, the two-cycle ERROR, the stalled state write,
               RATE_STATUS polling through a change, read-clear accounting (291 drops and 946 missing records
               counted exactly), ``hresetn`` alone
============== =====================================================================================================
