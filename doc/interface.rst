Interface
=========

This is what the bank shows at its ports and registers. Every synchronous port
is sampled and driven on the rising edge of the clock named for it. A transfer
on a valid/ready pair takes place in a cycle in which both are high, and the
sender holds valid and its data steady until then. Budgets are the groups of
the timing targets in :doc:`spec`.

Top ports
---------

North edge, west to east. The fourteen ports of antenna n (prefix ``a<n>_``)
come in the order below, antennas 0 to 3, and the formatter stream comes last.
Antenna n's ports are registered in partition n on ``TCLK_A<n>``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 8 12 35

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - function
   * - ``a<n>_tick``
     - in
     - 1
     - TCLK_A<n>
     - north
     - correlator
     - epoch tick, high for one cycle
   * - ``a<n>_dump_valid``
     - in
     - 1
     - TCLK_A<n>
     - north
     - correlator
     - a dump is offered
   * - ``a<n>_dump_ready``
     - out
     - 1
     - TCLK_A<n>
     - north
     - correlator
     - the partition takes the dump
   * - ``a<n>_dump_chan``
     - in
     - 7
     - TCLK_A<n>
     - north
     - correlator
     - channel of the dump
   * - ``a<n>_dump_pi``, ``_pq``, ``_ei``, ``_eq``, ``_li``, ``_lq``
     - in
     - 6 x 18
     - TCLK_A<n>
     - north
     - correlator
     - prompt, early and late I and Q, two's complement
   * - ``a<n>_nco_valid``
     - out
     - 1
     - TCLK_A<n>
     - north
     - correlator
     - NCO words valid for one cycle, no backpressure
   * - ``a<n>_nco_chan``
     - out
     - 7
     - TCLK_A<n>
     - north
     - correlator
     - channel of the NCO words
   * - ``a<n>_nco_carr``
     - out
     - 32
     - TCLK_A<n>
     - north
     - correlator
     - carrier NCO word (:doc:`loop`)
   * - ``a<n>_nco_code``
     - out
     - 32
     - TCLK_A<n>
     - north
     - correlator
     - code NCO word (:doc:`loop`)
   * - ``rec_valid``
     - out
     - 1
     - TCLK_T
     - north
     - stream
     - a stream beat is offered
   * - ``rec_ready``
     - in
     - 1
     - TCLK_T
     - north
     - stream
     - the formatter takes the beat
   * - ``rec_last``
     - out
     - 1
     - TCLK_T
     - north
     - stream
     - last beat of a packet
   * - ``rec_data``
     - out
     - 64
     - TCLK_T
     - north
     - stream
     - packet beat

West edge.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 8 12 35

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - function
   * - ``clkh``
     - in
     - 1
     - CLKH
     - west
     - clock
     - high-rate tracking clock
   * - ``clks``
     - in
     - 1
     - CLKS
     - west
     - clock
     - survey tracking clock
   * - ``sclk``
     - in
     - 1
     - SCLK
     - west
     - clock
     - scan shift clock
   * - ``hclk``
     - in
     - 1
     - HCLK
     - west
     - clock
     - AHB-Lite clock
   * - ``rst_n``
     - in
     - 1
     - none
     - west
     - other
     - tracking reset, low active, asserted asynchronously
   * - ``hresetn``
     - in
     - 1
     - none
     - west
     - other
     - AHB reset, low active, asserted asynchronously
   * - ``rate_req``
     - out
     - 1
     - TCLK_T
     - west
     - other
     - a rate change asks the neighbours to switch
   * - ``rate_sel``
     - out
     - 1
     - TCLK_T
     - west
     - other
     - target rate (0 high-rate, 1 survey), steady while ``rate_req`` is high
   * - ``rate_ack_cor``
     - in
     - 1
     - none
     - west
     - other
     - the correlator has stopped and switched, synchronized into TCLK_T
   * - ``rate_ack_fmt``
     - in
     - 1
     - none
     - west
     - other
     - the formatter has stopped and switched, synchronized into TCLK_T
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``,
       ``hwdata[31:0]``
     - in
     - 1, 12, 2, 1, 3, 3, 4, 1, 1, 32
     - HCLK_T
     - west
     - AHB
     - AHB-Lite slave inputs (``hburst``, ``hprot`` and ``hmastlock`` are
       ignored)
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - 1, 1, 32
     - HCLK_T
     - west
     - AHB
     - AHB-Lite slave outputs
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - other
     - scan mode, selects SCLK at every mux and bypasses the reset
       synchronizers
   * - ``scan_en``
     - in
     - 1
     - SCLK
     - west
     - scan
     - scan shift enable, low in functional modes
   * - ``scan_in[19:0]``
     - in
     - 20
     - SCLK
     - west
     - scan
     - chain inputs, ``[4n+3:4n]`` to partition n, ``[19:16]`` the top's
   * - ``scan_out[19:0]``
     - out
     - 20
     - SCLK
     - west
     - scan
     - chain outputs, in the same order

