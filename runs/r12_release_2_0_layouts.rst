r12: release 2.0, gated RTL to routed layouts and service power
================================================================

Run r12 is the development build of release 2.0 on 2026-12-24, from 14:59 to
17:30 UTC, in one build folder with the flow's eight threads, and the service
power measurement of releases 1.2 and 2.0. It is not a whole ``make signoff``
and signs nothing off.

Sources
-------

The sources were first folded to release 1.2's function (commit 4201fff).
The flow on those sources, before any gate, met at both levels (partition
+0.102 ns, top +0.132 ns in ``func_hr`` at the slow corner on the final
databases) and CI passed on a clean clone (13 steps). The clock gates of the
plan then went into the RTL (commit 8a7c699). On the gated RTL the locked
bench passes, the sign-off command's mutant check catches 26 of 30 and 15 of
20, coverage is 98.6% of lines and 96.9% of branches, and the gates'
checker (``make gating-check``) finds every gate's pulses as the plan gives
them in every run of the bench's list.

Service power
-------------

Release 1.2 was measured on the routed netlists of run r11, a clean clone of
its commit. The harness's six windows passed on them (the scoreboard checked
every output) in 24 minutes, every pin of the netlists but 161 took its
activity from the windows (99.97%, register clock pins 99.80%), and the
instances added up to the timer's total in every window.

Release 2.0 was measured the same way on the routed netlists of the last
layout below (commit 35c6eb7), with every window passing and the same
annotation. At the typical corner, in mW (``runs/service_power_1_2.txt``,
``runs/service_power_2_0_r12.txt``):

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - mode
     - release
     - clock network
     - registers
     - logic
     - macros
     - leakage
     - total
   * - ``func_sv``
     - 1.2
     - 15.68
     - 18.80
     - 0.12
     - 0.25
     - 0.03
     - 34.88
   * - ``func_sv``
     - 2.0
     - 4.54
     - 2.71
     - 0.11
     - 0.25
     - 0.03
     - 7.64
   * - ``func_hr``
     - 1.2
     - 38.28
     - 46.30
     - 0.25
     - 0.64
     - 0.03
     - 85.50
   * - ``func_hr``
     - 2.0
     - 10.39
     - 6.14
     - 0.25
     - 0.64
     - 0.03
     - 17.45

Survey is 21.9% of release 1.2's (target at most 50%) and high rate 20.4%
(target no higher), and ``scripts/check_service_power.py`` passes both. By
unit, summed over the four partitions, in ``func_sv`` at the typical corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - unit
     - release 1.2
     - release 2.0
   * - record FIFO
     - 15.66
     - 0.63
   * - state store
     - 3.56
     - 0.32
   * - dispatch
     - 3.13
     - 0.49
   * - S4 unit
     - 2.85
     - 0.07
   * - clock trunks shared by units, partitions
     - 2.14
     - 1.29
   * - clock trunks shared by units, top
     - 1.81
     - 1.31
   * - packer
     - 1.39
     - 0.04
   * - write loader (not gated)
     - 1.25
     - 1.25
   * - partition's own registers (NCO words)
     - 0.59
     - 0.03
   * - AHB slave (not gated)
     - 0.53
     - 0.54
   * - link merge
     - 0.33
     - 0.12
   * - gain solver
     - 0.27
     - 0.13

What stays is mostly the trunks of the trees, the write loader and the AHB
slave, which the plan leaves ungated.

The sign-off command's own power figure, on the bench's workload, was not
run on release 2.0.

Layouts
-------

