Release 2.0
===========

Release 2.0 is a new implementation of both levels from RTL: release 1.2's
function with the idle logic clock-gated (``doc/clock_gating.rst``), laid
out again with release 1.2's outlines, pin order and macro plan, and held to
the same locked limits and locked bench. It is stated at commit d002c5a,
which holds its sign-off record, as **signed off at the partition and not at
the top**: the top meets every check of the sign-off command but the general
mutant draw, which stands at 25 of 30 against 26, because its one new
survivor lies in the S4 normalization that the locked bench never reaches.

Runs
----

- Run r17 (:doc:`r17_release_2_0`): ``make signoff SIGNOFF_ARGS=--record``
  on a clean clone of commit aa0562c, build folder empty at the start,
  2026-12-25 01:09 to 02:48 UTC. Commit d002c5a then wrote its figures into
  ``runs/signoff.csv``, took off the pending row that the command asked to go
  and listed two model differences; neither touches an input of the layout
  stages.
- ``make signoff`` without ``--record`` on the same clone at commit d002c5a,
  on r17's build (the layout stages found their inputs unchanged and were not
  redone), from 02:50 UTC, with ``signoff run NAME.toml --release`` on both
  levels beside it (``-j 3`` each).

Results at commit d002c5a:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - run
     - verdict
     - notes
   * - ``make signoff``, ``trk_ant``
     - SIGNOFF PASS
     - 30 checks, lock 3 of 3, the three C/N0 goals, record compared
   * - ``make signoff``, ``trk_bank``
     - SIGNOFF OPEN
     - 30 checks passed, open: mutants (listed); every own check passed, make
       exit 0, 51 minutes
   * - ``--release``, ``trk_ant``
     - SIGNOFF PASS
     - 30 checks, record 22 of 22
   * - ``--release``, ``trk_bank``
     - SIGNOFF FAIL
     - 30 checks passed, record 17 of 17; failed: mutants, since a release
       allows no open item

.. code-block:: text

   SIGNOFF PASS trk_ant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN trk_bank (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS trk_ant: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL trk_bank (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The top's first release run, started beside ``make signoff``, also failed
its LVS check: ``nothing shows that this macro is clean`` for ``trk_ant``,
since ``make signoff`` had just emptied the partition's sign-off folder, in
which the command finds the partition's LVS. Run again alone from 03:46 UTC
(``-j 12``), it passed LVS and failed on mutants only, as above. At the top
the release's DRC ran without the kit deck's extra rules, as the command does
above 10,000 cells; r17's recorded run ran them and passed.

Figures against the targets
---------------------------

Service power on a station's 1 ms epoch (``doc/integration.rst``, Service
power), typical corner, release 2.0 (r17) against release 1.2 (run r12's
measurement of r11's layouts):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - mode
     - release 1.2
     - release 2.0
     - target
   * - func_sv
     - 34.881 mW
     - 7.616 mW (21.8%)
     - at most 50%: met
   * - func_hr
     - 85.502 mW
     - 17.318 mW (20.3%)
     - no higher: met, 68.18 mW less

The sign-off command's own power on the bench's workload: partition 8.33 mW
(release 1.2: 28.89 mW), top 44.22 mW (143.44 mW). The bench's epochs are
1,000 cycles, so these say little about a station.

Every figure that release 1.2 met holds again in r17: the locked bench on the
RTL and both netlists of both levels, coverage, the partition's mutants, 13
and 523 cycles against 24 and 560, the three C/N0 goals (0.076, 0.329 and
0.586 dB), port budgets, insertion at the port registers within 5.1 +-0.10
ns for every tree (5.129 ns over all 879), skew 0.192 ns in each partition
and 0.306 ns across, 0.045 ns at most between the functional modes, the
shortest hub phase 3.221 ns, the IR split, the outlines and the pin order
against release 1.2's as built, and every own check. The gates' enables meet setup by at
least 0.613 ns and hold by at least 0.479 ns in every mode and corner.

Open at the release
-------------------

- ``trk_bank:mutants:all``: 25 of 30 mutants of the general draw caught (26
  needed). The draw's slot 19 holds bit 3 of the S4 phase exponent at 0 in
  the normalization that release 2.0 moved a step later to meet timing (run
  r14). The locked bench closes no S4 window in its short runs, so the
  exponent reaches no output that it checks; a bench run that closes S4
  windows whose phase energy exponent reaches 8 would catch it. The S4 unit's
  own bench catches it (``make s4-survivor-check``). The lock's bench needs
  that case for the top to give SIGNOFF PASS.
- The locked bench's stream check has no reset or time guard and judges the
  random start at 0 ns; r16's synthesized netlist failed it from one random
  start, r17's netlists pass from every start.
- ``partition_handoff_timing``: the partition timed alone under its hand-off
  constraints misses setup by up to 0.195 ns and hold by 4 ps, from the
  derates on whole insertions with no common path; inside the bank the top's
  constraints govern and are met.
- ``placed_setup_trk_bank_func_hr`` and ``placed_setup_trk_ant_func_hr``:
  placement slack with ideal clocks (-0.38 and -0.06 ns), which the trees and
  routing clear.

Views
-----

``make handoff`` built release 2.0's views in ``build/handoff`` during r17,
with ``HANDOFF_RELEASE`` 2.0 in the manifest.
