Integration notes
=================

These notes are for the chip team that places the bank beside the correlator.
The bank is one hard block, ``trk_bank``, with four copies of the hardened
partition ``trk_ant`` inside it. The ports and their behaviour are specified
in :doc:`interface`, and the targets in :doc:`spec`.

Hand-off views
--------------

The Makefile is to build every view from a clean checkout, and none of them is
kept in the repository. So far it builds the flow up to placement and the
partition's abstract, and the block's own views follow once the block routes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - ``trk_bank`` with the four partitions and all 28 macros merged in
   * - LEF
     - the block's abstract, with its pins, obstructions and the TopMetal2
       supply straps
   * - Liberty
     - a timing model per corner (slow_1p08V_125C and fast_1p32V_m40C) and per
       functional mode
   * - netlist
     - the routed Verilog of the top and of the partition
   * - SPEF
     - parasitics of each level, for the slow corner with maximum RC and the
       fast corner with minimum RC
   * - SDC
     - one file per mode (func_hr, func_sv, shift), as described in
       :doc:`constraints`
   * - pin order
     - the as-built order and positions of every pin on the north and west
       edges

The pin order must be compared with the correlator's before the block is
placed. Antenna 0's ports come first at the west end of the north edge, each
antenna's pins straight above its partition on Metal4, and the formatter
stream last, in the east channel on Metal2 and Metal4. The west-edge pins are
on Metal3 within the south 352 um of the edge.

Clocks
------

``clkh``, ``clks``, ``hclk`` and ``sclk`` enter on the west edge and reach the
clock hub within a short distance. CLKH and CLKS must be delivered to their
pins with the same insertion as the correlator's own clocks up to its tree.

The bank builds its tree so that the mean clock arrival at its port registers
is 5.1 ns from the pins, within the tolerance derived in :doc:`spec`, in both
functional modes. The port budgets count from that mean arrival, so they hold
at chip level only while the correlator's port registers also see 5.1 ns. Two
points need the chip team's own analysis:

- The requirements give 5.1 ns at the slow corner only. At the fast corner we
  report our own insertion, and the correlator's must agree with it within the
  same tolerance.
- In a flat analysis with 5% OCV the two 5.1 ns trees share only the chip's
  clock source, so the derates of both trees appear in the hold checks between
  the correlator and the bank. Our budgets do not cover that pessimism.

Power
-----

The block's supply pins are its TopMetal2 straps, VDD and VSS. The partitions'
TopMetal1 pins and every macro's supplies, including the macros' array supply,
are joined inside the block. The static IR drop inside the block is limited to
3% per rail in total, shared out as given in :doc:`spec`, so the chip's grid
must deliver the supply at the TopMetal2 straps with its own drop on top of
that.

Rate change
-----------

A rate change is a handshake between the bank, the correlator and the
formatter, specified in :doc:`interface`. Both neighbours must:

- stop their transfers on the bank's ports when ``rate_req`` rises, and send
  no tick, dump or stream acceptance until it falls,
- switch their own clock to the rate given by ``rate_sel`` and only then
  raise their acknowledge,
- keep the acknowledge high until ``rate_req`` falls, and lower it after that,
- when ``rate_req`` falls, run at the rate that ``rate_sel`` shows, which after
  a change cut short by ``rst_n`` is the old one.

The acknowledges are synchronized inside the bank and may come from any clock.
The correlator must also keep its ticks more than an epoch pass apart and wait
for the reset-to-ready time after a reset before the first tick, both given
in :doc:`interface`. The resets may be asserted without any clock running.

Scan
----

The block has 20 scan chains, four per partition and four in the top,
shifted on ``sclk`` at 25 MHz with ``scan_mode`` and ``scan_en`` high. Chain n
runs from ``scan_in[n]`` to ``scan_out[n]``, partition n owns chains 4n to
4n+3 and the top owns chains 16 to 19. The chain lengths and the order of the
flops are written by the scan stitching step for the pattern generator. The
macros are not in the chains, and their BIST ports are tied off.

What is not signed off
----------------------

The design is not signed off. Until the sign-off run passes at both levels in
all three modes, the open items are listed in ``signoff/pending`` with their
figures. Besides those, the following are open for the chip team:

- the correlator's fast-corner insertion and the chip-level OCV on the
  correlator interface (see Clocks),
- the clock tree has not been built yet, so the 5.1 ns insertion, the skew and
  the mode-to-mode difference are targets without a measured figure,
- the kit gives the macros' fast timing at -55 C, against -40 C for the cells,
  so hold into and out of the macros at the fast corner rests on that view,
- S4 and sigma-phi accuracy is checked against the reference model only within
  the bound given in :doc:`s4`.
