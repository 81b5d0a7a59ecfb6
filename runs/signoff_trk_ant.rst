Sign-off of trk_ant, final layout of run r5
===========================================

Excerpt of ``signoff run signoff/trk_ant.toml --record`` on the partition's
final layout (the verdict lines of each check and the figures).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  placement    3 of 3 items passed, 93 s
   PASS  bench        4 of 4 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  crossings    5 of 5 items passed, 227 s
   PASS  routing      6 of 6 items passed, 317 s
   PASS  macros       7 of 7 items passed, 385 s
   PASS  lvs          10 of 10 items passed, 650 s
   PASS  power        3 of 3 items passed, 882 s
   PASS  parasitics   3 of 3 items passed, 885 s
   PASS  electrical   28 of 28 items passed, 886 s
   PASS  slack        60 of 60 items passed, 887 s
   PASS  corners      15 of 15 items passed, 887 s
   PASS  ir           2 of 2 items passed, 1139 s
   PASS  exceptions   3 of 3 items passed, 1431 s
   PASS  constrained  26 of 26 items passed, 1432 s
   PASS  clocks       15 of 15 items passed, 1432 s
   PASS  sdc          29 of 29 items passed, 1432 s
   PASS  gatesim      2 of 2 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 1584 s
   PASS  mutants      2 of 2 items passed, 1715 s
   PASS  rtl          7 of 7 items passed, 1724 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_nco_return_cycles=522 bench_nco_latency_cycles=13 synth_cells=24543 die_area_um2=1.316e+06 core_area_um2=1.3109e+06 cell_area_um2=5.0166e+05 wire_length_um=1.7101e+06 power_mw=28.767 period_ns=6.5167 setup_slack_ns=0.24918 hold_slack_ns=0.11284 timed_endpoints=35117 exceptions=4 excepted_endpoints=5786 max_delays_ns=62.809
   SIGNOFF PASS trk_ant: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
