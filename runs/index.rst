Runs
====

Each row is one run of the flow at full size, at the slow corner with ideal
clocks unless the stage says otherwise. WNS and TNS are setup figures in
func_hr, the tightest mode. Hold is the worst hold slack before any clock tree,
so it is not yet a figure to close, and from r4 on the worst over every mode
and corner on the routed database, with propagated clocks. Area is the standard-cell area without the
macros, from synthesis. Overflow and router DRC stay empty until a level is
routed.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 10 10 10 10 8 16

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
   * - r1
     - trk_ant
     - synthesis, 2 engines
     - -1.76
     - -116.8
     -
     -
     -
     - 0.565
   * - r1
     - trk_ant
     - synthesis, 1 engine
     - -1.72
     -
     -
     -
     -
     - 0.396
   * - r2
     - trk_ant
     - placement
     - -1.82
     - -6.53
     - -0.57
     - not routed
     - not routed
     -
   * - r3
     - trk_ant
     - placement
     - -0.07
     - -0.09
     - -0.53
     - not routed
     - not routed
     - 0.321
   * - r3
     - trk_bank
     - placement
     - +0.08
     - 0.00
     - -0.01
     - not routed
     - not routed
     - 0.324

   * - r4
     - trk_ant
     - routed, GDS
     - +0.21
     - 0.00
     - +0.108 (fast)
     - 9 edges, cleared
     - 0
     - 0.395
   * - r4
     - trk_bank
     - clock tree; global route fails
     - -3.03
     -
     - -2.32
     - 4,392 edges
     - not routed
     -

   * - r5
     - trk_ant
     - routed, ECO, GDS
     - +0.05
     - 0.00
     - +0.112 (fast)
     - 0
     - 0
     - 0.394
   * - r5
     - trk_bank
     - routed, ECO, GDS
     - -0.03
     - -0.04
     - +0.065 (fast, shift)
     - 0
     - 0
     - 0.315

   * - r6
     - trk_ant
     - routed, ECO, GDS, signed off
     - +0.11
     - 0.00
     - +0.112 (fast)
     - 0
     - 0
     - 0.395
   * - r6
     - trk_bank
     - routed, ECO, GDS, sign-off
     - +0.22
     - 0.00
     - +0.049 (fast, shift)
     - 0
     - 0
     - 0.318
   * - r8
     - trk_bank
     - routed, ECO, GDS, signed off (clean checkout)
     - +0.17
     - 0.00
     - +0.111 (fast)
     - 0
     - 0
     - 0.318
   * - r9
     - trk_ant
     - the layout of r6 rebuilt, signed off (``make signoff``, new machine)
     - +0.11
     - 0.00
     - +0.112 (fast)
     - 0
     - 0
     - 0.395
   * - r9
     - trk_bank
     - the layout of r8 rebuilt, signed off (``make signoff``, new machine)
     - +0.17
     - 0.00
     - +0.111 (fast)
     - 0
     - 0
     - 0.318
   * - r10
     - trk_ant
     - the layout of r6 rebuilt, signed off (``make signoff``)
     - +0.11
     - 0.00
     - +0.112 (fast)
     - 0
     - 0
     - 0.395
   * - r10
     - trk_bank
     - the layout of r8 rebuilt, signed off (``make signoff``)
     - +0.17
     - 0.00
     - +0.111 (fast)
     - 0
     - 0
     - 0.318
   * - r10
     - trk_ant-eco
     - C/N0 ECO on the r6 layout, GDS, sign-off open on one goal
     - +0.11
     - 0.00
     - +0.112 (fast)
     - 0
     - 0
     - 0.395
   * - r10
     - trk_bank-eco
     - clock hub ECO on the r8 layout, GDS, sign-off open through the partition
     - +0.17
     - 0.00
     - +0.111 (fast)
     - 0
     - 0
     - 0.318
   * - r11
     - trk_ant
     - the layout of r6 rebuilt, signed off (``make signoff``)
     - +0.11
     - 0.00
     - +0.112 (fast)
     - 0
     - 0
     - 0.395
   * - r11
     - trk_bank
     - the layout of r8 rebuilt, signed off (``make signoff``)
     - +0.17
     - 0.00
     - +0.111 (fast)
     - 0
     - 0
     - 0.318
   * - r11
     - trk_ant-eco2
     - C/N0 accuracy ECO on release 1.1's layout, GDS, signed off
     - +0.10
     - 0.00
     - +0.112 (fast)
     - 0
     - 0
     - 0.398
   * - r11
     - trk_bank-eco2
     - output hold ECO on release 1.1's layout, GDS, signed off
     - +0.18
     - 0.00
     - +0.111 (fast)
     - 0
     - 0
     - 0.318
   * - r12
     - trk_ant
     - release 2.0, gated RTL, routed (development)
     - +0.05
     - 0.00
     - +0.115 (fast)
     - 0
     - 0
     - 0.358
   * - r12
     - trk_bank
     - release 2.0, gated RTL, routed (development)
     - -0.19
     - -0.54
     - +0.101 (fast)
     - 0
     - 0
     - 0.307
   * - r14
     - trk_ant
     - release 2.0 sources, repairs in every mode, routed
     - +0.07
     - 0.00
     - +0.115 (fast)
     - 0
     - 0
     - 0.359
   * - r14
     - trk_bank
     - release 2.0 sources, S4 normalization split, routed
     - +0.11
     - 0.00
     - +0.086 (fast)
     - 0
     - 0
     - 0.299
   * - r16
     - trk_ant
     - whole run, SIGNOFF PASS
     - +0.07
     - 0.00
     - +0.115 (fast)
     - 0
     - 0
     - 0.359
   * - r16
     - trk_bank
     - whole run, SIGNOFF FAIL (rtl check; open items)
     - +0.07
     - 0.00
     - +0.110 (fast)
     - 0
     - 0
     - 0.299
   * - r17
     - trk_ant
     - release 2.0 whole run, SIGNOFF PASS
     - +0.07
     - 0.00
     - +0.115 (fast)
     - 0
     - 0
     - 0.359
   * - r17
     - trk_bank
     - release 2.0 whole run, SIGNOFF OPEN (mutants)
     - +0.07
     - 0.00
     - +0.107 (fast)
     - 0
     - 0
     - 0.299
   * - r18
     - trk_ant
     - repairs whole run, SIGNOFF PASS
     - +0.07
     - 0.00
     - +0.115 (fast)
     - 0
     - 0
     - 0.359
   * - r18
     - trk_bank
     - repairs whole run, SIGNOFF FAIL (slack, gatesim; open: mutants)
     - -0.21
     - -1.11
     - +0.107 (fast)
     - 0
     - 0
     - 0.307
   * - r19
     - trk_ant
     - repairs on r18's routes, SIGNOFF PASS
     - +0.07
     - 0.00
     - +0.115 (fast)
     - 0
     - 0
     - 0.359
   * - r19
     - trk_bank
     - repairs on r18's routes, SIGNOFF OPEN (mutants, gatesim)
     - +0.06
     - 0.00
     - +0.107 (fast)
     - 0
     - 0
     - 0.307
   * - r20
     - trk_bank
     - second repairs, stopped (crossings, partition bench, hub)
     - +0.12
     - 0.00
     - +0.116 (fast)
     - 0
     - 0
     - 0.307
   * - r21
     - trk_bank
     - second repairs, SIGNOFF OPEN (mutants); partition of r19, SIGNOFF PASS
     - +0.07
     - 0.00
     - +0.108 (fast)
     - 0
     - 0
     - 0.307
   * - r22
     - trk_bank
     - VDD strap north of the partitions, SIGNOFF OPEN (mutants); partition of r19, SIGNOFF PASS
     - +0.10
     - 0.00
     - +0.098 (fast)
     - 0
     - 0
     - 0.307

