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

``trk_ant`` is 940 x 1,418 um (1.333 mm2). Its four
``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros (702.83 x 136.97 um, 0.0963 mm2
each) stand in one column against the east and south edges of the core, in the
order ``u_ram3`` (south, whose write port takes the gain loader) to ``u_ram0``
(north, nearest the engines). They are mirrored (MX) so that their pins face
north into a 42.37 um channel, where the read registers are placed. A 20 um
halo on the west keeps cells off the macros' edge.

* Footprint of one macro with its channel and halo: 722.83 x 179.34 um, four
  of them 0.518 mm2 in a column 717 um tall.
* Macro and channel together are 179.34 um, which is 427 Metal3 tracks. Every
  macro then lies on the tracks and rows as ``u_ram3`` does, so its pins meet a
  Metal3 track and no row's Metal1 rail comes within 1 um of its edge. With a
  plain 40 um channel, ``u_ram1``'s pins fell between two tracks and 17 of
  them had no access point in detailed routing.
* The west strip beside the column is 217 um wide and carries the memory buses
  north and the link to the south edge.
* Free area, as the check measures it: 0.810 mm2.

Utilization is standard-cell area without fill, taps or decap, over that free
area. The outline comes from the measured area. At 940 x 1,400 um the final
database held 0.501 mm2 of cells over 0.792 mm2 free (63.2%), because the
clock tree, hold cells and repairs add about 4% to the placed 60.6%. 62% of
the final area needs 0.808 mm2 free, which 18 um more height gives, so the
partition is 940 x 1,418 um, and the ECO stage ends with a round that sizes
down cells off the critical paths. The final database of run r6 holds
0.497 mm2 over 0.810 mm2 (61.4%).

The core is the die less one row at the south and the part of a site at the
east, so the macros lie 3.78 um above the south edge and 0.45 um inside the
east edge.

Top
---

``trk_bank`` is 3,940 x 1,776 um (6.997 mm2, 2.22:1), inside the die plan's
7 mm2. The partitions are placed R0 at x = 10, 990, 1,970 and 2,950 um, 24 um
below the north edge (y = 334 to 1,752 um), so that each keeps the
correlator's pin order. The 24 um strip above them holds five rows for the
port buffers, each between its top pin and the partition pin below. A 12 um
strip kept no rows above the partitions, and the buffers then went into the
channels between them, 190 wires an antenna along a strip with room for about
40. The channels between them are 40 um, and the one east of ``u_ant3`` is
50 um and carries the stream to its pins.

The south strip is 334 um tall, which is what the taller partitions leave of
the 7 mm2. Its twelve ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros
(416.64 x 118.78 um) form two blocks of two facing rows of three, each
1,271.3 um wide with 10.7 um between macros, one at the strip's west end
(x = 110.4 um) and one at its east end (x = 2,658.24 um). The lower row is
mirrored (MX) at y = 4 um, the upper row is R0 at y = 179.78 um, and both face
a 57 um pin channel, so that the corridor between the upper row and the
partitions stays 35.4 um. Antenna a uses ``u_ram{3a..3a+2}``, so antennas 0
and 1 sit in the west block and 2 and 3 in the east one, with word r of one
antenna straight across the channel from word r of the other. The S4 unit's
read registers stand in that channel, and only 96 read wires leave a block.

The S4 datapath, the link merge and the gain solver take the 1,277 um between
the blocks. With the blocks at x = 400 and 2,321 um and the datapath between
them, the datapath did not fit in the 650 um centre and spread over both
blocks, and 1,148 nets had to cross 735 tracks into the east block (run r5).

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - zone
     - x (um)
     - contents
   * - west
     - 0 to 110
     - clock hub and reset synchronizers, beside the clock pins
   * - west block and corridor
     - 110 to 1,382
     - AHB-Lite slave and rate sequencer in the corridor above the block
   * - centre
     - 1,382 to 2,658
     - S4 datapath, link merge, gain solver, write bus
   * - east block and corridor
     - 2,658 to 3,930
     - packer, in the corridor above the block and beside the datapath

Soft blockages keep the placer's logic out of the middle of each facing channel
(a 12 um strip along each row's pins stays open), out of the channels between
the partitions and out of the strip above them, which hold only port buffers.
Without them the S4 datapath went up the 40 um channels between the
partitions. Rows keep 3 um from every macro's edge, because with rows up to
the upper row's south edge the router found no access to 56 of its pins. A
fence holds the write bus's registers near the middle of the four links that
it drives (x = 1,380 to 1,800 um and y = 234 to 330 um, along the corridor). A soft blockage also
covers the channel east of the partitions, which carries the stream's 67 wires
to their pins. Left open, it took the packer's whole FIFO (393 registers in a
column 50 um wide) once the partitions grew to 1,418 um, and global routing
overflowed there. A fence of the stream's output registers in that channel,
under their pins, had put 1.4 mm of wire between the packer's FIFO and the
registers' data inputs, which missed setup by up to 0.77 ns at global route,
so the output registers stand by the FIFO and their outputs run to the pins.

