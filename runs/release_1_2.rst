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

The README at release 1.2
-------------------------

These are the status, figures and open items of releases 1.0, 1.1 and 1.2
as the README gave them at release 1.2 (commit 100dbab). ``doc/eco.rst`` and
``doc/eco_1_2.rst`` named there are now ``runs/release_1_1_ecos.rst`` and
``runs/release_1_2_ecos.rst``.


Release 1.2 is release 1.1 with a second ECO at each level
(``doc/eco_1_2.rst``): the partition's C/N0 estimate refined from 30 to
55 dB-Hz, delay cells before four outputs of the top that missed hold against
the chip's correlator clock in shift, and the top's timing models with the
clock insertion given back on its resets and acknowledges and held to flat
timing with the partition's. ``make signoff`` on a clean clone of commit 2665da1 (run
r11) rebuilt release 1.0 byte for byte and signed it off again at both
levels, rebuilt release 1.1's ECO databases byte for byte, applied both ECOs
of release 1.2 and gave SIGNOFF PASS on ``trk_ant-eco2`` (29 checks) and
``trk_bank-eco2`` (30 checks, DRC with the extra rules), with every own check
passing on the 1.2 layouts. The mean C/N0 error from 30 to 55 dB-Hz is
0.076 dB at the worst step of four seeds, against 0.3 dB. ``signoff run
--release`` on both configurations gave SIGNOFF PASS, so release 1.2 is
signed off at commit 2665da1 (``runs/release_1_2.rst``,
``runs/r11_release_1_2.rst``).

Release 1.1 is release 1.0 with two ECOs on its final databases
(``doc/eco.rst``): the partition's C/N0 estimate corrected below 30 dB-Hz,
and the clock hub balanced for duty margin. ``make signoff`` on a clean clone
of commit f9624f5 (run r10) rebuilt release 1.0 and signed it off again at
both levels, applied both ECOs and ran the sign-off command on them: the
partition's ECO gave SIGNOFF OPEN, with every check passing but one goal, the
C/N0 error from 30 to 55 dB-Hz (0.479 dB against 0.3 dB, the same as release
1.0 reads), which three attempts missed and which stands in
``signoff/pending``; the top's ECO is open through it and passes every check
of its own. Release 1.1 is therefore not signed off, and ``signoff run
--release`` fails on both ECO configurations for that goal alone
(``runs/release_1_1.rst``). Every own check passed on the ECO layouts
(``runs/r10_release_1_1.rst``).

Release 1.0 is the design at commit 1a013bc, laid out as run r8 and signed
off at both levels in all three modes: ``signoff run --release`` gave SIGNOFF
PASS for the partition and the top on the build that ``make signoff`` made
from a clean clone of that commit, and the figures below equal that run's
(``runs/release_1_0.rst``).

Both levels are routed to GDS and signed off. The partition of run r6 and the
top of run r8 were rebuilt by ``make signoff`` from a clean clone of commit
1a013bc with ``build/`` starting empty, and the whole runs of the sign-off
command on that build gave SIGNOFF PASS at both levels (partition 28 checks,
top 29 checks with DRC; the lock check has nothing to compare in a clone
without the lock), recorded in ``runs/signoff.csv``,
``runs/signoff_trk_ant.rst`` and ``runs/signoff_trk_bank.rst``. The partition
came out byte for byte as in run r6. What that run left open is in
``runs/r8_closure.rst``; the own checks that miss stand in ``signoff/pending``
with their figures and reasons. Each figure below names its run.