Partition ports
---------------

``trk_ant`` carries the north-edge names without the prefix, on its own north
edge. Its link to the top leaves the south edge. Every port is on ``tclk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - port
     - dir
     - width
     - edge
     - function
   * - ``tick``, ``dump_*``, ``nco_*``
     - 
     - 
     - north
     - as the top's ``a<n>_`` ports
   * - ``obs_valid``, ``obs_ready``
     - out, in
     - 1, 1
     - south
     - record beat handshake
   * - ``obs_data``
     - out
     - 32
     - south
     - record beat
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 1, 1
     - south
     - write bus handshake, one pair per partition
   * - ``wr_addr``
     - in
     - 10
     - south
     - ``{macro[1:0], channel[6:0], word}``, shared by all four partitions
   * - ``wr_data``
     - in
     - 32
     - south
     - write data, shared
   * - ``busy``
     - out
     - 1
     - south
     - epoch pass or reset sweep in progress
   * - ``hold``
     - in
     - 1
     - south
     - rate change in progress
   * - ``tclk``
     - in
     - 1
     - south
     - clock from the partition's mux
   * - ``rst_n``
     - in
     - 1
     - south
     - raw tracking reset, synchronized inside
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - south
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - south
     - four chains

Dumps and NCO words
-------------------

After a tick the correlator offers one dump per cycle. The partition accepts a
dump every 4/``ENGINES`` cycles and holds ``dump_ready`` low in between, so the
correlator must hold a dump that is not taken. ``dump_ready`` is a register
output and never depends on ``dump_valid`` in the same cycle.

Every accepted dump gives exactly one ``nco_valid`` cycle, carrying its channel
and words, at most 24 cycles after the cycle in which it was accepted, except
the second and later dumps of a channel within one epoch, which give none.
NCO words leave in the order in which their dumps were accepted. A lost
channel returns the words of its frozen state, and after the reset sweep every
channel is lost with zero words until the host starts it. ``nco_chan``,
``nco_carr`` and ``nco_code`` are zero in every cycle in which ``nco_valid`` is
low, reset included.

``dump_ready`` is low while the partition is in reset or sweeping, and from the
cycle after ``hold`` rises until the cycle after it falls. A dump that arrives
outside an epoch pass (after the pass or before the first tick) is processed
like any other and keeps ``busy`` high while it runs. A dump taken in the tick
cycle belongs to the new epoch.

Ticks are expected at least 561 cycles apart. A tick that comes earlier starts
a new epoch at once: the epoch count advances, the commit count restarts and
the map of channels seen is cleared.

Records on the partition link
-----------------------------

