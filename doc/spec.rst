Specification
=============

The scintillation tracking bank closes the carrier and code loops of a
four-antenna GNSS scintillation monitor and measures S4 and sigma-phi on every
channel. It sits beside the correlator in IHP SG13G2. For each antenna it tracks
128 channels, 512 in all. Once per 1 ms epoch the correlator sends one dump per
channel (prompt, early and late I/Q), and the bank must return each channel's
carrier and code NCO words before the correlator commits them, 560 cycles after
the epoch tick. Once every 10 epochs each channel also sends a record of prompt
power and carrier phase to the top, which computes S4 and sigma-phi over a 60 s
window, updates the loop gains every 100 ms, and streams observations and
results to the chip's formatter.

The bank runs in two live-switched rate modes, high-rate on CLKH and survey on
CLKS, and in scan shift on SCLK. A host on the fabric clock controls it through
an AHB-Lite slave.

This specification describes release 1.0, the design at commit 1a013bc,
laid out as run r8 and signed off at both levels in all three modes.

The ports, registers, packet formats and handshakes are specified in
:doc:`interface`. The units are specified in :doc:`loop`, :doc:`partition`,
:doc:`top` and :doc:`s4`, the constraints in :doc:`constraints` and the
floorplan in :doc:`floorplan`.

Levels and units
----------------

We harden one partition, ``trk_ant``, and place it four times (``u_ant0`` to
``u_ant3``, antennas 0 to 3 west to east). The top, ``trk_bank``, holds the
rest. The partition is placed with no parameter override. Its sizing parameter
``ENGINES`` (1 or 2, planned 2) is set to the value whose cell count lies
nearest 26,500. It is 1. The first synthesis gave 36,730 cells with two
engines and 24,585 with one. The partition as built, with its 16-record FIFO,
synthesizes to 24,608 cells with one engine (run r4 in the run table). An
engine is about 12,200 cells, so one engine stays the nearer, and two would
need more than the 0.50 mm2 of cells that 62% of the free core allows.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - level
     - unit (instance)
     - function
   * - trk_ant
     - dispatch (``u_dispatch``)
     - accepts dumps, drops a second dump of a channel in one epoch, hands each
       dump to a free engine slot
   * - trk_ant
     - engine (``u_eng0``, ``u_eng1``)
     - state read, CORDIC discriminator, three-state Kalman carrier update, code
       loop, C/N0 and phase-rate estimators, slip test, decimator, NCO words,
       state write (:doc:`loop`)
   * - trk_ant
     - state store (``u_store``)
     - four two-port macros holding loop state and gains
   * - trk_ant
     - record FIFO (``u_fifo``)
     - records toward the top, dropped and counted when full
   * - trk_ant
     - write loader (``u_loader``)
     - gain pairs and channel start values from the write bus
   * - trk_bank
     - clock hub (``u_hub``)
     - five glitch-free clock muxes, the HCLK test mux, reset synchronizers
   * - trk_bank
     - rate sequencer (``u_seq``)
     - carries out a rate change between epochs, with the external handshake
   * - trk_bank
     - AHB-Lite slave (``u_ahb``)
     - registers on HCLK and their crossings into the tracking clock
   * - trk_bank
     - link merge (``u_merge``)
     - round-robin of the four record links into whole records
   * - trk_bank
     - S4 unit (``u_s4``)
     - detrending, S4 and sigma-phi over the window (:doc:`s4`)
   * - trk_bank
     - gain solver (``u_gain``)
     - each channel's gains from its C/N0 and phase rate, every gain interval
   * - trk_bank
     - write bus (``u_wrbus``)
     - orders gain pairs and host state writes onto the shared write bus
   * - trk_bank
     - packer (``u_pack``)
     - records and S4 results onto the 64-bit formatter stream

The partition shell is described in :doc:`partition`, and the top's clock hub,
sequencer, AHB slave, merge, write bus and packer in :doc:`top`.

Data flow in an epoch
---------------------

