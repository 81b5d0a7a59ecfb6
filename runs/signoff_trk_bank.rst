Sign-off of trk_bank, final layout of run r8
============================================

Excerpt of ``signoff run signoff/trk_bank.toml -j 10 --record`` on the top's
final layout of run r8 (3,940 x 1,776 um), as ``make signoff`` rebuilt it from
a clean clone of commit 1a013bc with ``build/`` starting empty, on 2026-12-23
(GDS sha256 ``4229f242f4180a718...``, the same as the local build of those
commits). The top merges the partition GDS signed off in
``signoff_trk_ant.rst``, and its levels check read that passing run. The
verdict lines of each check and the figures; DRC ran in the whole run, in
1,927 s. The lock check had nothing to compare in the clone;
``signoff lock`` in the project compares it.

The ``make signoff`` call itself passed ``--release --record`` to both runs,
which the command refuses (a release compares with the record, so the record
is written in a run of its own); its two sign-off steps stopped at once, and
these runs were then made with ``--record`` alone on the same build.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 18 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  bench        18 of 18 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  crossings    11 of 11 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 131 s
   PASS  electrical   28 of 28 items passed, 134 s
   PASS  slack        69 of 69 items passed, 136 s
   PASS  corners      15 of 15 items passed, 139 s
   PASS  antenna      1 of 1 items passed, 140 s
   PASS  macros       11 of 11 items passed, 149 s
   PASS  coverage     3 of 3 items passed, 155 s
   PASS  exceptions   3 of 3 items passed, 381 s
   PASS  clocks       24 of 24 items passed, 382 s
   PASS  constrained  26 of 26 items passed, 408 s
   PASS  routing      6 of 6 items passed, 435 s
   PASS  gatesim      24 of 24 items passed, 444 s
   PASS  sdc          32 of 32 items passed, 509 s
   PASS  power        6 of 6 items passed, 515 s
   PASS  ir           2 of 2 items passed, 568 s
   PASS  rtl          7 of 7 items passed, 586 s
   PASS  lvs          11 of 11 items passed, 710 s
   PASS  mutants      2 of 2 items passed, 861 s
   PASS  drc          3 of 3 items passed, 1927 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_nco_return_cycles=523 bench_nco_latency_cycles=13 synth_cells=22007
   die_area_um2=6.9974e+06 core_area_um2=6.9697e+06 cell_area_um2=4.3006e+05
   wire_length_um=2.4935e+06 power_mw=143.29 period_ns=6.5167 setup_slack_ns=0.16511
   hold_slack_ns=0.11098 timed_endpoints=24344 exceptions=8 excepted_endpoints=2638
   max_delays_ns=79.101
   SIGNOFF PASS trk_bank: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
