Partition shell
===============

The partition ``trk_ant`` tracks the 128 channels of one antenna. Around the
loop engines (:doc:`loop`) it holds a shell that takes the dumps, feeds each
engine on a fixed slot, keeps every channel's state in four two-port macros,
and links the partition to the top. The shell runs on ``tclk`` alone, and every
port is registered except where this page says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - instance
     - module
     - function
   * - ``u_rst``
     - ``trk_reset_sync``
     - ``rst_n`` released on ``tclk``, bypassed by ``scan_mode``
   * - ``u_epoch``
     - ``trk_epoch``
     - tick, epoch count, decimation count, epoch cycle count, ``busy``
   * - ``u_dispatch``
     - ``trk_dispatch``
     - slot counter, ``dump_ready``, input register, seen-this-epoch map,
       engine starts and clock enables
   * - ``u_cg0``, ``u_eng0``
     - ``trk_clock_gate``, ``trk_engine``
     - first engine on its own gated clock
   * - ``g_second.u_cg1``, ``g_second.u_eng1``
     - ``trk_clock_gate``, ``trk_engine``
     - second engine, present when ``ENGINES`` is 2
   * - ``u_store``
     - ``trk_state_store``
     - macros ``u_ram0`` to ``u_ram3``, read registers, reset sweep, stamp scan
   * - ``u_loader``
     - ``trk_write_loader``
     - write bus, gain pair register, start value register
   * - ``u_fifo``
     - ``trk_record_fifo``
     - 16-record FIFO, sequence count, beats on ``obs_data``

The engine outputs are merged by an AND-OR on their valids and the NCO words
are registered once more before the north-edge ports.

Slots and the pass pipeline
---------------------------

A free-running 2-bit slot counter starts at 0 when reset is released. Engine e
starts only in slot 2e, so with two engines a pass starts every 2 cycles and
with one engine every 4. ``dump_ready`` is a flop that is high only in the
cycles whose dump would start in such a slot: the even slots with two engines
and slot 2 with one. The engines never stall, so the dispatch needs no skid
buffer, and a dump is taken every 4/``ENGINES`` cycles at full rate.

The table gives the cycles of one pass, counted from the cycle A in which the
dump is taken (``dump_valid`` and ``dump_ready`` both high), with the loop
package's ``READ_LATENCY`` of 3, ``NCO_LATENCY`` of 10 and ``ENGINE_LATENCY``
of 12.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - step
   * - A
     - dump taken into the input register
   * - A+1
     - seen-map lookup; a first dump of its channel loads the port A address
       and the start register
   * - A+2 (S)
     - ``start`` to the engine of this slot; port A reads word 0 of all four
       macros
   * - S+1
     - port A reads word 1
   * - S+2
     - word 0 in the read registers
   * - S+3
     - ``state_in`` and ``gains_in`` valid, word 1 from the read registers and
       word 0 from the stage behind them
   * - S+10
     - engine ``nco_valid``
   * - S+11 (A+13)
     - ``nco_valid`` at the port
   * - S+12
     - engine ``state_valid``; port B writes word 0 of macros 0 to 2 from the
       engine outputs in the same cycle
   * - S+13
     - port B writes word 1 from a register; last cycle of the engine clock

The read registers take the macro outputs with no logic in front, because the
macro's clock-to-output at the slow corner is about 5.3 ns. Port A address and
enable come straight from flops. The dispatch adds 2 cycles, so NCO words leave
13 cycles after the dump is taken against the 24 allowed. The engine's clock
gate is enabled from the start cycle to S+13, so that the engine clears its
own valids before its clock stops.

Port use by slot, when every slot carries a pass:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - slot
     - port A, macros 0 to 3
     - port B, macros 0 to 2
     - port B, macro 3
   * - 0
     - engine 0, word 0
     - engine 0 write-back, word 0
     - gain pair, word 0
   * - 1
     - engine 0, word 1
     - engine 0 write-back, word 1
     - gain pair, word 1
   * - 2
     - engine 1, word 0
     - engine 1 write-back, word 0
     - gain pair, word 0
   * - 3
     - engine 1, word 1
     - engine 1 write-back, word 1
     - gain pair, word 1

