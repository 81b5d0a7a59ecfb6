r5: top routed
==============

This run took the top through global and detailed routing to GDS, from
commit 250ed48 on, after r4 had left it at its clock tree with 4,392 gcell
edges over capacity at global route.

Cause
-----

The S4 datapath (about 0.21 mm2 of logic) did not fit in the 650 um centre
between the two macro blocks at x = 400 and 2,321 um, so the placer spread it
over both blocks' channels and corridors. Global route counted 1,148 nets
across the edge of the east half against 735 tracks. 384 of them were the
macros' read words, one register per macro, muxed in the centre.

.. code-block:: text

   [WARNING GRT-1285] 1148 nets must cross the edge of the area from (1569.6, 0.0)
   to (3940.0, 345.6) um, but at these settings the router counts 735 tracks
   across it

Fixes
-----

We judged each layout at global route, every variant from the same netlist,
four at a time in scratch copies of the flow:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - layout
     - gcell edges short
     - what bound
   * - blocks at 400 and 2,321 um, logic kept out of channels and corridors
     - 24,550
     - S4 logic went up the channels between the partitions
   * - blocks at 200 and 2,339 um, same keep-outs
     - 16,432
     - the same
   * - both blocks west (200 and 1,481 um), logic east
     - 6,317
     - the west block's buses cross the east block
   * - the same, the strip above the partitions kept out too
     - 2,068
     - port hold cells along the north strip
   * - the same, corridor left open
     - 212
     - both blocks' buses across the east block
   * - blocks at the strip's ends (110 and 2,658 um)
     - 3,682
     - about 500 hold cells for the correlator inputs in the north strip
   * - the same, east channel open for the stream
     - 139
     - the blocks' mouths
   * - the same, top Metal3 at 0.35, macro straps 24 um apart
     - 0
     -

The layout we kept has the blocks at the strip's ends with the S4 datapath
between them, the middle of each facing channel and the space above the
partitions kept out by soft blockages, the east channel open, the top's Metal3
at an adjustment of 0.35 and its macro grid's Metal5 straps 24 um apart. In the
RTL, each block now has three read registers fed through a 2:1 select from the
facing macros, so 96 read wires leave a block rather than 192 (commit 250ed48).

Detailed routing then found no access to 56 pins on the upper row's south
edge, where the rows came within 0.56 um of the macros. Rows now keep 3 um
from every macro.

The correlator inputs needed about 500 hold cells at the top, because 5% OCV on
both sides of the 5.1 ns trees, which share only the clock hub, costs about
0.3 ns of hold at the fast corner. The partition now pads these inputs itself
(a -min of -0.3 ns). At -0.4 ns the same ports then missed setup at the top by
0.27 ns, and ``dump_valid``, which loads all 117 dispatch registers, still
missed by 0.08 ns at -0.3 ns, so it is timed 0.4 ns tighter in the partition.

``rec_ready`` missed by up to 0.38 ns, as the load select of all 64 beat
registers, and by 2.41 ns at global route once those registers were fenced
under the pins with their data logic left by the FIFO. The beat registers now
load through a clock gate (commit a0f9695).

In shift the AHB slave's registers and the tracking registers share SCLK, and
the crossings between them missed hold by 2.10 ns. A stage of its own now
levels the fabric's tree in shift (17 cells after the HCLK mux) and repairs
hold there. The ECO stage on the routed database then repairs setup and hold
with extracted parasitics.

Results
-------

The flow's reports on the final database (``make report-trk_bank``), before
the last two changes above:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - func_hr
     - -0.082
     - +0.328
     - +2.137
     - +0.110
   * - func_sv
     - +5.230
     - +0.328
     - +5.990
     - +0.090
   * - shift
     - +2.720
     - +0.311
     - +4.818
     - +0.082

The miss in func_hr was ``dump_valid`` into the partitions (-0.04 to -0.08 ns)
and one scan input (-0.01 ns). Global route had no overflow, the router and the
ECO stage's router left no violation and no antenna fault, and no net was left
unrouted. The mean insertion of the tracking registers was 5.143 ns at the slow
corner, with 12 cells at the root.