A record is four 32-bit beats on ``obs_data``, beat 0 first, with no last
signal. Beats of one record may be separated by idle cycles, but records never
interleave on one link.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - beat
     - bits
     - field
   * - 0
     - [31:25]
     - channel
   * - 0
     - [24:17]
     - sequence count, per partition, advanced for every record produced,
       dropped ones included
   * - 0
     - [16:9]
     - C/N0, unsigned, 0.25 dB-Hz units, saturating
   * - 0
     - [8]
     - slip, any slip in the record's 10 epochs
   * - 0
     - [7]
     - restart, first record after a start or a gap
   * - 0
     - [6]
     - lost
   * - 0
     - [5:0]
     - closing epoch count mod 64
   * - 1
     - [31:0]
     - prompt power over the 10 epochs, unsigned, each term
       (pi\ :sup:`2` + pq\ :sup:`2`) >> 8, saturating
   * - 2
     - [31:0]
     - carrier phase at the closing epoch, two's complement, 2\ :sup:`-16`
       cycle units
   * - 3
     - [31:16]
     - phase rate, two's complement, units in :doc:`loop`
   * - 3
     - [15:0]
     - zero

The partition's FIFO holds 16 records. A record that finds it full is dropped
and its sequence count is consumed, so the top sees the gap and adds it to
``SEQ_GAPS``.

Formatter stream
----------------

The packer sends two-beat packets on ``rec_data``, with ``rec_last`` on the
second beat. Its FIFO holds 4 packets. Bits [63:62] of the first beat give the
type. Unused bits are zero.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - packet
     - beat
     - bits
     - field
   * - observation
     - 0
     - [63:62]
     - type, 01
   * - observation
     - 0
     - [61:60]
     - antenna
   * - observation
     - 0
     - [59:53]
     - channel
   * - observation
     - 0
     - [52:45]
     - sequence count, as on the link
   * - observation
     - 0
     - [44:41]
     - flags: slip [44], restart [43], lost [42], zero [41]
   * - observation
     - 0
     - [40:33]
     - C/N0, as on the link
   * - observation
     - 0
     - [32:17]
     - phase rate, as on the link
   * - observation
     - 0
     - [16:11]
     - closing epoch count mod 64, as on the link
   * - observation
     - 0
     - [10:0]
     - zero
   * - observation
     - 1
     - [63:32]
     - prompt power, as on the link
   * - observation
     - 1
     - [31:0]
     - carrier phase, as on the link
   * - S4
     - 0
     - [63:62]
     - type, 10
   * - S4
     - 0
     - [61:60]
     - antenna
   * - S4
     - 0
     - [59:53]
     - channel
   * - S4
     - 0
     - [52:37]
     - records in the window
   * - S4
     - 0
     - [36:0]
     - zero
   * - S4
     - 1
     - [63:48]
     - S4, unsigned, 2\ :sup:`-12` units
   * - S4
     - 1
     - [47:32]
     - sigma-phi, unsigned, 2\ :sup:`-12` radian units
   * - S4
     - 1
     - [31:0]
     - zero

An S4 packet follows the observation packet of the record that closed the
channel's window, with other observation packets possibly between them. S4 and
sigma-phi saturate at 65,535. The packer never backpressures the merge. When
its FIFO is full, a whole packet is dropped and counted in ``DROPS``, and
packets are never cut. A beat once offered stays offered, with its data steady,
until the formatter takes it, except that ``hold`` withdraws it (``rec_valid``
falls the cycle after ``hold`` rises). The same beat is offered again after
``hold`` falls.

Write bus
---------

The top writes into the partitions' state stores over one shared ``wr_addr``
and ``wr_data``, with its own ``wr_valid`` and ``wr_ready`` for each
partition. At most one ``wr_valid`` is high at a time.

- Macro 3 (gains). The loader takes word 0 and then word 1 of one channel into
  a pair register and writes the pair on two adjacent port B cycles in which
  port A is not reading that channel. ``wr_ready`` is low while the pair
  register is full. A word 1 that does not follow a word 0 of the same channel
  is discarded. One of another channel also empties the pair register, so the
  open channel's later word 1 is discarded too.
- Macros 0 to 2 (channel start values). The word is held in the loader, with
  ``wr_ready`` low, until no pass is in flight, ``busy`` is low and no stamp
  scan visit is open, and is written in the next cycle. A write of the
  stamp word (macro 0, word 0) takes the partition's current epoch count as
  its stamp, whatever the host wrote there, so that a started channel is not
  marked lost before its first dump.