With one engine, slots 2 and 3 are unused by passes. Outside passes, port A of
the stamp word's macro serves the stamp scan, and port B of macros 0 to 2
serves the scan's lost mark and the start values from the write bus.

Epoch and busy
--------------

A tick is taken unless the sweep is running or ``hold`` is high. The tick cycle
is cycle 0 of the epoch. One cycle later the epoch count (16 bits, wrapping)
and the decimation count (epochs since reset mod 10, running on through the
epoch count's wrap) advance and the seen map is cleared. A
dump taken in the tick cycle or later belongs to the new epoch and starts with
the new counts.

``busy`` is a flop. It is high in cycles 1 to 560 after a taken tick, and
after that it follows, one cycle late, any pass in the input register or any
enabled engine. It is also high from reset until the sweep ends. A dump taken outside
the window is processed normally and raises ``busy`` again for its pass.

Reset and sweep
---------------

``rst_n`` clears every flop asynchronously and is released through the
two-flop synchronizer, so its minimum length is one ``tclk`` period. The macros
keep their contents through reset. From the first cycle after release the store
writes addresses 0 to 255 of all four macros on port B, one address a cycle:
macros 0 to 2 with the loop package's ``STATE_IDLE`` (a lost channel with zero
state) and macro 3 with ``DEFAULT_GAINS``. ``busy`` falls 259 cycles after
``rst_n`` rises. During reset and the sweep ``dump_ready``, ``wr_ready``,
``obs_valid`` and ``nco_valid`` are low, and a tick is ignored. The sequence
count restarts at 0.

Write loader
------------

A beat on the write bus is taken when ``wr_valid`` and ``wr_ready`` are both
high. ``wr_ready`` is the AND of a flop and ``not hold`` registered once, so it
falls in the cycle after ``hold`` rises. The flop is low during the sweep, while the gain pair
register is full and while a start value waits.

- Macro 3. Word 0 opens the pair register for its channel, and word 1 of the
  same channel fills it. A word 1 with no word 0 before it is discarded. A
  word 1 of another channel is discarded and empties the pair register, so the
  open channel's later word 1 is discarded too. A full pair is written in two adjacent cycles that begin in
  slot 0 or 2. Those cycles can meet only the pass that starts in the first of
  them, whose channel is known one cycle ahead from the input register. If it
  is the pair's channel, the write waits two cycles for the next slot pair.
- Macros 0 to 2. The word waits in a register until no pass is in flight,
  ``busy`` is low and no stamp scan visit is open, and is then written on
  port B in the next cycle. ``wr_ready`` stays low while it waits, which can
  last a whole pass.

Stamp scan
----------

Each taken tick makes one scan visit due, so every channel is visited every
128 epochs. A visit starts only when ``busy`` is low, no pass is in flight and
no start value waits. It reads the stamp word (word ``STAMP_WORD`` of the loop
state) on port A, and two cycles later compares the epoch count with the
stamp. If the channel is not yet lost and the epoch count minus the stamp,
modulo 2\ :sup:`16`, exceeds ``MAX_GAP``, the word is written back with the
lost bit set in the next cycle. If a tick or a dump arrives before the
comparison, the visit is dropped and the same channel is tried again later, so
the scan never writes under a pass.

Record FIFO
-----------