The free area of the top, with the macros' halos taken off, is 1.039 mm2, and
its cells take 0.431 mm2 (41.5%) as placed.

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
(24 um at the top) across each macro cross its upright Metal4 pins ``VDD!``, ``VDDARRAY!`` and
``VSS!`` and join TopMetal1 above. The partition's supply pins are its
TopMetal1 straps. The top adds TopMetal2 straps (6 um, 75.6 um apart), which
join the partitions' TopMetal1 pins and carry the block's own supply pins.
The rows in the 24 um strip north of the partitions reach TopMetal1 only on
short straps that end at the partitions' edge, so each supply has a TopMetal2
strap across that strip: the pattern's last VSS strap (1769.58 to 1775.58 um)
and one more VDD strap (1755 to 1761 um), 8.58 um apart. That VDD strap is
17.22 um above the last VDD strap of the pattern, and every other pair of
neighbouring TopMetal2 straps is 31.8 um apart, so all keep the kit's 5 um
beside a line wider than 5 um over a run of more than 50 um (TM2.bR).

``signoff/wide_space.drc`` checks that rule and the kit's other rules of its
kind (M1.e, M1.f, and M2.e to M5.f) on both levels' GDS: the sign-off
command runs it as an own deck in its drc check, and ``make wide-space`` runs
it alone. The kit's deck measures these rules as a separation in which a
line shields its own wide part, and finds no TM2.bR marker at a 4.58 um
space beside a 6 um strap. ``make wide-space-bad`` runs the deck on a small
layout that ``tests/cases/wide_space_bad.rb`` writes, with one break of TM2.bR
and one of M2.e beside pairs that come up to the rules, and requires it to
find those two and nothing else.

Signals route on Metal2 to Metal5 in a partition and up to TopMetal1 at the
top, with global-route adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above. The top keeps more of its Metal3 (0.35), and its macro grids put their
Metal5 straps 24 um apart rather than 12, because its cells are sparse and its
buses cross the macro blocks on Metal3 and Metal5.

IR drop
~~~~~~~

``scripts/ir_split.tcl`` (``make ir-split``) checks the static drop of each
rail at the slow corner (1.08 V) in high-rate mode against the shares that
the specification gives each level. The partition is fed at its TopMetal1
pins, and the top carries each partition on its pins as a load of that
partition's power. The partition's drop and the top's drop at the partition
pins are added, and the top's own cells are held to the top's share.

We judge the drop on the switching activity of the testbench's workload run,
because that run is the bench's sustained operation and the activity that
sign-off takes power from.
``scripts/ir_activity.sh`` simulates it on the routed netlists of both levels
and writes a SAIF from the first epoch tick to the end of the run, so that
reset and the host's set-up writes do not dilute the tracking activity. The
bench's epochs are 1,000 cycles long, so the engines are busy for about half
of each epoch rather than under 0.4% of a 1 ms epoch, and the figure stays
above what the bank draws in service. Each antenna's partition is analyzed on
its own activity.

Every pin of a clock net takes two transitions per period of the fastest
clock that reaches it in high-rate mode, also after a clock gate. CLKH and the
TCLK trees then run at 153.45 MHz, CLKS at 61.38 MHz, HCLK at 50 MHz and SCLK
at 25 MHz, because the constraints define all four source clocks in every
mode. The check fails when the SAIF is missing, when a pin of the layout is
not in it, or when a source clock did not toggle at its own rate in it.

The check also prints the drop with 0.5 transitions per cycle on every net
that is not a clock. That basis assumes fresh random data in every cycle and
gives about three times the workload's power in a partition and four times at
the top, so it is kept for reference and does not decide the result.

Clock tree and routing
----------------------

Each level goes from its placed database through ``flow/cts.tcl``,
``flow/route.tcl`` and ``flow/final.tcl``, and every stage writes its database
and a DEF. The partition's LEF and its Liberty views at the slow, typical and
fast corners are written from its final database, one corner a session, and the
top is floorplanned and placed on them.

Before the tree we put the layout in order:

* Every port buffer that is alone on its port's net moves beside its pin, and
  the legalizer finds it the nearest free site.
* In the partition, soft blockages cover each SRAM's pin channel beyond a 12 um
  strip along its pins, and the cells are placed again from where they stand.
  Without them the placer filled the channels with engine logic, and 325 nets
  had to leave the channel above ``u_ram1`` through its mouth, where global
  routing counted 156 tracks.

The tree is built on the registers alone:

* The SRAMs' clock pins leave the clock net while the tree is built, and come
  back behind one ``sg13g2_buf_8`` per macro, fed from the root. The macros
  then see the clock about 1.2 ns before the registers at the slow corner. The
  read path into the pin-channel registers needs that time, and the write side
  affords it: its setup slack was 1.1 ns with ideal clocks, while ``B_DIN``
  asks about 1 ns of hold. At the top, the twelve macro buffers stand behind
  one ``sg13g2_buf_16`` for each group of six, west to east, for the kit's
  fanout limit, and the eastern group, 3.2 mm from the hub, is reached through
  repeaters 1 mm apart.
* Leaves drive at most 8 sinks, the kit's fanout limit, within 60 um.
* Every clock gate of :doc:`clock_gating` moves to the centre of the
  registers that it clocks before the tree is built, and the tree builder
  copies a gate where the copies pay, in a form that the equivalence check
  proves. Copies of our own, made by halving a gate's registers until each
  part spanned less than 400 um, left the equivalence check of the partition
  without a partner for them (run r12), and are not made. At the top the S4
  read registers of each macro block have their own gates in the RTL.
  ``make gate-report`` lists every gate with its place, its registers, the
  tree buffers below it and their span.
* The tree is then built below each gate and above them together. The tree
  builder balances the gated branches against the rest, so the registers
  behind gates take part in the levelling below like any other: the
  partition's mean insertion and the top's 5.1 ns aim count every register,
  gated or not, and the port registers behind gates (the dispatch's input
  register, the NCO words) are balanced with them.
* In the clock hub, each mux's two gates take CLKH and CLKS, and each scan mux
  and the HCLK test mux take SCLK, straight from the pin's net, beside which
  the hub stands, SCLK through one ``sg13g2_buf_8`` beside its pin. The tree
  builder had strung SCLK's six sinks on a cascade of buffers, which reached the muxes from 0.23 to 2.52 ns after the pin and left
  the block's registers 1.33 ns apart in shift in run r6.
* At the top, the tree reaches each partition's clock pin through the
  partition's timing model, which does not hold the partition's registers
  level with the top's. Buffers go ahead of each partition's clock pin until
  its registers, at the pin's late arrival plus the partition's own mean
  insertion, meet the mean late arrival of the registers on ``TCLK_T`` within
  0.05 ns. The route and ECO stages level the chains again on their
  parasitics: cells come out of a chain's middle, where each drives the next
  over a short wire (the last cell drives the tree or the pin, and taken out it
  left its load to the cell before it: the top's registers came out 0.10 ns
  later than counted in run r16), and the chain's first cell then takes the
  buffer size, timed in place, that brings the arrival nearest the aim, since
  whole cells come in steps of about 0.14 ns (run r16 left ``u_ant3`` 0.06 ns
  late, and its port registers at 5.202 ns).
* At the top, buffers right after the ``TCLK_T`` mux bring the tracking
  registers' mean insertion to the specification's 5.1 ns at the slow corner,
  before the partitions are levelled to them. The flow compares late
  arrivals, which carry the constraints' 5% late derate on every cell and
  wire, so it aims them at 5.1 x 1.05 = 5.355 ns: the nominal insertion, midway
  between late and early, is what the correlator's clock and the port budgets
  count. Aimed at 5.1 ns late, the port registers sat at 4.88 ns nominal in
  run r6. Buffers after the HCLK mux then
  bring the AHB slave's registers level with them too. In shift both trees run
  on SCLK, and the crossings between them, which the functional modes leave
  without a hold check, missed hold by 2.1 ns with the fabric's tree 2.3 ns
  ahead.
* The constraints are read again with ``clock_tree_built`` set, so that the
  port budgets count from the mean clock arrival. Setup and hold are then
  repaired at the slow and fast corners together, hold with a 0.1 ns margin.
* A second session (``flow/shift_hold.tcl``) reads the constraints in shift
  alone and repairs hold there.

Routing follows:

* At the top, an ``sg13g2_antennanp`` diode goes beside each partition input
  and beside each gate that a partition output drives, because the router
  sees those nets only up to the abstract's pin.
* Global routing stops the stage on overflow. Timing and hold are repaired on
  the global routes, and antennas with a 30% margin.
* Detailed routing starts only if the setup slack between registers is at least
  -0.4 ns at global route. Fillers without decap go in ahead of it.
