Floorplan
=========

The bank is a row of four identical partitions along the north edge, one per
antenna, over a strip that holds the top's logic and its twelve single-port
macros. The correlator's buses enter from the north straight into the
partitions, and the clocks, AHB-Lite, test and reset enter from the west next
to the clock hub. The scripts in ``flow/`` find every macro and port by query
on its master or name, and ``scripts/check_floorplan.tcl`` holds the placed
design to the figures below.

Partition
---------

``trk_ant`` is 940 x 1,400 um (1.316 mm2). Its four
``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros (702.83 x 136.97 um, 0.0963 mm2
each) stand in one column against the east and south edges of the core, in the
order ``u_ram3`` (south, whose write port takes the gain loader) to ``u_ram0``
(north, nearest the engines). They are mirrored (MX) so that their pins face
north into a 40 um channel, where the read registers are placed. A 20 um halo
on the west keeps cells off the macros' edge.

* Footprint of one macro with its channel and halo: 722.83 x 176.97 um, four
  of them 0.512 mm2 in a column 708 um tall.
* The west strip beside the column is 217 um wide and carries the memory buses
  north and the link to the south edge.
* Free area: 1.316 - 0.512 = 0.804 mm2. The check measures 0.799 mm2, because
  the core starts one row above the die's edge and ends on whole sites.
* At the specification's 62% the cells may take 0.496 mm2.

Utilization is standard-cell area without fill, taps or decap, over that free
area. The first synthesis gave 0.565 mm2 of cells before scan, and that netlist
placed at 0.481 mm2 with scan (60.2%). The current RTL places at 0.394 mm2
(49.3%).

The core is the die less one row at the south and the part of a site at the
east, so the macros lie 3.78 um above the south edge and 0.45 um inside the
east edge.

Top
---

``trk_bank`` is 3,940 x 1,764 um (6.95 mm2, 2.23:1). The partitions are placed
R0 at x = 10, 990, 1,970 and 2,950 um, 12 um below the north edge (y = 352 to
1,752 um), so that each keeps the correlator's pin order. The channels between
them are 40 um, and the one east of ``u_ant3`` is 50 um and carries the stream
to its pins.

The south strip is 352 um tall. Its twelve ``RM_IHPSG13_1P_256x32_c2_bm_bist``
macros (416.64 x 118.78 um) form two blocks of two facing rows of three, at
x = 400 and 2,321 um, each 1,271.3 um wide with 10.7 um between macros. The
lower row is mirrored (MX) at y = 10 um, the upper row is R0 at y = 185.78 um,
and both face a 57 um pin channel. Antenna a uses ``u_ram{3a..3a+2}``, so
antennas 0 and 1 sit in the west block and 2 and 3 in the east one. Above the
upper row a 47 um corridor runs under the partitions for the links.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - zone
     - x (um)
     - contents
   * - west
     - 0 to 400
     - clock hub, AHB-Lite slave, rate sequencer, reset synchronizers
   * - centre
     - 1,671 to 2,321
     - link merge, S4 datapath, gain solver
   * - east
     - 3,593 to 3,940
     - packer and the stream's output registers

The free area of the top, with the macros' halos taken off, is 1.039 mm2, and
its cells take 0.428 mm2 (41.2%) as placed.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - edge
     - pins
     - layer
     - placement
   * - partition north
     - 190
     - Metal4
     - correlator order, 4.8 um apart, x = 9.6 to 916.8 um
   * - partition south
     - 92
     - Metal4
     - ``tclk``, reset, scan, ``hold``, ``busy``, write bus, records, 1.92 um
       apart within the west strip
   * - top north
     - 827
     - Metal4, Metal2
     - antennas 0 to 3 above their partitions' pins, then the 67 stream pins in
       the east channel, one track apart on alternate layers
   * - top west
     - 146
     - Metal3
     - clocks, AHB-Lite, rate handshake, test, reset, north to south, 2.1 um
       apart from y = 331 um down

Bits of a bus rise from west to east on the north edge. Every pin sits on a
track of the kit's 0.48 um by 0.42 um grid.

Power grid
----------

Metal1 rails (0.44 um) run under every row and climb to TopMetal1 straps
(4 um wide, 75.6 um apart) on stacked vias. Metal5 runs the same way as the
rails, so it carries straps only in the SRAM grids: 3 um straps every 12 um
across each macro cross its upright Metal4 pins ``VDD!``, ``VDDARRAY!`` and
``VSS!`` and join TopMetal1 above. The partition's supply pins are its
TopMetal1 straps. The top adds TopMetal2 straps (6 um, 75.6 um apart), which
join the partitions' TopMetal1 pins and carry the block's own supply pins.

Signals route on Metal2 to Metal5 in a partition and up to TopMetal1 at the
top, with global-route adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above.