An engine's record enters the FIFO in its ``rec_valid`` cycle with the
partition's 8-bit sequence count in beat 0 bits [24:17] and the low half of
beat 3 forced to zero. The count advances for every record, also for one that
is dropped because 16 records are already held. A record stays counted until
its beat 3 has been loaded into the output register. ``obs_data`` is a flop,
and ``obs_valid`` is a flop ANDed with ``not hold`` registered once, so no
beat is offered from the cycle after ``hold`` rises. Beats leave in order 0 to 3, and a beat taken in one
cycle is replaced by the next in the following cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two dumps for one channel in one epoch
     - The second is taken, gives no start, no NCO words and no state change.
   * - dumps for one channel less than 14 cycles apart across a tick
     - The second pass reads the state from before the first pass's
       write-back, and the later write-back wins. The correlator never sends
       these, because its dumps end long before the next tick.
   * - a gain pair against an engine read of its channel
     - The pair is written two cycles later, so the engine reads the old pair
       or the new one, never a mix. Port A and port B never meet on one
       address.
   * - a channel start write during a pass
     - It waits in the loader until the pass has written back and ``busy`` is
       low, and takes effect from the next tick.
   * - a start write against a stamp scan visit
     - The write waits until the visit has written back, and a visit never
       starts while a write waits.
   * - a tick during the sweep or during ``hold``
     - It is ignored, with no epoch advance.
   * - a record against a full FIFO
     - It is dropped, its sequence count is used, and the engines never wait.
   * - ``hold``
     - ``obs_valid`` and ``wr_ready`` are low from the cycle after ``hold``
       rises until the cycle after it falls, because ``hold`` is registered
       first and no path runs from port to port.
       ``dump_ready`` is a flop, so it falls in the cycle after ``hold``
       rises and can rise again in the cycle after ``hold`` falls.

``dump_ready`` is kept a flop output because of its 2.6 ns port budget and the
1.4 mm from ``hold`` on the south edge to the north-edge port. A dump offered
in the first cycle of ``hold`` is taken. The sequencer raises ``hold`` only
after ``busy`` has fallen, when the correlator has no dumps left to send.

Size and timing
---------------

We synthesized each shell unit alone at the slow corner with a 6.52 ns clock
and 0.2 ns uncertainty. The figures are estimates without placement.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 20

   * - unit
     - cells
     - registers
     - worst path (ns)
   * - ``trk_epoch``
     - 107
     - 31
     - 2.51
   * - ``trk_dispatch``
     - 1,409
     - 372
     - 3.98
   * - ``trk_state_store`` (with 4 macros)
     - 1,264
     - 395
     - 5.25 (macro to read register)
   * - ``trk_write_loader``
     - 584
     - 159
     - 2.54
   * - ``trk_record_fifo``
     - 7,549
     - 1,848
     - 3.34
   * - shell total
     - 10,913
     - 2,805
     - 3.98 (logic)

The FIFO holds 16 records, which is at least the 13 records that one pass can
close. We tried 8 records, which the backlog of a high-rate pass allows (one
record every 40 cycles against one taken every 64 by the shared S4 unit, a
backlog of about 5). The switching test then showed drops in survey mode. There
only the L1 channels get dumps, so a pass lasts about 256 cycles and can close
all 13 of its records in that time, 52 in the bank against 16 a pass that the
S4 unit takes. The backlog reached about 9 records a partition. With 16 records
no pass can overflow the FIFO, however its dumps are spread. The dispatch's worst path runs from the input register through
the 128-entry seen map to the start register enables.

Testbench
---------

``tests/unit/ant/run_ant.sh`` runs the shell with a stand-in engine that has
the real interface and latencies and simple arithmetic, against a model of
every channel, for one and two engines. It checks the sweep contents of all
four macros, the dump spacing at full rate, every NCO word and its latency,
every record and its sequence count, duplicates, gain pairs aimed at channels
in flight (torn pairs and port A/B meetings are errors), a start value written
during a pass, a three-epoch link stall, ``hold``, a run of 4,296 epochs in
which the scan marks every silent channel lost, and a reset in mid-pass. Its
self test processes repeated dumps and must fail.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - 2 engines
     - 1 engine
   * - longest NCO latency from the dump taken (cycles)
     - 13
     - 13
   * - tick to last NCO word, 128 channels at full rate (cycles)
     - 273
     - 533
   * - reset release to ``busy`` low (cycles)
     - 259
     - 259
   * - records dropped in the stall, of 39
     - 23
     - 23
   * - gain pairs held back by a read of their channel
     - 20
     - 3