Records:

- :doc:`r1_first_synthesis` sets ``ENGINES`` to 1.
- :doc:`r2_first_placement` finds a path from port to port through ``hold``.
- :doc:`r3_placement` is the placed state of both levels.
- :doc:`r4_partition_routed` routes the partition and builds the top's tree.
- :doc:`r5_top_routed` routes the top, after a new strip layout.
- :doc:`r6_parasitics` finds the flow's extraction short of the kit's via
  resistance, and :doc:`r6_closure` closes both levels at the final outline.
- :doc:`r7_model_check` compares the partition's timing models with flat
  timing.
- :doc:`r8_closure` levels the trees on nominal insertion, feeds the hub's
  scan muxes from the SCLK pin and strengthens the grid at the west edge; the
  partition of r6 stands, and ``make signoff`` ran from a clean checkout.
- :doc:`release_1_0` gives the release runs at both levels.
- :doc:`r9_whole_run` is ``make signoff`` in one piece from a clean checkout
  on a new machine: SIGNOFF PASS at both levels, every own check passing.
- :doc:`r10_release_1_1` rebuilds release 1.0 and runs both ECOs of release
  1.1 with their sign-off and own checks; :doc:`model_check_1_1` derives
  release 1.1's partition models on the release 1.0 layouts, and
  :doc:`release_1_1` states release 1.1, not signed off, with the release
  runs of the ECOs.
