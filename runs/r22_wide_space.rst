r22: the top's TopMetal2 straps and the space beside wide lines
================================================================

The top's GDS of the r21 sources broke the kit's TM2.bR, a least space of
5 um beside a TopMetal2 line wider than 5 um over a parallel run of more than
50 um, once, at (1957.70, 1767.29) in ``trk_bank``. The sign-off command's drc
check passed it.

Cause
-----

The rows in the 24 um strip north of the partitions reach TopMetal1 only on
short straps that end at the partitions' edge. The regular TopMetal2 pattern
(6 um straps alternating every 37.8 um from y = 30.78 um) put only its last
VSS strap, 1769.58 to 1775.58 um, across that strip, and the grid builder
then fitted a VDD strap of its own into the strip at the layer's least space
of 2 um: 1759 to 1765 um, 6 um wide and 3,915.4 um long, 4.58 um from the VSS
strap. With the same sources rebuilt on this machine, that strap was there
in the floorplan's grid. Copies of ``flow/pdn.tcl`` with the TopMetal2
offset moved, at 17 offsets from 30 to 66 um, each still gave a strap of the
builder's own in the strip, 2 to 6 um wide, and at 30, 52 and 60 um it
stood less than 5 um from a wide strap.

The kit's deck checks TM2.bR as a separation between TopMetal2 and its part
wider than 5 um, in which a line shields its own wide part. Run alone on the
top's GDS of 16477c2 (``run_drc.py --table=topmetal2``, recommended rules
on), it found no marker. The same separation with nothing taken as
shielding finds the break, seen once from each strap.

Repair
------

``flow/pdn.tcl`` adds one VDD strap of the full width across the strip,
centred 6 um above the partitions' edge (1755 to 1761 um): 8.58 um from the
VSS strap and 17.22 um from the last regular VDD strap (e9a8099). The grid
builder then adds nothing; VDD and VSS have 24 straps each, all 6 um wide
and across the whole width (``doc/integration.rst``, Power). The partition's
grid is unchanged, and so is its layout.

``signoff/wide_space.drc`` checks TM2.bR, M1.e, M1.f and M2.e to M5.f with
the kit's values and without shielding. The sign-off command runs it as an
own deck in each level's drc check, and ``make wide-space`` and CI run it on
both GDS. On the top's GDS of 16477c2 it finds TM2.bR twice (the break from
each strap) and nothing else; ``make wide-space-bad`` requires it to find
TM2.bR twice and M2.e once on a small layout written by
``tests/cases/wide_space_bad.rb``, and nothing at the pairs there that come
up to the rules (d9f1c7e).

Run
---

Run r22 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of main at
commit d9f1c7e, in a build folder that held the stages of the same sources,
from 11:17 UTC. The partition's final DEF is r21's (sha256 cbfd4be9...), and
the top was laid out again from its floorplan.

.. code-block:: text

   PASS  drc          4 of 4 items passed, 725 s (trk_ant; own/wide_space: 11 rules ran)
   SIGNOFF PASS trk_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN trk_bank (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - figure
     - level
     - r21
     - r22
   * - setup / hold slack at sign-off (ns)
     - trk_bank
     - +0.124 / +0.107
     - +0.103 / +0.100
   * - setup / hold slack at sign-off (ns)
     - trk_ant
     - +0.145 / +0.114
     - +0.145 / +0.114
   * - slack after the tree, func_hr slow (ns)
     - trk_bank
     - -0.26
     - -0.43 (``u_wrbus.wr_data[3]``)
   * - slack at placement, func_hr slow (ns)
     - trk_bank
     - -0.25
     - -0.26 (``u_s4.read_q[59]``)
   * - cell area (um2) / wire length (um)
     - trk_bank
     - 426,351 / 2,505,920
     - 433,495 / 2,537,450
   * - sign-off power on the bench's workload (mW)
     - trk_bank
     - 41.48
     - 41.62
   * - space beside wide lines (own deck)
     - both
     - TM2.bR 2 at the top (not run in r21)
     - no marker

Own checks
----------

Every own step of ``make signoff`` ran in r22 and passed.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - step
     - result
     - figures
   * - flat timing
     - pass
     - setup +0.097 ns (func_hr slow), hold +0.098 ns (fast corner, every
       mode)
   * - clock trees and insertion report
     - pass
     - port registers' mean insertion 5.143 / 5.145 ns (func_hr / func_sv,
       slow) over 880; every tree's mean within 5.107 to 5.179 ns; skew
       0.662 ns across in func_hr (0.694 ns in func_sv; limit 0.8 ns, from
       ``u_seq.u_sync_fmt.stage1`` at 5.729 ns), 0.192 to 0.193 ns in each
       partition; largest mode-to-mode difference 0.021 ns
       (``runs/insertion_report.txt``)
   * - clock hub with its delays
     - pass
     - shortest phase 3.223 ns (``u_mux_t`` high, slow corner)
   * - switching test, RTL and routed netlists
     - pass
     - 5 slips while the channels settle
   * - gates' enables
     - pass
     - 103 enables, least setup +0.213 ns (slow), least hold +0.479 ns (fast)
   * - port timing under the hand-off constraints
     - pass
     - every group met; ``ahb_out`` hold 0.206 ns at ``hreadyout``
       (``runs/port_timing_r22.txt``)
   * - partition alone under its hand-off constraints
     - listed
     - within the pending row (the partition's layout is unchanged)
   * - models at both levels
     - pass
     - four listed reasons not needed by this run, among them the top's
       ``scan_in`` hold, which reads 10 to 14 ps here
       (``runs/model_check_r22.txt``)
   * - service power, typical corner
     - pass
     - func_sv 7.889 mW (22.6% of release 1.2's 34.881 mW), func_hr
       17.878 mW (20.9% of 85.502 mW) (``runs/service_power_r22.txt``)
   * - space beside wide lines, bad case
     - pass
     - TM2.bR 2 and M2.e 1 on the bad layout, nothing else
   * - unit benches, S4 survivor and normalization proof
     - pass
     -
   * - IR split, four-state, scan shift, equivalence, pin order, C/N0
       checks, bad cases
     - pass
     -

The bench power table of r22 is ``runs/power_r22.txt`` (func_sv 16.83 mW
and func_hr 78.34 mW at the typical corner on the bench's workload, against
16.75 and 78.16 mW in r21). The service power is 0.073 mW (func_sv) and
0.125 mW (func_hr) above r21's, nearly all of it in the top's clock tree above its
gates (2.149 against 2.076 mW and 4.252 against 4.127 mW);
``runs/service_power_r22.txt`` gives it by unit. The whole run took 105
minutes, with the partition's layout reused. The picture
``trk_bank_r22_routed.png`` is r22's.