Normal operation in either rate mode runs as follows. Cycle numbers count the
partition's clock from the tick.

#. The correlator raises ``a<n>_tick`` for one cycle. The partition advances
   its epoch count and raises ``busy``.
#. The correlator streams dumps over ``dump_valid`` and ``dump_ready``. The
   dispatch accepts one dump every 4/``ENGINES`` cycles, because each engine
   takes a channel every 4 cycles, and holds ``dump_ready`` low in between.
#. The engine reads the channel's 256 bits of state and gains, runs the
   discriminator and the loop update, and emits the NCO words on ``nco_valid``
   at most 24 cycles after the dump was accepted. It writes the new state back
   in its own port B slot a few cycles later.
#. When the common decimation count (epochs since reset mod 10, which keeps
   its cycle through the epoch count's wrap) equals the channel
   number mod 10, the engine closes the channel's 10-epoch power sum and pushes
   a record into the FIFO. About 13 records leave each partition per epoch.
#. At cycle 560 the correlator commits the NCO words. ``busy`` stays high
   from the tick to cycle 560, however many dumps arrive, and after that until
   every engine is idle.
#. While ``busy`` is low the partition runs its background stamp scan, accepts
   channel start writes, and the top may carry out a rate change.

At the top the merge takes whole records from the four links and offers each
one to the S4 unit, the gain solver and the packer together, and takes the next
record when all three have the last one. The S4 unit takes one record every 16
cycles, so the 52 records of an epoch fit in the 1,000-cycle epoch of the
switching test. A record that ends a channel's S4 window takes longer, because
the square roots take about 60 cycles, so a burst of window ends backs the
merge up for a few thousand cycles (:doc:`s4`). The partitions' FIFOs absorb
that in the field, and a short test epoch sees drops. The packer sends each
record as a two-beat observation packet and, at the end of a channel's window,
a two-beat S4 packet.

Neither a full record FIFO nor a stalled formatter can hold up the engines. A
record that finds the partition's FIFO full is dropped, and its sequence count
shows the gap to the top. The packer drops rather than stall the merge, so the
S4 unit and the engines never wait on the stream.

Throughput budget
~~~~~~~~~~~~~~~~~

With two engines the dispatch takes 128 dumps in 127 x 2 = 254 cycles after
the first, and the last NCO words follow within 24 more. The epoch returns in
about 280 cycles, half the 560 allowed. With one engine the last dump is taken
127 x 4 = 508 cycles after the first and the epoch returns in about 532
cycles, which leaves 28 cycles for the correlator's first dump and any stall on
its side. With ``ENGINES`` at 1 the bench measures 522 to 524 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - limit
     - bench figure
   * - dump accepted to its NCO words at the port
     - 24 cycles
     - ``nco_latency_cycles``
   * - tick to the epoch's last NCO words
     - 560 cycles
     - ``nco_return_cycles``
   * - records taken by the S4 unit
     - one every 16 cycles outside window ends
     - S4 unit bench

The 24-cycle path holds the state read, the CORDIC (two iterations a cycle)
and two multiplies in series. The engine's pipeline in :doc:`loop` uses about
half of it, which leaves the rest for the dispatch and the output register.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 56

   * - clock
     - pin
     - period
     - use
   * - CLKH
     - ``clkh``
     - 6.5167 ns (153.45 MHz)
     - tracking in high-rate mode, all bands
   * - CLKS
     - ``clks``
     - 16.2919 ns (61.38 MHz)
     - tracking in survey mode, L1 only, asynchronous to CLKH
   * - HCLK
     - ``hclk``
     - 20 ns (50 MHz)
     - AHB-Lite slave, asynchronous to both
   * - SCLK
     - ``sclk``
     - 40 ns (25 MHz)
     - scan shift only