Run r9 is ``make signoff`` with no arguments, in one piece, on a clean clone
of commit 00709ff on a new machine, with ``build/`` starting empty (41
minutes): SIGNOFF PASS at both levels in all three modes (partition 29 checks,
top 30 with DRC and its extra rules), every own check passing, and both GDS
byte for byte as in r8, so each figure below that names r8 or r6 was measured
again there (``runs/r9_whole_run.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - target
     - limit
     - measured
     - run
   * - NCO words after a dump's acceptance
     - 24 cycles
     - 13 cycles (``test=workload``)
     - bench
   * - tick to the epoch's last NCO words
     - 560 cycles
     - 523 cycles (sign-off bench figure)
     - r6
   * - shortest phase at the five mux outputs
     - 3.2 ns
     - 3.258 ns on the RTL and the layout netlists; with the routed hub's
       delays 3.210 ns (slow), 3.223 ns (typical), 3.241 ns (fast)
     - r8
   * - partition size (``ENGINES`` = 1)
     - about 26,500 cells
     - 24,580 cells synthesized; 0.509 mm2 of cells routed (sign-off)
     - r6
   * - top's own logic
     - about 23,000 cells
     - 22,007 cells synthesized; 0.430 mm2 of cells routed (sign-off)
     - r8
   * - partition utilization
     - 62%
     - 61.4% on the final database (497,303 um2 over 810,141 um2)
     - r6
   * - setup and hold, routed, every mode and corner (sign-off)
     - 0 ns
     - partition +0.107 ns setup, +0.112 ns hold (r6, rebuilt unchanged in
       r8); top +0.165 ns setup (func_hr slow), +0.111 ns hold (fast)
     - r8
   * - flat timing across both levels
     - 0 ns
     - +0.105 ns setup (func_hr slow), +0.111 ns hold (fast)
     - r8
   * - insertion at the port registers, flat
     - 5.1 ns +-0.10 ns
     - 5.106 ns (func_hr), 5.097 ns (func_sv), slow corner
     - r8
   * - skew, flat
     - 0.5 ns in a partition, 0.8 ns across
     - 0.19 ns in a partition; 0.275 ns across in func_hr, 0.270 ns in
       func_sv, 0.262 ns in shift
     - r8
   * - router violations, unrouted nets, global-route overflow
     - none
     - none at either level
     - r8
   * - static IR drop (sign-off, workload activity)
     - 3% in all
     - sign-off: top 0.09% (1.1 mV), partition 0.15%; own split on the
       workload: partition
       VDD 0.15% / VSS 0.23% against 2.0%, top's own cells 0.30% / 0.51%
       against 1.0%
     - r8
   * - die area
     - 7 mm2
     - 6.997 mm2 (3,940 x 1,776 um); partition 1.333 mm2 (940 x 1,418 um)
     - r6
   * - mutants caught
     - 26 of 30, 14 of 20
     - 26 of 30, 16 of 20
     - r8
   * - line and branch coverage
     - 90%
     - 98.4% and 96.9%
     - r8

The table above is release 1.0's. Release 1.1 changes these figures (run
r10 unless named):

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - target
     - limit
     - measured
     - run
   * - mean C/N0 error, 25 to 55 dB-Hz (bench ``cn0`` run)
     - 1.0 dB
     - 0.479 dB (release 1.0: 2.5 dB)
     - r10
   * - mean C/N0 error, 30 to 55 dB-Hz
     - 0.3 dB
     - 0.479 dB, as release 1.0 (open)
     - r10
   * - rise of the mean estimate per 1 dB step, 20 to 25 dB-Hz
     - rises
     - at least 0.586 dB
     - r10
   * - shortest phase at the five mux outputs, routed hub's delays
     - 3.2 ns
     - 3.240 ns (slow), 3.243 ns (typical), 3.251 ns (fast)
     - r10
   * - setup and hold, routed, every mode and corner (sign-off)
     - 0 ns
     - partition +0.106 ns setup, +0.112 ns hold; top +0.170 ns setup,
       +0.111 ns hold
     - r10
   * - flat timing across both levels
     - 0 ns
     - +0.105 ns setup (func_hr slow), +0.111 ns hold (fast)
     - r10
   * - insertion at the port registers, flat
     - 5.1 ns +-0.10 ns
     - 5.110 ns (func_hr), 5.102 ns (func_sv), slow corner
     - r10
   * - mode-to-mode insertion of a sink
     - 0.15 ns
     - 0.020 ns at most
     - r10
   * - partition models against flat timing, every port group
     - 20 ps or pessimistic
     - within 1 ps or pessimistic (up to 25 ps)
     - r10
   * - ECO changes
     - frozen tables
     - partition: 195 cells added, 105 removed, 231 nets routed again; top:
       3 cells resized, 9 nets routed again
     - r10

Power of the routed block per mode, on the bench's activity (run r10,
``runs/power_1_1.txt``), in mW:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - mode
     - corner
     - clock
     - registers
     - logic
     - macros
     - leakage
     - total
   * - func_hr
     - typ
     - 44.6
     - 63.8
     - 19.2
     - 11.1
     - 0.04
     - 138.7
   * - func_sv
     - typ
     - 17.2
     - 21.7
     - 2.5
     - 1.4
     - 0.03
     - 42.9

