r4: partition routed, top to its clock tree
===========================================

This run took the partition through its clock tree, routing and GDS, and the
top through its clock tree, from commit de3751f. CI rebuilds the same stages
(commit cf47dcb and later).

Partition
---------

The flow's own reports, one session per mode and corner, after extraction:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - func_hr
     - +0.209
     - +0.310
     - +1.520
     - +0.108
   * - func_sv
     - +3.858
     - +0.310
     - +5.095
     - +0.108
   * - shift
     - +15.14
     - +0.310
     - +16.47
     - +0.108

The placed miss of r3 on the SRAM read registers is gone, because the tree
clocks the four macros about 1.2 ns before the registers (1.82 to 1.97 ns at
the slow corner). Global route left 9 gcell edges over capacity at the mouth of
``u_ram1``'s channel (1 after repair), which detailed routing cleared. The
router left no violation and no antenna fault. Utilization by the plan's
definition is 60.6% after routing, against 62%.

Two layout changes were needed on the way. With the plan's 40 um SRAM
channel, 17 pins of ``u_ram1`` fell between Metal3 tracks, so the channel is
42.37 um, which puts every macro on the track grid. The placer had filled the
SRAM pin channels with engine logic, so that 325 nets had to leave through 156
tracks; the tree stage now puts soft blockages over each channel beyond a
12 um strip along the pins.

A whole sign-off run of the partition (``signoff run signoff/trk_ant.toml``,
before the [[inserted]] and [[crossing]] entries were added) gave:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  crossings    2 of 4 items passed   rst_n to u_rst.stage2 unlisted
   FAIL  equiv        4 of 6 items passed   scan_out and scan muxes, no [[inserted]]
   FAIL  rtl          3 of 6 items passed   the same
   FAIL  gatesim      0 of 2 items passed   rec_valid high in reset from a random start

The first three were configuration: the reset synchronizer's crossing and the
scan that the layout inserts were not yet listed. With both entries added,
``--only crossings,equiv,rtl`` passes (5 of 5, 6 of 6 and 7 of 7 items). The
gate-level failure came from the bench, which held both resets low from the
start, so that no asynchronous reset saw a falling edge from a random start
state. The bench now raises them for 0.1 ns at 0.5 ns, before any clock edge,
and judges the reset-time outputs from 1 ns on. ``--only bench,gatesim`` then
passes on the synthesized and the final netlist (2 of 2 items).

The DRC deck found 133 markers of one rule:

.. code-block:: text

   FAIL  drc   3 of 4 items passed
         fail rule/NW.b1: 133 of '5.1.NW.b1 : Min. PWell width between NWell
         regions (different net) is 1.8 um'

Their cause is not yet found, and the item is listed in ``signoff/pending``
with the record check, which needs a whole recorded run.

Top
---

The tree brings the partitions' registers to 4.03 to 4.12 ns at the slow
corner against a mean of 4.07 ns at the top's own registers, with two or three
buffers ahead of each partition's clock pin. Before that the partitions were
about 1.1 ns early, beyond the 0.8 ns skew limit. Insertion is about 4.1 ns
against the 5.1 ns target. After the tree, func_hr misses setup by 3.03 ns and
hold by 2.32 ns at the slow corner. Nearly all of it is on partition ports: the
constraints count their budgets from the mux output, while the partitions'
port registers see the clock 1.26 ns (slow) and 0.60 ns (fast) later. With
that offset applied, only one path misses (-0.65 ns, ``scan_in[19]`` into the
scan input of an HCLK_T flop, timed against TCLK_T).

Global route of the top fails: 4,392 gcell edges over capacity over the S4
macro rows, their facing channel, the link corridor and the channels between
partitions, and 1,148 nets cross 735 tracks into the east macro block.
Detailed routing was not started. Fixing it needs a new arrangement of the
south strip, not a setting.