- ``wr_ready`` is low during reset and the reset sweep, and from the cycle
  after ``hold`` rises until the cycle after it falls. ``obs_valid`` follows
  the same rule. The partition registers ``hold`` once, so that no path runs
  from port to port, and a beat can pass in the first cycle of ``hold``.
- The top's beat register takes no write while the write bus is in reset.

At the top the gain solver and the host's state writes share the bus through
one beat register, which takes a new write only when it is empty and never
while ``hold`` is high. A host write goes first, but only between gain pairs,
never inside one. After the host writes word 0 of macro 3, no gain pair is
sent until the host's word 1, so that a pair register never holds words of
two sources.

AHB-Lite registers
------------------

The slave decodes ``haddr[11:2]`` and takes word accesses only. An access of
another size completes with OKAY, has no effect and reads zero, at any offset.
A word access above 0x024 gets a two-cycle ERROR response. A write to a
read-only register has no effect, and a write-only register reads zero. Every
other access completes with no wait state, except as stated for ``WR_DATA``.
``hburst``, ``hprot`` and ``hmastlock`` are not used.

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 12 56

   * - offset
     - name
     - access
     - reset
     - function
   * - 0x000
     - ID
     - RO
     - 0x54524B31
     - identifies the block
   * - 0x004
     - RATE_CMD
     - WO
     - 
     - bit 1 target (0 high-rate, 1 survey), bit 0 = 1 starts a change
   * - 0x008
     - RATE_STATUS
     - RO
     - 
     - bit 0 all five muxes on CLKH, bit 1 all five on CLKS, bit 2 request
       pending, bit 3 change in progress
   * - 0x00C
     - S4_WINDOW
     - RW
     - 6000
     - [15:0] records per S4 window (60 s at 100 Hz). A window holds whole
       blocks of 25 records and at most 511 blocks, and ends at the first
       block end at which its count reaches this value.
   * - 0x010
     - GAIN_INTERVAL
     - RW
     - 100
     - [15:0] epochs between gain solver passes (100 ms). Values below 10
       act as 10.
   * - 0x014
     - WR_ADDR
     - RW
     - 0
     - [11:10] antenna, [9:0] write-bus address
   * - 0x018
     - WR_DATA
     - WO
     - 
     - a write issues one state write at ``WR_ADDR``, then bit 0 of
       ``WR_ADDR`` toggles
   * - 0x01C
     - WR_STATUS
     - RO
     - 
     - bit 0 state write pending
   * - 0x020
     - DROPS
     - RC
     - 0
     - [15:0] packets dropped at the packer, saturating, cleared by a read
   * - 0x024
     - SEQ_GAPS
     - RC
     - 0
     - [15:0] records missing from the partitions' sequence counts,
       saturating, cleared by a read

``RATE_STATUS`` bits 0 and 1 are read live from the mux enables, synchronized
into ``HCLK_T``, so during a handover both read 0. Bit 2 is set from the
write of ``RATE_CMD`` until the sequencer takes the request, and bit 3 from
then until the neighbours' acknowledges have fallen after the change, so that
a request is never shown as neither pending nor in progress.

A mux raises its enable at the edge of its source before its first pulse and
lowers it at its last pulse (see the rate change below). Bits 0, 1 and 3 pass
two ``HCLK_T`` flops, so a read shows them as they stood at the ``HCLK``
rising edge two cycles before the end of its data phase. Bit 3 passes a
``TCLK_T`` register first, so it follows the sequencer one tracking clock
edge late. In and just after the resets ``RATE_STATUS`` reads as follows:

- An access whose address phase is sampled while ``hresetn`` or its
  synchronizer holds the slave in reset, up to the second ``HCLK`` rising
  edge after the release, completes with OKAY, has no effect and reads zero.
  A read whose data phase ends in that time reads zero as well.
