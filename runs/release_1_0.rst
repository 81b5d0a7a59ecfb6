Release 1.0
===========

Release 1.0 is the design at commit 1a013bc, laid out as run r8
(:doc:`r8_closure`). ``signoff run NAME.toml --release`` ran at both levels on
the build that ``make signoff`` made from a clean clone of that commit, after
the recorded runs (``signoff_trk_ant.rst``, ``signoff_trk_bank.rst``), on
2026-12-23: partition with ``-j 6`` from 17:39 to 17:54 UTC, top with ``-j 9``
from 17:39 to 17:57 UTC. A release applies the release bars, fails on any open
item, and compares each figure with ``runs/signoff.csv`` (the record check).
Both gave SIGNOFF PASS. At both levels the release's DRC ran without the kit
deck's extra rules, as the command does for a release of over 10,000 cells;
the recorded runs before it ran them and passed (1,209 s and 1,927 s). The lock check had
no lock to compare in the clone; ``signoff lock`` in the project passes.

Figures against the README
--------------------------

Every figure of the two runs equals the README's table, which names run r8 or,
for the unchanged partition, r6: setup and hold slack (partition +0.107 /
+0.112 ns, top +0.165 / +0.111 ns), the bench's 13 and 523 cycles, the die
areas (1.333 and 6.997 mm2), the mutants (26 of 30 and 16 of 20 at the top)
and the coverage.

``make handoff`` on the same clean build then built the 40 views of its
manifest (18:04 to 18:08 UTC, exit 0), and the model check of ``make
signoff`` had passed on its models with the five port groups listed in
``signoff/pending``.

Later commits change run records, documents and one bad-case input of the
project's own checks (the flat check's pending case), and nothing that the
layouts are built from.

trk_ant
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 77 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  bench        4 of 4 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 304 s
   PASS  antenna      1 of 1 items passed, 339 s
   PASS  crossings    5 of 5 items passed, 351 s
   PASS  routing      6 of 6 items passed, 432 s
   PASS  placement    3 of 3 items passed, 528 s
   PASS  macros       7 of 7 items passed, 623 s
   PASS  parasitics   3 of 3 items passed, 646 s
   PASS  electrical   28 of 28 items passed, 647 s
   PASS  corners      15 of 15 items passed, 648 s
   PASS  slack        60 of 60 items passed, 648 s
   PASS  gatesim      2 of 2 items passed, 660 s
   PASS  lvs          10 of 10 items passed, 660 s
   PASS  drc          3 of 3 items passed, 665 s
   PASS  power        3 of 3 items passed, 706 s
   PASS  ir           2 of 2 items passed, 778 s
   PASS  exceptions   3 of 3 items passed, 834 s
   PASS  constrained  26 of 26 items passed, 835 s
   PASS  clocks       15 of 15 items passed, 835 s
   PASS  sdc          29 of 29 items passed, 836 s
   PASS  mutants      2 of 2 items passed, 868 s
   PASS  rtl          7 of 7 items passed, 893 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk_ant: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

trk_bank
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  antenna      1 of 1 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  placement    3 of 3 items passed, 164 s
   PASS  crossings    11 of 11 items passed, 198 s
   PASS  bench        18 of 18 items passed, 221 s
   PASS  parasitics   3 of 3 items passed, 285 s
   PASS  electrical   28 of 28 items passed, 286 s
   PASS  slack        69 of 69 items passed, 290 s
   PASS  corners      15 of 15 items passed, 291 s
   PASS  coverage     3 of 3 items passed, 363 s
   PASS  macros       11 of 11 items passed, 368 s
   PASS  routing      6 of 6 items passed, 461 s
   PASS  gatesim      24 of 24 items passed, 537 s
   PASS  power        6 of 6 items passed, 540 s
   PASS  clocks       24 of 24 items passed, 632 s
   PASS  exceptions   3 of 3 items passed, 632 s
   PASS  constrained  26 of 26 items passed, 632 s
   PASS  sdc          32 of 32 items passed, 634 s
   PASS  ir           2 of 2 items passed, 636 s
   PASS  rtl          7 of 7 items passed, 704 s
   PASS  lvs          11 of 11 items passed, 835 s
   PASS  drc          3 of 3 items passed, 882 s
   PASS  mutants      2 of 2 items passed, 1068 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk_bank: 30 passed; not applicable: lock, frozen, rebuilt, faults
