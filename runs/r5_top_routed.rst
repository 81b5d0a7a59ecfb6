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

Later fixes
-----------

Sign-off reads the slow and fast corners with the kit's nominal capacitance
scaled by 1.12 and 0.88, and found -0.075 ns where the flow had read +0.144 ns
at the nominal value, so the ECO stage, the reports, the views and the flat
timing now read SPEF copies scaled the same way. After detailed routing the
top then read -0.53 to -0.58 ns, and the ECO stage, in up to three rounds with
slew and capacitance repair, closes it.

Three more misses came from sign-off and global route:

* The macros' clock buffers led the registers by 2.5 ns at the top, and the
  S4 macros' enables missed setup by 0.15 ns. Cells ahead of each buffer now
  hold the lead at 1.2 ns.
* A fence of the stream's output registers under the pins put 1.4 mm of wire
  between the packer's FIFO and their data inputs (-0.60 to -0.77 ns at global
  route). The fence is gone, and the registers stand by the FIFO.
* The last root delay cell drove the tree's root and the twelve macro clock
  buffers, a fanout of 13 against 8. The macro buffers now go behind one buffer
  per group of six.

TopMetal1 straps at half the pitch (37.8 um) took the top's own VDD drop at
an activity of 0.5 from 1.08% to 0.83%, but their via stacks cost the routing
0.5 ns at global route, so the pitch is back at 75.6 um.

Results
-------

The flow's reports on the final database (``make report-trk_bank``), with the
capacitance scaled as sign-off scales it:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - func_hr
     - -0.025
     - +0.330
     - +2.081
     - +0.110
   * - func_sv
     - +3.588
     - +0.332
     - +5.996
     - +0.111
   * - shift
     - +2.552
     - +0.332
     - +4.796
     - +0.065

The miss in func_hr is ``dump_valid`` and ``tick`` into ``u_ant0`` (-0.02 ns),
listed in the pending list. Global route had no overflow, the router and the
ECO stage's router left no violation and no antenna fault, and no net was left
unrouted. The partition, rebuilt with the same flow, passed its whole sign-off
run (``signoff_trk_ant.rst``).