Each row is the flow on the gated RTL through the final stage, with what
changed from the row before. Slacks are the flow's own report of the final
database in ``func_hr`` at the slow corner, and flat timing where it was run.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - layout
     - partition (ns)
     - top (ns)
     - note
   * - gates placed where the placer left them, no clones
     - +0.014
     - +0.020 (flat +0.088)
     - the FIFO entries' registers span up to 1,045 um, a gate stands up to
       400 um from its registers' centre, the S4 datapath's 1,322 registers
       span 3,886 um under one gate
   * - gates at their registers' centre, cloned in bands of equal count
       above 400 um (partition) and 600 um (top)
     - +0.086
     - -0.061
     - the outer bands still spanned 1,700 um
   * - cloned by halving at the median until each part spans less
     - not reported
     - flat -0.120
     - S4 multiplier stage: launch and capture below different clones, 0.67
       ns apart before pessimism removal
   * - enables forced open in reset for the engine and beat gates too, S4
       read registers on gates of their own, top limit 1,300 um
     - +0.079
     - -0.250 (flat -0.250)
     -
   * - the same with the tree's skew bounded at 0.2 ns
     - +0.079
     - -0.467
     -
   * - no clone at the top, skew bounded at 0.2 ns
     - +0.079
     - stopped at global route (-0.534)
     - the flow's gate there is -0.4 ns
   * - no clone at the top, no skew on purpose (a scratch copy)
     - not reported
     - stopped at global route (-0.633)
     -
   * - no clone at the top, the top's placement repaired with 0.4 ns of
       setup margin
     - +0.079
     - -0.460
     -
   * - no clone at the top, tree as the builder makes it (commit 798d2bd)
     - +0.079
     - -0.440 (flat -0.440)
     - TNS -11.99 ns; insertion at the port registers 5.159 ns (``func_hr``)
       and 5.143 ns (``func_sv``), mode difference 0.020 ns; the
       partition's equivalence proof stopped undecided, with the 44 copies
       of gates left without a partner
   * - no copies of our own, the tree builder allowed to copy gates
     - +0.048
     - -0.517
     - both equivalence proofs pass; the builder copied no gate
   * - the same with the link corridor above each macro block kept clear
       of logic (commit 35c6eb7)
     - +0.048
     - -0.135 (TNS -0.21)
     - two endpoints; the S4 multiplier stage meets; both equivalence
       proofs pass; insertion at the port registers 5.148 ns and 5.129 ns,
       mode difference 0.056 ns
   * - the same with the top's scan chains reordered so that no chain ends
       on a synchronizer's first stage (this commit's flow)
     - +0.048
     - -0.193 (TNS -0.54)
     - six endpoints, all on the S4 unit's phase exponent; CI's floorplan
       check had found chain 16 ending on ``u_seq.u_sync_cor.stage1``

A scratch copy with the corridor kept clear and the copies of our own read
-0.134 ns at the top, which first showed the corridor as the cause. Side runs
in a scratch copy also gave -0.314 ns at the top with one S4 gate and
no read gates, -0.117 ns with that and the skew bounded (both at six
threads), and -0.423 ns without the partition's clones. The top's final slack
moved by up to 0.4 ns between layouts that differ in a few cells of the RTL,
so no one of these changes is shown to cause or cure the miss.

Diagnosis
---------

Every failing path at the top in ``func_hr`` at the slow corner is the S4
multiplier's first stage, from the operand registers ``u_s4.mult2_a`` and
``u_s4.mult2_b`` to ``u_s4.u_mult2.low_q`` and ``high_q``: about 5.6 ns of
logic against 6.1 ns, with single cells of 0.7 to 1.2 ns on long wires. In
the layout of commit 798d2bd its cells spread over about 300 um around (2,720, 330) um,
where global routing finds the horizontal congestion of the top (usage 32 to
36 on 21 to 26 tracks), in the corridor above the upper row of S4 macros,
which the packer's gated trees and the partitions' link also cross. The
partition's flow was within its stage figures in every layout.

The sign-off command's slack check alone (``--only slack``) on the layout
of commit 35c6eb7 reads the partition at +0.066 ns setup and +0.114 ns hold, and the
top at -0.077 ns setup and +0.102 ns hold.

In the layout of commit 35c6eb7 the two missing endpoints are the S4 unit's intensity
exponent (``u_s4.asum_e_q`` to ``u_s4.asum_e_n_q``, -0.135 ns, about 5.7 ns
of small cells) and the link merge's gap count (-0.07 ns).

``make gate-report`` on that layout lists the 23 gates of the RTL in the
partition and 11 at the top; the tree builder copied none. The state store's
read gate serves 250 registers beside four macros 1,680 um apart, whose
centre falls inside the macro column, so the legalizer left the gate 686 um
from it; a gate for each macro, as the S4 read registers have at the top,
would keep each tree short. The S4 datapath's gate serves 1,130 registers
over 1,336 um. The 103 gates' enables meet setup and hold in every mode and
corner flat (least setup +0.414 ns at the packer's beat gate in ``func_hr``
at the slow corner, least hold +0.489 ns at the fast corner), and flat
timing reads -0.135 ns setup and +0.102 ns hold (shift, fast corner).

Left open
---------

- The top misses setup by 0.193 ns on six endpoints of the S4 unit's
  exponent logic, listed in ``signoff/pending``; the miss moves between the
  phase and intensity exponents from layout to layout, so the next step is
  that logic's own timing, then an ECO on the routed top.
- The state store's read registers would take a gate for each macro.
- The sign-off command, the whole ``make signoff`` and the hand-off were not
  run on release 2.0's layouts.
- Release 1.2's rebuild from its commit (``make rebuild-release
  RELEASE=1.2``) ran beside this work; its result is in its own record.