* The ECO stage (``flow/eco.tcl``) reads the routed database with its
  extracted parasitics at both corners, repairs setup and hold, takes the wires
  off every net of a new, resized or moved cell, and routes those nets again.
  The kit's extraction rules are nominal only, and sign-off takes the slow and
  fast corners with every capacitance 12% above and below them, so the ECO
  stage, the final reports, the partition's views and the flat timing read
  copies of the SPEF scaled the same way (``flow/spef_scale.py``). Read at the
  nominal capacitance, the top showed +0.144 ns where sign-off found -0.075 ns,
  on a write-data bus into the S4 macros. Its first round also sizes up each
  clock buffer whose sinks see more than 0.22 ns of slew at the slow corner,
  which stands for the limit of 150 ps at the typical one (a leaf buffer of
  release 2.0's top drove one S4 read register 186 um away at 172 ps). After
  the partition's area recovery, rounds of design repair follow while a pin
  is over its capacitance limit, because a driver sized down there drove a
  rerouted scan wire of 303.9 fF against 300 fF.
* The ECO rounds stop at the first one that loses setup slack, and the best
  round's database stands: a round's reroute can detour round the S4 strip's
  congestion, and in run r18 the top's third round put a 1.15 ns slew on a
  multiplier operand (-0.212 ns after -0.029 ns in the first). After the
  first round a register that still misses setup by less than 0.06 ns, whose
  launched paths keep twice 0.12 ns to spare and whose input keeps the hold
  margin and 0.12 ns, gets its clock delayed by one sg13g2_buf_1 before its
  clock pin, in place of a further repair_timing, whose trial moves ripped
  the wires of about a thousand nets without a gain. Run again on r18's
  routed top, the stage delayed the S4 multiplier's low sum bits 28 and 29
  and ended at +0.065 ns, from -0.029 ns after its first round.
* The final stage checks placement, antennas, the grid and that every net of
  two pins or more has a wire, writes the netlist,
  the DEF and the SPEF, and has KLayout merge the cells' and macros' GDS into
  the routed DEF (``flow/gds.py``). The top takes the partition's own GDS.

``make report`` times every mode at the slow and fast corners, one session
each, after the tree and on the final database, and lists the clock arrival at
the flops beside the slack.

Scan shift check
----------------

Sign-off does not trace scan chains, so ``make scan-shift`` shifts a pattern
through every chain of the placed layouts. ``scripts/scan_shift.tcl`` takes a
level's DEF (or a netlist written from one), so the same check runs on the
routed layout with ``SCAN_STAGE=routed``. For each layout it:

* writes a netlist with OpenROAD and traces each chain in it from
  ``scan_in`` to ``scan_out``, through the buffers and inverters that repair
  adds, which gives the flops on the chain and its polarity;
* builds a cycle model in Verilator, with cell functions that Yosys reads from
  the kit's typical Liberty. The two clock gates (``sg13g2_slgcp_1`` and
  ``sg13g2_lgcp_1``) have only a statetable there, so their models are in
  ``tests/scan/``. The SRAMs are empty shells, because no flop takes D in
  shift;
* runs ``tests/scan/trk_scan_shift_tb.sv``, which holds ``scan_mode`` and
  ``scan_en`` at 1 and both resets released, clocks SCLK at 40 ns with the
  other clocks held low, and shifts its own pseudo-random pattern into every
  chain at once for the longest chain plus 64 cycles.

A chain passes when its scan output repeats the pattern from exactly the
traced number of cycles on, over every later cycle, with the traced polarity.
The check also fails when a chain ends on the wrong output or when a scan flop
lies on no chain. At the top the partition's netlist is linked into all four
blocks, so the top's own four chains and the sixteen partition chains shift
together. Verilator builds the partition once, as a hierarchical block, which
halves the build time.

Results on the placed layouts, with flops traced in the layout equal to the
cycles measured on every chain:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Cycles shifted
     - Run time
   * - ``trk_ant``
     - ``scan_in[3:0]`` on ``tclk``
     - 1,063, 1,063, 1,063, 1,060 (4,249 scan flops)
     - 1,127
     - 35 s
   * - ``trk_bank`` with the partitions
     - ``scan_in[15:0]`` through the four partitions
     - as in ``trk_ant``, in each partition
     - 1,127
     - 90 to 110 s
   * -
     - ``scan_in[18:16]`` on TCLK_T
     - 926, 926, 925
     -
     -
   * -
     - ``scan_in[19]`` on HCLK_T
     - 181 (2,958 scan flops in the top)
     -
     -

Most of the run time is Verilator's build. The shift itself takes under a
second. The partition's routed layout, with its clock tree, fill and antenna
cells, passed in the same way in 35 s.

We checked that it fails on a scratch copy of the partition's placed DEF in
which the SCD pin of the 688th flop of chain 3
(``u_eng0.u_code_disc.lead_reg[4]``) was moved to a tie-low net. The trace
stops there and the pattern never reaches ``scan_out[3]``:

.. code-block:: text

   chain  3:   687 flops in the layout, pattern not seen at scan_out[3] in 1127 cycles  FAIL
   FAIL chain 3 ends at open in the layout
   FAIL trk_ant: 3876 of 4249 scan flops on chains
   scan_shift trk_ant: fail in 31 s

The model has no delays, so hold in shift is left to sign-off's timing.
Capture cycles and the SRAMs' test paths are not simulated.