- The first read taken after ``hresetn`` shows bits 0, 1 and 3 as zero,
  because their synchronizers start cleared. The next one shows bits 0 and
  1. Bit 3 passes a ``TCLK_T`` register that ``hresetn`` also clears, so it
  reads zero until the third ``TCLK_T`` edge after the release has passed its
  two ``HCLK_T`` flops, which on CLKS, or while a handover stops ``TCLK_T``,
  is one or two reads later.
  ``hresetn`` clears bit 2.
- ``rst_n`` alone leaves every bit as it is, except that a change which it
  cuts short ends bit 3 at the next ``TCLK_T`` edge, which in a handover is
  the first pulse of the new source.
- Both resets together also set every mux on CLKH from the assertion, so
  from the second read taken after the release ``RATE_STATUS`` reads 0x1.

A write to ``S4_WINDOW``, ``GAIN_INTERVAL`` or ``RATE_CMD`` never stalls. It
reaches ``TCLK_T`` through a handshake with held data a few cycles later, and a second write that comes before the first has crossed replaces
it. ``DROPS`` and ``SEQ_GAPS`` are counted on ``TCLK_T`` and added into the
registers on ``HCLK_T``.

A write to ``WR_DATA`` sends the state write through its own handshake to the
write bus. ``WR_STATUS`` bit 0 is high until the write bus has taken it, and a
further write to ``WR_DATA`` in that time is held with ``hreadyout`` low.
Because the partitions take start values only while ``busy`` is low, such a
wait can last a whole epoch pass or a rate change, so software should poll
``WR_STATUS`` first.

Starting a channel
~~~~~~~~~~~~~~~~~~

The host starts a channel by writing its six start words (:doc:`loop`) over
``WR_ADDR`` and ``WR_DATA``, one pair per macro. The writes can span several
epochs, so the order matters. Word 0 of macro 0 holds the lost flag, and a
pass on a lost channel keeps every word as it is. The host therefore writes:

#. for a channel that is running, word 0 of macro 0 with the lost flag set,
#. macro 2 (words 0 and 1, the start flag in word 0) and macro 1,
#. macro 0 starting at word 1 (``WR_ADDR`` bit 0 set), then word 0 with the
   lost flag clear.

A pass between these writes sees a lost channel and changes nothing, and the
first pass after the last write starts the channel. After the reset sweep
every channel is lost, so the first step is not needed.

Rate change handshake
---------------------

A change runs in the steps below. The sequencer takes a pending request only
at the epoch window, the cycle after every partition has raised ``busy``
following a tick and dropped it again, with the top's sweep done. The cycle
of each step is given in :doc:`top`.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - step
     - action
   * - 1
     - ``hold`` rises to the four partitions, the merge, the write bus and the
       packer. From the next cycle until ``hold`` falls no dump, link beat,
       state write or stream beat is taken or offered, and a tick is ignored.
       A record half taken from a link waits.
   * - 2
     - ``rate_sel`` shows the target (1 survey), and ``rate_req`` rises 4
       cycles after ``hold``.
   * - 3
     - The correlator stops, switches its own clock to ``rate_sel`` and raises
       ``rate_ack_cor``. The formatter does the same with ``rate_ack_fmt``.
   * - 4
     - Once both acknowledges are seen high through their synchronizers, the
       sequencer changes the select of all five muxes. The mux outputs stop
       and start again on the new source, each up to one source cycle apart
       from the others.
   * - 5
     - Once all five muxes show only the new source, ``hold`` and
       ``rate_req`` fall together a few cycles later.
   * - 6
     - The neighbours lower their acknowledges. A further change waits until
       both are low.

At the pins the handover is counted in rising edges of the two sources.
The select changes at the third edge of the old source after both
acknowledges are high, and the old source gives its last pulse at its second
edge after that. The new source raises the enables at its fourth edge after
the last old pulse and gives its first pulse at the fifth. ``hold`` and
``rate_req`` fall at the seventh pulse of the new source. In silicon each
synchronizer on the way can resolve one edge late, which is why the five
muxes can start up to one source cycle apart. A simulation without delays
resolves none late, so all five start on the same edge and these figures
hold exactly.