Five glitch-free muxes in the clock hub select CLKH, CLKS or SCLK. Their
outputs are the generated clocks ``TCLK_A0`` to ``TCLK_A3`` (partition n) and
``TCLK_T`` (the top's tracking logic). ``HCLK_T`` is the output of the HCLK
test mux. The epoch tick and the 100 Hz record rate are enables, not clocks.
The partition's own constraints name its one clock ``TCLK`` on ``tclk``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 14 32

   * - mode
     - mux outputs carry
     - ``scan_mode``
     - ``scan_en``
     - cycles per 1 ms epoch
   * - func_hr
     - CLKH
     - 0
     - 0
     - 153,450
   * - func_sv
     - CLKS
     - 0
     - 0
     - 61,380
   * - shift
     - SCLK (``HCLK_T`` too)
     - 1
     - 1
     - none

Each mux is a CLKH/CLKS handover, one enable register per source clocked by
that source and synchronized across, followed by a plain SCLK test mux on the
static ``scan_mode``. All five take one select from the rate sequencer. The
handover stops one source after a whole high phase and starts the other at the
start of one, so the shortest phase at a mux output is half a CLKH period,
3.26 ns, against the 3.2 ns allowed. :doc:`top` gives the
mux's cells and its timing.

In survey mode the correlator sends dumps for L1 channels only. A channel that
gets no dump keeps its state, and its epoch stamp records the gap. On its next
dump the Kalman prediction spans the gap, the slip test is held off for that
epoch, and the channel's decimation sum and S4 window restart.

Rate change
~~~~~~~~~~~

The host writes the target rate into ``RATE_CMD``. The sequencer starts the
change only in the window after every partition's ``busy`` has fallen following
a tick, and only once the reset sweep is done. It raises ``hold``, which stops
every dump, link transfer and record beat, then asks the correlator and the
formatter to switch over ``rate_req`` and ``rate_sel``. When both have stopped,
switched their own clocks and acknowledged, it changes the mux select, waits
until all five muxes run on the new source, and lowers ``hold`` and
``rate_req``. A change takes tens of cycles plus the neighbours' own time,
against about 150,000 free cycles per epoch in the field and about 440 in the
switching test. The handshake is specified in :doc:`interface` and the
sequencer in :doc:`top`.

Resets
~~~~~~

Two resets come in on the west edge. ``rst_n`` clears the tracking logic in
the partitions and on ``TCLK_T``, and ``hresetn`` clears the AHB slave on
``HCLK_T``. Each is asserted asynchronously and released through a synchronizer
in every domain it clears, and ``scan_mode`` bypasses the synchronizers.

The clock source (the mux enables and the select) is cleared only while both
resets are asserted, so neither reset alone changes the rate. After ``rst_n`` is
released every level sweeps all its macro addresses to initial values, with
default gains in macro 3 and the S4 state cleared. No port accepts a transfer
while the logic behind it is in reset or sweeping.

Each reset's minimum length, the reset-to-ready time and what a reset of one
domain alone does at the ports are given in :doc:`interface`.

Memories
--------

The bank holds 28 macros of 256 x 32 bits. Each stands behind a wrapper
(``trk_sram_2p`` or ``trk_sram_1p``) whose macro instance is ``u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 34 32 34

   * - instances
     - macro
     - contents
   * - ``u_ant<n>/u_store/u_ram0`` to ``u_ram2`` (12)
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - loop, estimator, slip, decimator and epoch-stamp state, 192 bits per
       channel
   * - ``u_ant<n>/u_store/u_ram3`` (4)
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - gains, 64 bits per channel
   * - ``u_s4/u_ram0`` to ``u_ram11`` (12)
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - S4 state, antenna a in ``u_ram<3a>`` to ``u_ram<3a+2>``, 192 bits per
       channel

Every macro is addressed as channel x 2 + word. In the partition, port A reads
and port B writes, and a fixed 4-cycle slot counter gives each engine its port
cycles, so no arbitration is needed. The write loader uses the port B cycles of
macro 3 that the engines leave free.

The macros' clock-to-output at the slow corner is 5.27 ns (two-port) and
5.14 ns (single-port) against a 6.52 ns period. Read data is therefore
registered in each macro's pin channel with no logic in front of the register.
The kit gives the macros' fast view at -55 C, beside the cells' -40 C.

State allocation
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - store
     - bits per channel
     - contents
   * - partition, macros 0 to 2
     - 192
     - carrier phase, frequency and frequency rate (the phase-rate
       estimate), the C/N0 averages, the 10-epoch power sum, the window
       flags (start, restart, slip, partial), the code aiding band, the
       16-bit epoch stamp and the lost flag (:doc:`loop`)
   * - partition, macro 3
     - 64
     - gains K1, K2, K3 and Kcode, 16 bits each
   * - S4 unit
     - 192
     - the phase trend observer, the power level and scale, the block sum,
       the two window energies and the block and record counts (:doc:`s4`)

The loop and S4 layouts and their precision analyses, which show that each
state fits its 192 bits, are in :doc:`loop` and :doc:`s4`.

Epoch stamp and lost channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 16-bit stamp wraps every 65,536 epochs, which a long survey season
exceeds. While ``busy`` is low the partition reads one channel's stamp word per
epoch, so every channel is visited every 128 epochs, far inside the 61,440
epochs that the wrap leaves beyond ``MAX_GAP``. A channel whose gap exceeds
``MAX_GAP`` (4,096 epochs, about 4 s) is marked lost. A lost channel sends no
records, and its dumps give NCO words held at the values of its frozen state,
until the host writes new start values. A gap of 2 to ``MAX_GAP`` epochs is
bridged as described above. After the reset sweep every channel is lost until
the host starts it.

Floorplan
---------

The outline follows from the partition and the pins. :doc:`floorplan` gives the
placement of every macro and pin, and the scripts find them by query.

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - item
     - size
     - area
   * - die
     - 3,940 x 1,776 um (2.22:1)
     - 6.997 mm2, against the die plan's 7 mm2
   * - partition
     - 940 x 1,418 um
     - 1.333 mm2
   * - two-port macro (kit LEF)
     - 702.83 x 136.97 um
     - 0.0963 mm2
   * - single-port macro (kit LEF)
     - 416.64 x 118.78 um
     - 0.0495 mm2

The die's width is 10 um of west margin, four partitions, three 40 um
channels between them and a 50 um channel east of ``u_ant3``
(10 + 4 x 940 + 3 x 40 + 50 = 3,940 um). Its height is a 24 um north margin,
the partitions and the top's strip (24 + 1,418 + 334 = 1,776 um). The
partition's height gives 62% utilization at the cell area of its final
database (see :doc:`floorplan`). The margin
holds five rows for the buffers of the north pins (see :doc:`floorplan`). The
partitions stand at x = 10, 990, 1,970 and 2,950 um, all placed R0, so that
their north pins keep the correlator's order. The partitions' 40 um and 50 um
channels meet the requirements' limit of 50 um.

Utilization
~~~~~~~~~~~

Utilization is placed standard-cell area (without fill, taps or decap) over
the core area that the macros and their halos leave free. That is the density
that decides routability, and it matches the requirements' own figures (1.1 mm2
for 26,500 cells and four 0.07 mm2 macros, 61% at 19 um2 per cell, the average
of scan-flop-heavy logic in this kit).

