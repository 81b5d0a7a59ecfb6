r11: release 1.0 rebuilt and both ECOs of release 1.2
=====================================================

Run r11 is ``make signoff SIGNOFF_ARGS=--record RUN=r11`` on a clean clone of
commit 2665da1 with ``build/`` starting empty, on 2026-12-24 from 06:06 to
07:34 UTC (88 minutes), exit status 0. It rebuilt release 1.0
from synthesis to GDS and signed it off again, built release 1.1's ECO
databases, applied release 1.2's patches to a second copy of the project, ran
both ECOs of release 1.2 on release 1.1's final databases, ran the sign-off
command on both release 1.2 configurations and every own check on the 1.2
layouts, and built the hand-off of all three releases.

Release 1.0 came out byte for byte as in runs r8 to r10 (partition GDS
sha256 ``4eba49c7f6d8...``, top ``4229f242f418...``), and release 1.1's ECO
layouts as in run r10 (``fda05fa147e2...``, ``eac126ec431c...``). The layouts
of release 1.2 are new: partition ``ae1dbda4a7dc...``, top
``ef5df7394df1...``.

Three earlier starts of this run were stopped, each on a fault that CI or a
check of the development build found, and each fix went into its own commit:
a report target of CI that read its summary from the wrong folder, the slack
check that did not know the top ECO's router file, and the cn0 register,
which a path from the logarithms could still reach while ``load`` was low.
The development build's own checks were also disturbed once, because the
project's documents were edited while they ran and the copy of the project
was made again under them (``runs/`` stays out of that copy's stamp, the
documents do not).

Verdicts
--------

All four configurations pass in this run:

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - configuration
     - verdict
     - notes
   * - ``trk_ant``
     - SIGNOFF PASS
     - 28 checks
   * - ``trk_bank``
     - SIGNOFF PASS
     - 29 checks, DRC with the kit deck's extra rules
   * - ``trk_ant-eco2``
     - SIGNOFF PASS
     - 29 checks, the three C/N0 goals and frozen among them
   * - ``trk_bank-eco2``
     - SIGNOFF PASS
     - 30 checks, frozen, levels and DRC with the extra rules among them

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 121 s
           note: placement: frozen.except allows 195 changes
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS trk_ant-eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed, 140 s
           note: netlist: frozen.except allows 8 changes
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS trk_bank-eco2: 30 passed; not applicable: lock, rebuilt, faults, record

The lock check had no lock to compare in the clone; ``signoff lock`` in the
project passes (both locked limit files unchanged). The run recorded every
configuration's figures in ``runs/signoff.csv``, and the rows of releases
1.0 and 1.1 came out unchanged.

Partition ECO
-------------

The twice-patched netlist's cone of the cn0 register has 516 cells. The 195
cells of release 1.1's cone went, the new ones were placed in free rows with
every other cell locked, and 547 nets were routed again. Routed, the new
logic loaded the log registers' outputs with up to 10 pins against the limit
of 8, so one repair round ran and added one buffer (517 cells added in all).
No cell of release 1.1 was sized or moved. The repair sessions of
``func_sv``, ``shift`` and ``func_hr`` found nothing to do.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - slack
     - release 1.1 final
     - after the edit
     - release 1.2 final
   * - flow, setup, func_hr slow
     - +0.101 ns
     - +0.096 ns
     - +0.096 ns
   * - flow, hold, func_hr fast
     - +0.112 ns
     - +0.112 ns
     - +0.112 ns
   * - sign-off, setup / hold, every mode and corner
     - +0.106 / +0.112 ns (r10)
     -
     - +0.104 / +0.112 ns

The estimate's own paths keep about 1.2 ns of their two cycles at the slow
corner, and with ``load`` held at 0 no path from the logarithms reaches cn0
(``make cn0-hold-check``). Equivalence proved the ECO netlist equal to the
twice-patched RTL (exit 0).

