Release 1.1
===========

Release 1.1 is release 1.0 with the partition's C/N0 ECO and the top's clock
ECO, at commit f9624f5, built as run r10 (:doc:`r10_release_1_1`). It is not
signed off: the partition's ECO configuration is open on one goal, the mean
C/N0 error from 30 to 55 dB-Hz (0.479 dB against 0.3 dB), which three
attempts missed and which release 1.0 misses by the same figure, and the top's
ECO configuration is open through the partition's run. Every other check of
both ECO configurations and every own check on the ECO layouts passed.
Release 1.0 stands as before (:doc:`release_1_0`), and r10 signed it off again
from the same checkout.

``signoff run NAME.toml --release`` ran on both ECO configurations on r10's
build on 2026-12-24, with ``-j 3`` each, side by side, from 02:33 to about
03:00 UTC. A release applies the release bars, allows no open item and
compares each figure with ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - configuration
     - verdict
     - failed
   * - ``trk_ant-eco``
     - SIGNOFF FAIL
     - goals: ``bench_cn0_error_max_db_30_55`` 0.479 (at most 0.3); 29
       checks passed, the record check 21 of 21 items
   * - ``trk_bank-eco``
     - SIGNOFF FAIL
     - levels: the partition's run is not a pass; 30 checks passed, the
       record check 17 of 17 items

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL trk_ant-eco (not signed off): 29 passed; failed: goals; not applicable: lock, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL trk_bank-eco (not signed off): 30 passed; failed: levels; not applicable: lock, rebuilt, faults

The lock check had no lock to compare in the clone; ``signoff lock`` in the
project passes. At both levels the release's DRC ran without the kit deck's
extra rules, as the command does above 10,000 cells; r10's recorded runs ran
them and passed.

Release 1.1's views are those that ``make handoff`` built in
``build/eco/handoff`` during r10: 41 views, 39 of them new and 2 equal to
release 1.0's, as the manifest marks them. Later commits change only run
records and documents.