In the partition the four two-port macros stand in one column flush with the
east and south edges, each with a pin channel of about 40 um (42.37 um, so that every SRAM pin meets
a routing track) on its north side and a 20 um halo on the west. The column is
4 x (136.97 + 40) = 708 um tall and 702.83 + 20 = 723 um wide, about 0.512 mm2.
That leaves 0.804 mm2, which at 62% holds
0.499 mm2 of cells, about 26,200 cells at 19 um2. A first synthesis above about
0.50 mm2 of cells per partition therefore cannot keep both 62% and the die plan.
We then keep 62% and the design's function, and the die area becomes a listed
miss with its figure.

The strip west of the macro column is 940 - 723 = 217 um wide and carries the
memory buses north to the engines, because vertical wires cannot cross a macro
in the partition (Metal5 runs horizontally and TopMetal1 carries the grid). The
partition's top link leaves its south edge in that strip.

The top's strip is 3,940 x 352 um (1.387 mm2). Its twelve single-port macros
(0.594 mm2) stand in two blocks of two facing rows of three, their pins toward a
shared 57 um channel. A block is 3 x 416.64 um plus two 10.7 um gaps,
1,271 um wide, and the rows and channel are 2 x 118.78 + 57 = 295 um tall. Over
a 10 um south margin that leaves a 47 um corridor below the partitions for the
links, which may also use Metal5 over the upper row. The blocks stand at
x = 400 and 2,321 um, so the west zone (clock hub, AHB slave, sequencer) is
400 um wide, the centre zone (merge, S4 datapath, gain solver) 650 um and the
east zone (packer) 348 um. The strip's free area is about 0.78 mm2 for about
0.44 mm2 of top cells (23,000 x 19 um2), 56%. With the channels between the
partitions the top has 1.04 mm2 free, and :doc:`floorplan` gives the figures
as placed.