Release 1.2 changes these figures of release 1.1 (run r11):

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - target
     - limit
     - measured
     - run
   * - mean C/N0 error, 30 to 55 dB-Hz (bench ``cn0`` run, worst of seeds
       1 to 4)
     - 0.3 dB
     - 0.076 dB (release 1.1 on the same run: 0.499 dB)
     - r11
   * - mean C/N0 error, 25 to 55 dB-Hz
     - 1.0 dB
     - 0.329 dB, at 25 dB-Hz
     - r11
   * - rise of the mean estimate per 1 dB step, 20 to 25 dB-Hz
     - rises
     - at least 0.586 dB
     - r11
   * - setup and hold, routed, every mode and corner (sign-off)
     - 0 ns
     - partition +0.104 ns setup, +0.112 ns hold; top +0.180 ns setup,
       +0.111 ns hold
     - r11
   * - flat timing across both levels
     - 0 ns
     - +0.105 ns setup (func_hr slow), +0.111 ns hold (fast)
     - r11
   * - insertion at the port registers, flat
     - 5.1 ns +-0.10 ns
     - 5.120 ns (func_hr), 5.112 ns (func_sv), slow corner
     - r11
   * - mode-to-mode insertion of a sink
     - 0.15 ns
     - 0.020 ns at most
     - r11
   * - every port group under the chip's hand-off constraints, every mode
       and corner
     - 0 ns
     - met; least +0.001 ns (``hresp`` hold, shift fast), outputs of the ECO
       at least +0.119 ns hold
     - r11
   * - models of both levels against flat timing, every port group
     - 20 ps or pessimistic
     - within 17 ps optimistic or pessimistic (up to 30 ps, listed)
     - r11
   * - ECO changes
     - frozen tables
     - partition: 517 cells added, 195 removed, 547 nets routed again; top:
       4 delay cells added, 8 nets routed again
     - r11

Power of release 1.2 per mode is in ``runs/power_1_2.txt`` (run r11):
139.07 mW in func_hr and 42.94 mW in func_sv at the typical corner,
113.31 and 34.79 mW at the slow one, within 0.4 mW of release 1.1's.

Known weaknesses and open items:

- Release 1.0's C/N0 estimate reads high below 30 dB-Hz and never below
  25 dB-Hz; release 1.1 corrects it there. In both releases the mean estimate
  from 30 to 55 dB-Hz is within 0.50 dB of the true C/N0 on the bench, not
  the 0.3 dB asked, and release 1.1's configuration stays open on it
  (``signoff/pending``). Release 1.2 refines the estimate in that range
  (0.076 dB at most, run r11). Below 25 dB-Hz the bench's loops lose lock
  over a few hundred epochs, and the estimate is measured only in lock.
- The S4 estimate reads up to 15% low in strong scintillation, because the
  amplitude level is first order (``doc/s4.rst``).
- Four mutants of the general draw survive at the top of releases 1.0 and
  1.1 (the S4 power level's saturation constant, bit 10 of the C/N0
  estimate, mux 3's CLKH flag into HCLK_T and the read enable of S4 macro 9),
  with their reasons in the verification notes. The C/N0 one is proved
  equivalent on both releases (``make mutant-proofs``,
  ``tests/formal/cn0_bit10.sby``); release 1.2's estimator has no such
  adder.
- Release 1.0's partition models read up to 1.78 ns more slack than flat
  timing on ``rst_n`` and 21 ps more on ``tick`` hold, and release 1.0's and
  1.1's top models fold the top's insertion into ``rst_n``. Release 1.2's
  models of both levels are within 20 ps of flat timing or pessimistic on
  every port group (``runs/model_check_1_2.txt``,
  ``signoff/model_reasons_1_2``). The top's model reads ``rec_data[53]``
  0.011 ns short of setup in ``func_hr`` at the slow corner, 18 ps
  pessimistic against the routed top's +0.007 ns, so a chip timed on
  the model sees a miss there that the layout does not have.
- Under release 1.1's hand-off constraints two outputs of the top miss hold
  in shift at the slow corner (``runs/port_timing_1_1.txt``). Release 1.2's
  constraints keep the correlator's functional insertion in shift, and its
  top ECO makes every output hold against it (``runs/port_timing_1_2.txt``).
- The repeater plan for paths to and from the partitions found no path in r6
  and r8,
  because the west pins' buffers stand beside the partitions' pins; the long
  wires from the pins to those buffers have no repeater, and sign-off passes
  them.
- Asserting both resets while the muxes pass CLKS can give one short phase at
  the mux outputs, while every register is held in reset.

``runs/index.rst`` keeps the table of runs and a record of each run that
decided something.