- :doc:`r11_release_1_2` rebuilds releases 1.0 and 1.1 and runs both ECOs of
  release 1.2 with their sign-off and own checks, and :doc:`release_1_2`
  states release 1.2 with the release runs of its configurations.
- :doc:`release_1_1_ecos` and :doc:`release_1_2_ecos` are the ECO notes of
  releases 1.1 and 1.2 as their release commits hold them.
- :doc:`r12_release_2_0_layouts` takes the gated RTL of release 2.0 to
  routed layouts at both levels, in several layouts of the clock gates, and
  measures the service power of releases 1.2 and 2.0; the top misses setup
  by 0.193 ns.
- :doc:`r13_rebuild_1_2` rebuilds release 1.2 from its commit with ``make
  rebuild-release`` and finds its figures and layouts equal to run r11's.
- :doc:`r14_timing_closure_2_0` closes the top's setup by normalizing the S4
  energy a step later and repairs every mode at once, with the chip's port
  references for hold; every port group then meets under the hand-off
  constraints.
- :doc:`r15_r16_whole_runs_2_0` are the whole runs of the release 2.0
  sources: the partition passes, the top does not, and the misses stand in
  the pending list.
- :doc:`r17_release_2_0` is the whole run of release 2.0 with the outputs
  timed against the chip's references, the hub's NOR sized for balance and
  the command's RTL check reading every register, and
  :doc:`release_2_0` states release 2.0 at commit d002c5a: the partition
  signed off, the top open on one mutant that the locked bench cannot reach.
- :doc:`r18_r19_repairs` lays out and signs off the repairs of the S4
  capture, the stream under ``hold`` and the reset crossings: r18 misses the
  top's setup after an ECO round that lost slack, and r19 keeps the best
  round and mends the last misses by useful skew; the partition passes and
  the top is open on two listed items.
- :doc:`r20_r21_repairs` lays out and signs off the second repairs, of the
  write crossings at the edge of a reset and the S4 observer's rounding: r20
  stops on the partition bench's watchdog, the crossing check and a hub cell
  that an ECO round moved, and r21 passes at the partition and is open on the
  listed mutant at the top.
- :doc:`r22_wide_space` gives the top's supply a TopMetal2 strap of its own
  north of the partitions, clear of the kit's space beside wide lines
  (TM2.bR), adds the project's deck for those rules to sign-off, and lays the
  top out again: the partition passes and the top is open on the listed
  mutant.

The layout pictures are ``trk_ant_placed.png`` and ``trk_bank_placed.png``
(r3), ``trk_ant_routed.png`` (r6), ``trk_bank_routed.png`` (r8),
``trk_ant_eco_routed.png`` and ``trk_bank_eco_routed.png`` (r10),
``trk_ant_eco2_routed.png`` and ``trk_bank_eco2_routed.png`` (r11), and
``trk_ant_2_0_routed.png`` and ``trk_bank_2_0_routed.png`` (r17, commit
aa0562c), and ``trk_ant_r19_routed.png`` and ``trk_bank_r19_routed.png``
(r19, commit d6c61cb), ``trk_bank_r21_routed.png`` (r21, commit 691f730;
the partition's layout is r19's) and ``trk_bank_r22_routed.png`` (r22, commit
d9f1c7e; the same partition) in this folder, scaled down from the flow's
pictures.
