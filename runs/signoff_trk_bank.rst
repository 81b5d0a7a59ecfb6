Sign-off of trk_bank, final layout of run r6
============================================

Excerpt of ``signoff run signoff/trk_bank.toml -j 8 --record``, a whole run on
the top's final layout of run r6 (3,940 x 1,776 um), which merges the
partition GDS signed off in ``signoff_trk_ant.rst`` (the verdict lines of each
check and the figures). A run of DRC alone on the same GDS beforehand passed
too, in 1,737 s.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  placement    3 of 3 items passed, 52 s
   PASS  antenna      1 of 1 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  bench        18 of 18 items passed, 164 s
   PASS  parasitics   3 of 3 items passed, 186 s
   PASS  electrical   28 of 28 items passed, 192 s
   PASS  slack        69 of 69 items passed, 200 s
   PASS  corners      15 of 15 items passed, 202 s
   PASS  crossings    11 of 11 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  macros       11 of 11 items passed, 429 s
   PASS  power        6 of 6 items passed, 483 s
   PASS  routing      6 of 6 items passed, 502 s
   PASS  clocks       24 of 24 items passed, 515 s
   PASS  exceptions   3 of 3 items passed, 515 s
   PASS  constrained  26 of 26 items passed, 515 s
   PASS  sdc          32 of 32 items passed, 517 s
   PASS  gatesim      24 of 24 items passed, 537 s
   PASS  rtl          7 of 7 items passed, 539 s
   PASS  ir           2 of 2 items passed, 575 s
   PASS  lvs          11 of 11 items passed, 729 s
   PASS  mutants      2 of 2 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 1925 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_nco_return_cycles=523 bench_nco_latency_cycles=13 synth_cells=22007 
   die_area_um2=6.9974e+06 core_area_um2=6.9697e+06 cell_area_um2=4.2791e+05 wire_length_um=2.4983e+06 
   power_mw=143.24 period_ns=6.5167 setup_slack_ns=0.22382 hold_slack_ns=0.049099 
   timed_endpoints=24344 exceptions=8 excepted_endpoints=2638 max_delays_ns=79.101
   SIGNOFF PASS trk_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
