Release 1.2
===========

Release 1.2 is release 1.1 with the partition's C/N0 accuracy ECO and the
top's output hold ECO, with the top's models held to flat timing, at commit
2665da1, built as run r11 (:doc:`r11_release_1_2`). The whole run gave
SIGNOFF PASS on both release 1.2 configurations, ``trk_ant-eco2`` and
``trk_bank-eco2``, and every own check on the 1.2 layouts passed. Release
1.0 was signed off again from the same checkout (SIGNOFF PASS at both
levels), and release 1.1's ECO layouts came out byte for byte as in r10.
Release 1.1 itself stays as released, not signed off (:doc:`release_1_1`).

``signoff run NAME.toml --release`` ran on both release 1.2 configurations
on r11's build on 2026-12-24, with ``-j 3`` each, side by side, from 07:28 to
07:51 UTC. A release applies the release bars, allows no open item and
compares each figure with ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - configuration
     - verdict
     - notes
   * - ``trk_ant-eco2``
     - SIGNOFF PASS
     - 30 checks, the three C/N0 goals and the record check 22 of 22 items
   * - ``trk_bank-eco2``
     - SIGNOFF PASS
     - 31 checks, the record check 17 of 17 items

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS trk_ant-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk_bank-eco2: 31 passed; not applicable: lock, rebuilt, faults

The lock check had no lock to compare in the clone; ``signoff lock`` in the
project passes. At both levels the release's DRC ran without the kit deck's
extra rules, as the command does above 10,000 cells; r11's recorded runs ran
them and passed.

Release 1.2's views are those that ``make handoff`` built in
``build/eco2/handoff`` during r11: 40 views, 39 of them new and one equal to
release 1.1's (``trk_ant.lef``), as the manifest marks them. Later commits
change only run records and documents.