Pins
~~~~

The north edge holds 827 pins: 190 for each antenna (tick, dump handshake,
channel, six 18-bit fields, NCO handshake, channel and two 32-bit words) and 67
for the formatter stream, last. Each antenna's pins stand at a 4.8 um pitch
over 907 um of its own partition's 940 um, straight above the partition's
ports, so the top's north wires are about 24 um long. The stream's pins share the
50 um east channel on two layers a track apart, 32 um in all. The west edge
holds the 146 pins of the clocks, resets, rate handshake, AHB-Lite slave and
scan at a 2.1 um pitch within the strip's 352 um, next to the clock hub.
:doc:`floorplan` gives the layers and offsets.

Power and IR drop
~~~~~~~~~~~~~~~~~

Partitions route signals on Metal1 to Metal5, with Metal1 rails, Metal5 and
TopMetal1 straps and power pins on TopMetal1. The top routes signals up to
TopMetal1 and adds TopMetal2 straps, which are the block's supply pins. The
drops of the two levels add, because the partitions are fed through the top's
grid, so the 3% static IR limit per rail is shared out as 2.0% inside a
partition and 1.0% in the top. The partition takes the larger share because
its thin Metal1 rails carry the dense logic, while the top's current reaches it
over thick TopMetal2.

The drop is judged on the switching activity of the workload, the bench's
sustained tracking run, simulated on the routed netlists from the first epoch
tick to the end of the run, because that is the activity that sign-off takes
its power from. Clock nets toggle at their own clock's rate. The bench's
epochs are 1,000 cycles long, against 1 ms in service, so the engines are busy
for a far larger share of each epoch, and the basis reads above what the bank
draws in service. A flat activity of 0.5 on every other net, about three to
four times the workload's power, is reported beside it and does not decide.

Clock tree and insertion
------------------------

The clock hub sits next to the clock pins, so that the CLKH and CLKS paths
before the muxes are short and alike. Every tree after a mux is shared by both
functional modes, and the mode-to-mode difference of a sink comes only from the
mux's two gated paths.

The correlator captures and launches with its own 5.1 ns insertion, and the
port budgets in :ref:`timing-targets` count from the mean clock arrival at the
bank's port registers (``at_mean_arrival``). The budgets therefore hold at chip
level only if our port registers see the same insertion as the correlator's.
We treat 5.1 ns as a target with a tolerance, not as a ceiling, and build the
tree to it. The tolerance follows from the budgets:

- Early side. The outside hold delay is 0, so the correlator's registers need
  our outputs to stay until 50 ps after their clock. Our output changes one
  port register's clock-to-output after our clock. At the fast corner that is
  0.16 ns (``sg13g2_dfrbp_1`` and ``sg13g2_buf_4`` into 10 fF), 0.155 ns after
  the 5% early derate, so our clock may arrive at most 0.10 ns early.