The correlator and the formatter must:

- send no tick or dump, and expect no beat, from raising the acknowledge
  until ``rate_req`` falls,
- raise the acknowledge only when their own clock runs at ``rate_sel``, keep
  it high until ``rate_req`` falls, and lower it after that,
- when ``rate_req`` falls, run at the rate that ``rate_sel`` shows, which
  differs from the target only after a change cut short by ``rst_n``,
- acknowledge soon enough that the change ends before the next tick. The
  window opens after cycle 560 of an epoch, so the switching test with ticks
  1,000 cycles apart leaves about 440 cycles for the whole change.

``rate_sel`` shows the rate in use while no change runs, and the target from
the cycle after ``hold`` rises until the change has ended. ``rec_valid``
falls in the cycle after ``hold`` rises, before ``rate_req``, and a beat
withdrawn in this way is offered again, unchanged, after the change. A
request for the rate already in use runs the whole handshake and leaves the
clock as it is.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two dumps for one channel in one epoch
     - Both are accepted. The first is processed, and the later ones are
       dropped with no NCO words and no change of state. The map of channels
       seen is cleared at each tick.
   * - two dumps for one channel less than 14 cycles apart across a tick
     - The second pass reads the state from before the first pass's
       write-back, and the later write-back wins. The correlator never sends
       these, because an epoch's dumps end long before the next tick.
   * - a gain write against an engine read of the same channel
     - The loader writes the pair only in port B cycles in which port A is not
       reading that channel, so an engine reads either the old pair or the new
       one, never a mix. Which one it reads in the epoch of the write is free.
   * - a channel start write during a pass
     - The word waits in the loader, with ``wr_ready`` low, until the engines
       are idle, ``busy`` is low and no stamp scan visit is open. It lands
       after the pass and takes effect from the next tick. Gain pairs to that
       partition wait behind it.
   * - a start write against the stamp scan
     - The scan and the loader wait for each other, so a scan visit never
       writes over a start value.
   * - a gain pair and a host state write at the top
     - The write bus takes them in either order, but never splits a gain pair,
       and sends no solver pair between the host's gain words 0 and 1.
   * - an AHB write against a status update
     - ``RATE_STATUS`` bits follow the hardware, and no write changes them.
       A read of ``DROPS`` or ``SEQ_GAPS`` clears the count that it returns,
       and a count that arrives in the same cycle is kept for the next read.
       A write to ``S4_WINDOW`` or ``GAIN_INTERVAL`` that meets an earlier
       one still crossing replaces it. The S4 unit compares each record's
       count with the current ``S4_WINDOW``, so a smaller value ends a longer
       window at its next block end, and the packet carries the true count.
   * - a rate request during a change, before the epoch's window or during
       the reset sweep
     - It stays pending (``RATE_STATUS`` bit 2) and starts at the next window,
       which after a sweep follows the first tick after it. A second request
       while one is pending replaces its target.
   * - ``rst_n`` alone during a change
     - The sequencer returns to idle and ``hold`` and ``rate_req`` fall. The
       select keeps its value, so the muxes finish a handover that has
       started, and ``rate_sel`` falls back to the rate selected. A neighbour
       whose clock then differs from ``rate_sel`` must switch back. The host
       reads ``RATE_STATUS`` and repeats the command if needed. A reset
       released while the handover stops the tracking clocks starts the
       sweep's 258 cycles at the first pulse of the new source, in the
       partitions and the top alike, so a tick up to the 258th pulse is
       ignored and opens no window.
   * - ``hresetn`` alone during a change
     - The change runs to its end. Only a request still pending is cleared.
   * - a tick during the reset sweep
     - It is ignored. The first epoch pass starts at the first tick after the
       sweep.
   * - a tick or dump while ``hold`` is high
     - The correlator must not send one (see the handshake above). Dumps are
       not taken, and a tick in that time is ignored.
   * - a record that finds the partition's FIFO full
     - It is dropped, and its sequence count is consumed. The engines never
       wait.
   * - a stalled stream
     - The packer's FIFO fills and whole packets are dropped and counted in
       ``DROPS``. The merge, the S4 unit, the gain solver and the engines never
       wait on the stream.
   * - ``rst_n`` asserted in the cycle of a drop or a sequence gap
     - That one event may be miscounted in ``DROPS`` or ``SEQ_GAPS``.
   * - ``hresetn`` asserted in the cycle a state write is handed to the
       write bus
     - That write may pass or be lost.
   * - ``rst_n`` asserted in the cycle the write bus takes a state write
     - That write may be lost.

