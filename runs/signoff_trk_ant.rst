Sign-off of trk_ant, final layout of run r8
===========================================

Excerpt of ``signoff run signoff/trk_ant.toml -j 10 --record`` (``make
signoff-trk_ant SIGNOFF_ARGS=--record``) on the partition's final layout as
``make signoff`` rebuilt it from a clean clone of commit 1a013bc, with
``build/`` starting empty, on 2026-12-23: the verdict lines of each check and
the figures. The layout is that of run r6, rebuilt byte for byte (GDS sha256
``4eba49c7f6d8b2144e...``), at 940 x 1,418 um, and it is the GDS that the top of
run r8 merges. The lock check had nothing to compare in the clone, which has
no lock beside it; ``signoff lock`` in the project compares it.

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  placement    3 of 3 items passed, 60 s
   PASS  bench        4 of 4 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  crossings    5 of 5 items passed, 99 s
   PASS  coverage     3 of 3 items passed, 103 s
   PASS  macros       7 of 7 items passed, 160 s
   PASS  parasitics   3 of 3 items passed, 215 s
   PASS  electrical   28 of 28 items passed, 216 s
   PASS  corners      15 of 15 items passed, 218 s
   PASS  slack        60 of 60 items passed, 218 s
   PASS  routing      6 of 6 items passed, 342 s
   PASS  gatesim      2 of 2 items passed, 348 s
   PASS  exceptions   3 of 3 items passed, 357 s
   PASS  constrained  26 of 26 items passed, 357 s
   PASS  clocks       15 of 15 items passed, 358 s
   PASS  sdc          29 of 29 items passed, 358 s
   PASS  mutants      2 of 2 items passed, 517 s
   PASS  power        3 of 3 items passed, 553 s
   PASS  rtl          7 of 7 items passed, 574 s
   PASS  lvs          10 of 10 items passed, 586 s
   PASS  ir           2 of 2 items passed, 619 s
   PASS  drc          3 of 3 items passed, 1209 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_nco_return_cycles=523 bench_nco_latency_cycles=13 synth_cells=24580
   die_area_um2=1.3329e+06 core_area_um2=1.3287e+06 cell_area_um2=5.0934e+05
   wire_length_um=1.8007e+06 power_mw=28.851 period_ns=6.5167 setup_slack_ns=0.10667
   hold_slack_ns=0.11211 timed_endpoints=35114 exceptions=4 excepted_endpoints=5780
   max_delays_ns=62.809
   SIGNOFF PASS trk_ant: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