- Late side. Our input registers need the correlator's data to stay 50 ps past
  our clock. With a correlator port register like ours, the same 0.10 ns
  applies.
- Setup. The 2.6 ns budget leaves 6.5167 - 2.6 - 0.2 = 3.72 ns inside the bank,
  against 0.45 ns of port register and buffer at the slow corner, so setup
  would allow 3.2 ns either way and does not bind.

The mean insertion at the port registers is therefore 5.1 ns with a tolerance
of +-0.10 ns, in both functional modes. Insertion here is nominal: midway
between the late and the early arrival under the 5% derates, as the port
budgets and the correlator's clock count it. Our tree is estimated at 0.4 ns in the
hub, 1.2 ns of trunk to the farthest partition (about 2.8 mm) and 1.5 ns in a
partition, 3.1 ns in all, so the top adds the balance after the muxes, where
both modes share it. :doc:`top` and :doc:`floorplan` give the delay and the
trunks.

.. _timing-targets:

Timing targets
--------------

Targets hold at the slow corner (slow_1p08V_125C), and hold is checked at the
fast corner (fast_1p32V_m40C) too, with 5% OCV. A port budget is the outside
delay, counted from the mean clock arrival at the port registers. The bank's
share of the cycle is the period less the budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - target
     - func_hr
     - func_sv
     - shift
   * - correlator ports (``a<n>_*``), budget
     - 2.6 ns
     - 6.5 ns
     - 20 ns
   * - correlator ports, bank's share
     - 3.72 ns
     - 9.29 ns
     - 19.5 ns
   * - formatter stream (``rec_*``), budget
     - 2.9 ns
     - 7.3 ns
     - 20 ns
   * - formatter stream, bank's share
     - 3.42 ns
     - 8.49 ns
     - 19.5 ns
   * - AHB-Lite (``h*``), budget
     - 10 ns
     - 10 ns
     - 20 ns
   * - ``rate_req``, ``rate_sel`` and scan ports, budget
     - 2.6 ns
     - 6.5 ns
     - 20 ns
   * - setup uncertainty
     - 0.2 ns (HCLK 0.6 ns)
     - 0.5 ns (HCLK 0.6 ns)
     - 0.5 ns
   * - hold uncertainty
     - 50 ps
     - 50 ps
     - 50 ps
   * - insertion at the port registers
     - 5.1 ns +-0.10 ns
     - 5.1 ns +-0.10 ns
     - reported
   * - skew
     - 0.5 ns in a partition, 0.8 ns across the block
     - the same
     - the same
   * - insertion of every sink, func_hr against func_sv
     - within 0.15 ns of func_sv
     - within 0.15 ns of func_hr
     - not applicable
   * - clock phase at a mux output, also during a change
     - at least 3.2 ns
     - at least 3.2 ns
     - not applicable

The requirements give no uncertainty for SCLK, so we take the survey figure.
Drivers are ``sg13g2_buf_4`` and loads 10 fF at every port. The rate
acknowledges and the resets are asynchronous and pass through synchronizers, so
their paths are bounded to one tracking period instead of a budget. The
partition's own outside delays are the top's plus the top's own wires up to its
pins, derived in :doc:`constraints`.

The insertion, skew and mode-to-mode difference are measured flat across both
levels by our own script, and the clock phases by the switching test. Static
IR drop is limited as given under Power and IR drop.

Scan
----

The bank has full scan in 20 chains, four in each partition and four in the
top, each within one clock tree. Scan flops are swapped after the floorplan and
stitched by location. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper,
with the test enable on ``scan_en``. The engines and the groups of
:doc:`clock_gating` are gated off while idle, which is most of every epoch. In shift every mux output and ``HCLK_T`` carry SCLK.

RTL freeze
----------

The RTL is frozen at commit a0f9695, the last change to ``rtl/``, which loads
the stream beat through a clock gate. From there on an RTL change must name,
in its commit, the report, review row or failing test that calls for it. The
line and branch coverage of the top-level bench is held to 90% in CI from the
freeze on.