Resets
------

``rst_n`` and ``hresetn`` are asserted asynchronously in every flop that they
clear and released through two flops of each domain clock. The tracking copies
of ``S4_WINDOW`` and ``GAIN_INTERVAL`` are the exception: ``hresetn`` returns
them to their reset values at tracking clock edges, within four cycles of the
assertion. ``hresetn`` alone changes nothing that the tracking logic reads
between two tracking clock edges, and ``rst_n`` alone changes no take that
the AHB slave samples at a tracking clock edge (:doc:`top`, Crossings). The
tracking clock
runs through every reset. While both resets are asserted it runs on CLKH, from
the first CLKH rising edge after the second reset falls, whichever rate was in
use. The minimum length is set by the reset pins of the flops (10 ns, derived
in :doc:`top`) and, for ``rst_n``, by one tracking clock edge inside the reset
and the partition's reset paths, which are bounded to one tracking clock
period (:doc:`partition`). The survey period is the longer of the two.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - figure
   * - ``rst_n``
     - asserted for at least 16.3 ns (one CLKS period)
   * - ``hresetn``
     - asserted for at least 10 ns
   * - both together
     - asserted together for at least 16.3 ns, which also clears the clock
       source
   * - ``rst_n`` released
     - ticks are ignored for 258 cycles of the tracking clock, ``dump_ready``
       rises 260 cycles after the release and ``busy`` 259 (each one cycle
       later when a synchronizer resolves late). A tick in the next cycle is
       taken.
   * - both released
     - the tracking clock already runs on CLKH, so the ``rst_n`` figures
       follow in CLKH cycles
   * - ``hresetn`` released
     - an AHB access is accepted 2 HCLK cycles later. A state write or a
       ``S4_WINDOW`` or ``GAIN_INTERVAL`` write crosses once the tracking
       side's acknowledge is seen low, 2 HCLK cycles later when it was low at
       the assertion, and a rate request 2 ``TCLK_T`` cycles after the access

While a reset is asserted, and during the sweep that follows ``rst_n``, the
ports behind it accept nothing:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - ports held
   * - ``rst_n``
     - ``dump_ready``, ``nco_valid``, ``rec_valid`` and ``rate_req`` low, and
       inside ``wr_ready`` and ``obs_valid`` low and ``busy`` high. The merge
       takes no record and the write bus no write, so a state write waits in
       ``WR_DATA``.
   * - ``hresetn``
     - ``hreadyout`` high and ``hresp`` OKAY, with no register access taken.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset alone
     - effect
   * - ``rst_n``
     - Every channel is swept to lost with default gains, the record FIFOs,
       the merge and the packer are emptied, and the S4 state is cleared. The
       rate, the AHB registers and a pending request stay, because the clock
       source is cleared only while both resets are asserted.
   * - ``hresetn``
     - The AHB registers and the tracking copies of ``S4_WINDOW`` and
       ``GAIN_INTERVAL`` return to their reset values, a pending rate request
       is cleared and a state write that the write bus has not taken is lost.
       The clock source, tracking and the record stream continue.
   * - both
     - The clock source is cleared as well. The tracking clock moves to CLKH
       at the next CLKH rising edge and keeps running through the reset, and the
       bank comes out of it at the high rate.