The sign-off bench's ``cn0`` run, seeds 1 to 4, mean error of the estimate
per 1 dB step in dB, with the jackknife standard error of the worst seed:

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 14 24

   * - C/N0 (dB-Hz)
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - worst (standard error)
   * - 20
     - +1.15
     - +1.15
     - +1.14
     - +1.15
     - +1.15 (0.017)
   * - 21
     - +0.74
     - +0.80
     - +0.77
     - +0.80
     - +0.80 (0.020)
   * - 22
     - +0.51
     - +0.54
     - +0.56
     - +0.54
     - +0.56 (0.015)
   * - 23
     - +0.45
     - +0.44
     - +0.47
     - +0.44
     - +0.47 (0.021)
   * - 24
     - +0.33
     - +0.40
     - +0.40
     - +0.40
     - +0.40 (0.397)
   * - 25
     - +0.27
     - +0.33
     - +0.30
     - +0.33
     - +0.33 (0.015)
   * - 26
     - +0.14
     - +0.16
     - +0.15
     - +0.16
     - +0.16 (0.024)
   * - 27
     - +0.03
     - +0.03
     - +0.03
     - +0.03
     - +0.03 (0.027)
   * - 28
     - -0.03
     - -0.07
     - -0.04
     - -0.02
     - -0.07 (0.025)
   * - 29
     - +0.01
     - -0.01
     - +0.02
     - -0.01
     - +0.02 (0.021)
   * - 30
     - -0.01
     - -0.00
     - -0.01
     - +0.00
     - -0.01 (0.024)
   * - 31
     - +0.01
     - +0.01
     - +0.02
     - +0.01
     - +0.02 (0.020)
   * - 32
     - -0.01
     - -0.02
     - -0.01
     - -0.01
     - -0.02 (0.020)
   * - 33
     - -0.02
     - -0.02
     - -0.00
     - +0.00
     - -0.02 (0.019)
   * - 34
     - -0.02
     - -0.01
     - -0.01
     - -0.03
     - -0.03 (0.026)
   * - 35
     - -0.03
     - +0.01
     - -0.02
     - -0.02
     - -0.03 (0.017)
   * - 36
     - -0.00
     - -0.00
     - -0.02
     - -0.03
     - -0.03 (0.015)
   * - 37
     - -0.01
     - -0.04
     - -0.01
     - -0.01
     - -0.04 (0.023)
   * - 38
     - -0.03
     - -0.01
     - -0.01
     - -0.02
     - -0.03 (0.016)
   * - 39
     - +0.01
     - +0.01
     - +0.03
     - +0.01
     - +0.03 (0.013)
   * - 40
     - -0.02
     - -0.03
     - -0.02
     - +0.00
     - -0.03 (0.022)
   * - 41
     - -0.03
     - -0.02
     - +0.01
     - -0.02
     - -0.03 (0.026)
   * - 42
     - +0.00
     - -0.02
     - +0.00
     - -0.02
     - -0.02 (0.015)
   * - 43
     - -0.05
     - -0.01
     - -0.01
     - +0.01
     - -0.05 (0.020)
   * - 44
     - +0.01
     - -0.01
     - -0.01
     - +0.02
     - +0.02 (0.015)
   * - 45
     - +0.04
     - +0.04
     - +0.03
     - +0.04
     - +0.04 (0.035)
   * - 46
     - -0.05
     - -0.02
     - -0.05
     - -0.03
     - -0.05 (0.023)
   * - 47
     - -0.01
     - +0.04
     - +0.03
     - +0.05
     - +0.05 (0.020)
   * - 48
     - +0.04
     - -0.02
     - +0.03
     - -0.02
     - +0.04 (0.014)
   * - 49
     - +0.01
     - +0.04
     - +0.07
     - +0.04
     - +0.07 (0.018)
   * - 50
     - +0.03
     - +0.02
     - +0.04
     - +0.02
     - +0.04 (0.024)
   * - 51
     - +0.04
     - +0.07
     - +0.05
     - +0.07
     - +0.07 (0.013)
   * - 52
     - +0.05
     - +0.05
     - +0.02
     - +0.05
     - +0.05 (0.021)
   * - 53
     - +0.04
     - +0.04
     - +0.03
     - +0.04
     - +0.04 (0.016)
   * - 54
     - -0.02
     - -0.04
     - +0.01
     - +0.00
     - -0.04 (0.024)
   * - 55
     - +0.03
     - +0.08
     - +0.07
     - +0.08
     - +0.08 (0.013)

.. code-block:: text

   FIGURE cn0_error_max_db_25_55 0.329
   FIGURE cn0_error_max_db_30_55 0.076
   FIGURE cn0_rise_min_db_20_25 0.586
   FIGURE cn0_error_se_max_db 0.034

From 30 dB-Hz up every step of every seed lies within 0.076 dB, against
0.499 dB for release 1.1 on the same run. The 25 dB-Hz step, whose estimate
is release 1.1's, sets the first figure.

Top ECO
-------

The top ECO timed the outputs of TCLK_T against a virtual clock with the
chip's correlator insertion (5.1 ns at the slow corner, 2.133 ns at the fast
one) in each mode. ``func_hr`` and ``func_sv`` found every output holding.
In ``shift`` four outputs missed hold and got a delay cell each:

.. code-block:: text

   port           cell                         master                 place (um)
   rate_req       port_hold_rate_req_1         sg13g2_dlygate4sd3_1   53.28 151.20
   rate_sel       port_hold_rate_sel_1         sg13g2_dlygate4sd3_1   48.96 151.20
   scan_out[16]   port_hold_scan_out_16_1      sg13g2_dlygate4sd3_1   95.52 11.34
   scan_out[17]   port_hold_scan_out_17_1      sg13g2_dlygate4sd2_1   91.68 11.34

Nothing was removed or resized, eight nets were routed again with no router
violation, and the repair sessions of the three modes found nothing to do.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``shift``, outputs against ``CORRELATOR``
     - before
     - after
   * - hold, slow
     - -0.113 ns (``scan_out[16]``)
     - +0.332 ns (``rec_data[58]``)
   * - hold, fast
     - -0.110 ns (``scan_out[16]``)
     - +0.099 ns (``rec_data[54]``)
   * - setup of the level, slow
     - +2.747 ns
     - +2.745 ns

After routing the four ports hold by 0.198, 0.186, 0.201 and 0.119 ns at the
worse corner. The west edge had no free site within about 50 um of the port
buffers, so the cells stand 50 to 115 um from them and the ports hold by more
than the estimate before routing.

Own checks
----------

Every own check of release 1.2 passed on the 1.2 layouts, in the copy
``build/eco2/src``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing, both levels
     - +0.105 ns setup (func_hr slow), +0.111 ns hold (fast), every mode and
       corner positive
   * - clock trees and insertion
     - port registers 5.120 ns (func_hr) and 5.112 ns (func_sv) at the slow
       corner, skew across the block 0.295 ns, 0.186 ns in a partition,
       0.020 ns at most between the modes (``insertion_report_1_2.txt``)
   * - switching test, RTL and netlists
     - pass; shortest phase 3.258 ns; 0 of 512 channel states differ; 5 slips
       flagged while the channels settled, against 4 in release 1.1
       (``switching_report_1_2.txt``)
   * - hub with its delays
     - shortest phase 3.240 ns (slow), as release 1.1
   * - four-state run, scan shift of all 20 chains, pin order
     - pass
   * - equivalence
     - both ECO netlists equal to the twice-patched RTL (exit 0)
   * - model check at both levels
     - pass; partition within 30 ps pessimistic, top within 26 ps
       pessimistic and 17 ps optimistic (``a0_tick`` hold, shift slow),
       four groups listed (``model_check_1_2.txt``); the bad case with one
       top arc 50 ps optimistic failed as it must
   * - port timing under the hand-off constraints
     - 0 misses in every mode and corner (``port_timing_1_2.txt``)
   * - C/N0 load checker over the run list
     - every run passes with loads checked in all four estimators and none
       early; with the logarithms a cycle late every run failed
   * - C/N0 hold between the loads
     - no path from the logarithms to cn0 with load at 0; with load at 1 the
       check failed as it must
   * - IR split
     - pass; partition VDD 0.15% / VSS 0.23% against 2.0%, top's own cells
       0.30% / 0.51% against 1.0%, both levels 0.17% / 0.25% against 3.0%
   * - power per mode
     - func_hr 139.07 mW and func_sv 42.94 mW at the typical corner (release
       1.1: 138.73 and 42.91 mW), ``power_1_2.txt``

What failed or was not checked
------------------------------

- The switching test flags slips while the channels settle, five in
  release 1.2 against four in release 1.1. The new one (antenna 3, channel 1)
  comes at an estimate of 182, which the refined rule puts into the next slip
  bin. No slip follows the settling, and no channel loses state.
- The top's model of ``func_hr`` reads ``rec_data[53]`` 0.011 ns short of
  setup at the slow corner, 18 ps pessimistic against the layout's
  +0.007 ns, inside the model check's 20 ps.
- The delay cells of the top ECO stand 50 to 115 um from their port
  buffers, because the west edge has no free site nearer.
- The partition's hand-off constraints were not timed on the partition
  alone. The top's models were checked against a flat run with the hand-off
  constraints, not against a chip's.
- The C/N0 load checker runs on the RTL only. Gate-level runs of the bench
  do not bind it and say so.
- The 1.2 bench's ``cn0`` run takes about a minute against 8 s in release
  1.1, so the partition's bench runs take 70 s together, over the sign-off
  command's guide of 40 s; the partition's configuration states that and
  doubles its patience.
- The own checks in the copy name the commit as having uncommitted changes:
  the release 1.0 steps of the same run wrote their records into ``runs/``
  of the clone.
