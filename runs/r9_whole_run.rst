r9: the whole run in one piece
==============================

Run r9 is ``make signoff`` with no arguments on a clean clone of commit
00709ff, on a newly provisioned machine, with ``build/`` starting empty, on
2026-12-23 from 19:11 to 19:52 UTC. It built both levels from synthesis to
GDS, ran the sign-off command on the partition and then on the top, which read
the partition's GDS of the same build, simulated the workload's activity on
the routed netlists beside the partition's run (976 s), and ran every own
check beside the top's run. It ended with exit status 0: SIGNOFF PASS at both
levels in all three modes, and no own step failed.

Commit 00709ff differs from the release commit 1a013bc only in run records,
documents and one bad-case input, so r9 rebuilds the layouts of run r8. Both
came out byte for byte the same as in r8: partition GDS sha256
``4eba49c7f6d8b2144e...``, top GDS sha256 ``4229f242f4180a71...``. Each
level's record check compared the run's figures with ``runs/signoff.csv`` and
passed (17 of 17 items), so every figure of the README that names r8, or r6
for the partition, stands for r9 as well. The run regenerated the pin lists
and the insertion report with the same layout checksums; they differ from the
committed copies only in their dates, and were not committed again.

``make handoff`` on the same build then built the 40 views of its manifest
(exit 0), and ``make ci`` on another clean clone, with an empty home folder,
passed 10 of 10 steps.

The lock check had no lock to compare in the clone; ``signoff lock`` in the
project passes. The top's DRC ran the kit deck's extra rules in six parts
(1,067 s in all).

Sign-off verdicts
-----------------

Partition (``signoff run signoff/trk_ant.toml -j 10``):

.. code-block:: text

   signoff 1.6d: trk_ant (block, ihp-sg13g2); logs in build/signoff/trk_ant
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 19 s
   PASS  placement    3 of 3 items passed, 27 s
   PASS  bench        4 of 4 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 41 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  crossings    5 of 5 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  macros       7 of 7 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 79 s
   PASS  corners      15 of 15 items passed, 80 s
   PASS  electrical   28 of 28 items passed, 80 s
   PASS  slack        60 of 60 items passed, 81 s
   PASS  exceptions   3 of 3 items passed, 168 s
   PASS  clocks       15 of 15 items passed, 168 s
   PASS  constrained  26 of 26 items passed, 168 s
   PASS  sdc          29 of 29 items passed, 168 s
   PASS  routing      6 of 6 items passed, 179 s
   PASS  gatesim      2 of 2 items passed, 187 s
   PASS  power        3 of 3 items passed, 201 s
   PASS  ir           2 of 2 items passed, 241 s
   PASS  mutants      2 of 2 items passed, 273 s
   PASS  lvs          10 of 10 items passed, 296 s
   PASS  rtl          7 of 7 items passed, 339 s
   PASS  drc          3 of 3 items passed, 718 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_nco_return_cycles=523 bench_nco_latency_cycles=13 synth_cells=24580 die_area_um2=1.3329e+06 core_area_um2=1.3287e+06 cell_area_um2=5.0934e+05 wire_length_um=1.8007e+06 power_mw=28.851 period_ns=6.5167 setup_slack_ns=0.10667 hold_slack_ns=0.11211 timed_endpoints=35114 exceptions=4 excepted_endpoints=5780 max_delays_ns=62.809
   SIGNOFF PASS trk_ant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Top (``signoff run signoff/trk_bank.toml -j 10``):

.. code-block:: text

   signoff 1.6d: trk_bank (block, ihp-sg13g2); logs in build/signoff/trk_bank
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  antenna      1 of 1 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  bench        18 of 18 items passed, 72 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  parasitics   3 of 3 items passed, 80 s
   PASS  electrical   28 of 28 items passed, 84 s
   PASS  slack        69 of 69 items passed, 85 s
   PASS  corners      15 of 15 items passed, 85 s
   PASS  crossings    11 of 11 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  clocks       24 of 24 items passed, 246 s
   PASS  exceptions   3 of 3 items passed, 247 s
   PASS  power        6 of 6 items passed, 248 s
   PASS  constrained  26 of 26 items passed, 248 s
   PASS  gatesim      24 of 24 items passed, 273 s
   PASS  sdc          32 of 32 items passed, 280 s
   PASS  macros       11 of 11 items passed, 283 s
   PASS  routing      6 of 6 items passed, 286 s
   PASS  ir           2 of 2 items passed, 295 s
   PASS  rtl          7 of 7 items passed, 312 s
   PASS  lvs          11 of 11 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 545 s
   PASS  drc          3 of 3 items passed, 1067 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_nco_return_cycles=523 bench_nco_latency_cycles=13 synth_cells=22007 die_area_um2=6.9974e+06 core_area_um2=6.9697e+06 cell_area_um2=4.3006e+05 wire_length_um=2.4935e+06 power_mw=143.29 period_ns=6.5167 setup_slack_ns=0.16511 hold_slack_ns=0.11098 timed_endpoints=24344 exceptions=8 excepted_endpoints=2638 max_delays_ns=79.101
   SIGNOFF PASS trk_bank: 30 passed; not applicable: lock, frozen, rebuilt, faults

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result in r9
   * - flat timing (``make flat-timing``)
     - pass; worst +0.105 ns setup (func_hr slow), +0.111 ns hold (fast, every
       mode)
   * - clock trees (``make clock-tree``)
     - pass; insertion 5.106 ns (func_hr) and 5.097 ns (func_sv) at the 879
       port registers, slow corner; skew across the block 0.275 / 0.270 /
       0.262 ns (func_hr / func_sv / shift, slow), 0.186 ns in a partition;
       largest difference between the modes 0.020 ns
   * - IR split on the workload's activity (``make ir-split``)
     - pass; top's own cells VDD 0.30%, VSS 0.51% against 1.0%; partition
       0.15% / 0.23% against 2.0%; both together 0.17% / 0.25% against 3%
   * - switching test, RTL and routed netlists
     - pass; 3.258 ns shortest phase at every mux output
   * - clock hub with the routed hub's delays (``make hub-timing``)
     - pass; shortest phase 3.210 ns slow, 3.223 ns typical, 3.241 ns fast
       (``u_mux_t`` high), against 3.2 ns
   * - four-state simulation (``make xprop``)
     - pass
   * - scan shift through the chains of the final layouts
     - pass; 4 chains of the partition, 20 of the top, 1,127 cycles
   * - equivalence of both final netlists with the RTL
     - pass (exit 0)
   * - bad cases (``make bad-cases``, ``make reports-bad-cases``)
     - pass; each of the 22 cases failed as it must, with its expected
       message
   * - pin order
     - pass; 190 north pins of the partition and 827 of the top in the
       interface's order
   * - mode-to-mode insertion report, switching report
     - pass
   * - models against flat timing (``make model-check``)
     - pass, with the five port groups listed in ``signoff/pending``
