r17: the whole run of release 2.0
=================================

Run r17 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of the
main branch at commit aa0562c, beside the project so that the lock check
compares the locked files, in a build folder that started empty, with the
flow's eight threads, on 2026-12-25 from 01:09 to 02:48 UTC (exit 2). It
builds the sources that r16 left open with four changes:

- the top's outputs are timed against the chip's references (CORRELATOR,
  FABRIC) for setup as well as hold, the references' latencies are measured
  once the scenes have parasitics, and the references join the clock
  families of the clocks they stand for (commit b0fdf94,
  ``doc/constraints.rst``). In r16 the flow had measured them before any
  wire delay, 0.3 to 0.6 ns early, so its output hold checks were easier
  than the chip's;
- the clock chains are levelled from their middle and the first cell of
  each chain is sized to trim the remainder (b0fdf94, ``doc/floorplan.rst``);
- each clock mux's second NOR is a sg13g2_nor2_2 (034cde1, ``doc/top.rst``),
  which balances the hub's edges;
- the packer's entries and the S4 unit's read registers are packed arrays
  (21ed66e), so that the command's RTL reader takes them for registers. The
  reader had left both as memory cells (``u_pack.memory`` and
  ``u_s4.read_q``, listed from its own script); run r16's record names only
  the packer's.

Each change was judged first on an experiment layout of the same sources
(hub 3.221 ns least, every tree's port registers within 5.079 to 5.161 ns,
every port group met under the hand-off constraints), and a mutant run on
the changed RTL gave the same draw and survivors as r16 (25 of 30).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS trk_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  gatesim      24 of 25 items passed, 291 s
           fail pending/synth/*: nothing fails under the pending row trk_bank:gatesim:synth/*: remove the row
   OPEN  mutants      1 of 2 items passed, 678 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 434 s
   SIGNOFF FAIL trk_bank (not signed off): 28 passed; failed: gatesim; open: mutants; not applicable: frozen, rebuilt, faults, record

The lock check passed at both levels (3 of 3). The top's RTL check now
passes. Every bench run on both of the top's netlists passed from every
random start; the gatesim failure is the command asking for the pending row
to go, which commit d002c5a does. The locked bench's stream check still has
no reset or time guard (run r16's record), so a netlist whose random start
leaves ``rate_req`` and ``rec_valid`` high together at 0 ns would fail it
again. The general mutant draw stays at 25 of 30 (26 needed) with the S4
normalization survivor (``signoff/pending``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - level
     - release 1.2
     - r17
   * - setup slack, sign-off (ns)
     - trk_ant
     - +0.104
     - +0.145
   * - hold slack, sign-off (ns)
     - trk_ant
     - +0.112
     - +0.114
   * - power on the bench's workload (mW)
     - trk_ant
     - 28.89
     - 8.33
   * - setup slack, sign-off (ns)
     - trk_bank
     - +0.180
     - +0.113
   * - hold slack, sign-off (ns)
     - trk_bank
     - +0.111
     - +0.107
   * - power on the bench's workload (mW)
     - trk_bank
     - 143.44
     - 44.22
   * - synthesized cells
     - trk_ant / trk_bank
     - see run r11
     - 20,215 / 20,076

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - step
     - result
     - figures
   * - flat timing
     - pass
     - setup +0.068 ns (func_hr slow), hold +0.107 ns (fast corner, every
       mode)
   * - clock trees
     - pass
     - port registers' mean insertion 5.129 / 5.115 ns (func_hr / func_sv,
       slow); skew 0.306 ns across, 0.192 ns in each partition; largest
       mode-to-mode difference 0.045 ns
   * - insertion report
     - pass
     - every tree's port registers within 5.1 +-0.10 ns
       (``runs/insertion_report.txt``)
   * - clock hub with its delays
     - pass
     - shortest phase 3.221 ns (``u_mux_a2`` low, slow corner); r16 3.187 ns
   * - switching test, RTL and routed netlists
     - pass
     - 5 slips while the channels settle, none after the first rate change
   * - gates' enables
     - pass
     - 103 enables, least setup +0.613 ns (slow), least hold +0.479 ns (fast)
   * - port timing under the hand-off constraints
     - pass
     - every group met in every mode and corner; ``hresp`` hold 0.198 ns in
       shift at the fast corner (r16 0.047 ns), scan_out setup +0.277 ns in
       func_hr at the slow corner (r16 -0.126 ns)
       (``runs/port_timing_2_0.txt``)
   * - partition alone under its hand-off constraints
     - listed
     - setup -0.195 ns, hold -0.004 ns, within the pending row
   * - models at both levels
     - fail
     - the top's model reads 23 and 24 ps less setup slack than flat timing
       on rate_out and scan_out in func_hr at the slow corner (pessimistic;
       every output group reads 12 to 24 ps less), over the 20 ps that needs
       a listed reason; listed in ``signoff/model_reasons`` by d002c5a
   * - service power, typical corner
     - pass
     - func_sv 7.616 mW (21.8% of release 1.2's 34.881 mW), func_hr
       17.318 mW (20.3% of 85.502 mW) (``runs/service_power_2_0_r17.txt``)
   * - IR split, xprop, scan shift, equivalence, pin order, C/N0 checks,
       gating, S4 proofs, bad cases
     - pass
     -

The bench power table of r17 is ``runs/power_2_0.txt`` (func_sv 16.55 mW
and func_hr 77.58 mW at the typical corner on the bench's workload, against
42.94 and 139.07 mW for release 1.2 in ``runs/power_1_2.txt``).

At commit d002c5a
------------------

``make signoff`` ran again on the same clone at d002c5a, from 02:50 to 03:41
UTC (exit 0). The layout stages found their inputs unchanged and were not
redone; the sign-off commands and every own step ran again. ``trk_ant`` gave
SIGNOFF PASS (30 checks, its record compared with the rows written by r17),
``trk_bank`` SIGNOFF OPEN (30 passed, open: mutants), and every own step
passed, the model check among them with the two new reasons
(``runs/model_check_2_0.txt``). The release runs are in
:doc:`release_2_0`.

The pictures ``trk_ant_2_0_routed.png`` and ``trk_bank_2_0_routed.png`` are
r17's.
