Sign-off of trk_bank, final layout of run r5
============================================

Excerpt of ``signoff run signoff/trk_bank.toml --record`` on the top's final
layout of run r5, with the partition's views. The verdict lines of every check
that had ended when this record was written are below, with the first line of
each miss. The DRC check had run its kit deck's extra rules for 69 minutes and
not ended, so DRC, the run's verdict and its record in ``signoff.csv`` are
missing here. The misses stand in the pending list with their causes.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  antenna      1 of 1 items passed, 134 s
   PASS  placement    3 of 3 items passed, 165 s
   PASS  grid         7 of 7 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  crossings    11 of 11 items passed, 236 s
   PASS  routing      6 of 6 items passed, 684 s
   PASS  bench        18 of 18 items passed, 692 s
   PASS  macros       11 of 11 items passed, 694 s
   PASS  coverage     3 of 3 items passed, 730 s
   PASS  parasitics   3 of 3 items passed, 749 s
   PASS  electrical   28 of 28 items passed, 750 s
   FAIL  slack        68 of 69 items passed, 751 s
   PASS  corners      15 of 15 items passed, 751 s
   PASS  rtl          7 of 7 items passed, 768 s
   PASS  power        6 of 6 items passed, 826 s
   ERROR lvs          11 of 12 items passed, 1005 s
   PASS  ir           2 of 2 items passed, 1145 s
   FAIL  gatesim      0 of 24 items passed, 1326 s
   PASS  exceptions   3 of 3 items passed, 1470 s
   PASS  clocks       24 of 24 items passed, 1470 s
   PASS  constrained  26 of 26 items passed, 1470 s
   PASS  sdc          32 of 32 items passed, 1474 s
   OPEN  mutants      1 of 2 items passed, 2401 s

The misses:

.. code-block:: text

   fail setup/func_hr/slow_1p08V_125C: -0.21594 ns (at least 0), scan_in[15] to u_ant3/scan_in[3]; 5 of 6774 endpoints miss, by 0.4984 ns in all
   error inside/trk_ant: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL 74 errors, after: BENCH ERROR antenna 1 dump_ready high in reset; see build/signoff/trk_bank/gatesim/synth/run.test=workload.seed1.log
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see build/signoff/trk_bank/mutants/mutants.csv [open: 25 of 30 caught in the general draw (26 needed), 16 of 20 in control logi
