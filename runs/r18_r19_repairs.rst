r18 and r19: the repairs of release 2.0, laid out and signed off again
=====================================================================

Three faults of the release 2.0 RTL were mended together and laid out once:

- The S4 unit's capture set omega from one difference of two record phases,
  each with the discriminator's noise, so the trend left +-2 cycles within a
  few blocks on many quiet channels and the observer never pulled in
  (sigma-phi about 7.3 rad in every window). The capture now fits the trend
  over a doubling baseline in the first six blocks (commits 242d497 to
  1fdd38f; S4 unit and gain solver, Start and settling).
- A stream beat that waited when ``hold`` rose stayed offered through the
  whole rate change. The packer now withdraws it and offers the same beat
  again after ``hold`` falls (ac38b9b).
- ``hresetn`` alone could issue a state write that the host never made: the
  write crossing's valid was formed from two flops that ``hresetn`` clears
  asynchronously, and the write bus, which ``hresetn`` does not clear, could
  take the pulse between the two clears. The crossings that feed the tracking
  logic are now four-phase handshakes whose destination side is cleared only
  with both resets, the tracking copies return synchronously, and the takes
  towards the slave are built from registers that ``rst_n`` clears to zero
  (481ea72; Top level of the tracking bank, Crossings).

Each has a test that fails on the sources of b8adb08 and passes now
(Verification, Unit benches of the crossings and the stream).

r18
---

Run r18 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of main
at commit 0abb1c9, beside the project, in an empty build folder, with the
flow's eight threads, on 2026-12-25 from 12:27 UTC. It was stopped at 13:30,
after both sign-off runs, during the own checks.

.. code-block:: text

   SIGNOFF PASS trk_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  slack   setup/func_hr/slow_1p08V_125C: -0.11425 ns (at least 0),
                 u_s4.mult2_b[6]$_DFFE_PP_/Q to u_s4.u_mult2.low_q[28]$_DFF_P_/D; 8 of 6759 endpoints miss
   FAIL  gatesim synth/test=*: fails from seed2: BENCH ERROR a stream beat was newly offered during a rate change
   OPEN  mutants all: 25 of 30 caught (26 needed)
   SIGNOFF FAIL trk_bank (not signed off)

Every other check of the top passed, the crossings (11 of 11) and the RTL
check (7 of 7) among them.

The top's ECO stage had reached -0.029 ns in its first round and then lost
slack in each further one (-0.054 ns, -0.212 ns). The third round's reroute
around the S4 strip's congestion gave one multiplier operand (``mult2_b[6]``)
a 1.15 ns slew on 0.36 pF, and the stage kept the last round. Run again on
r18's routed top, later rounds of repair_timing gained nothing: every step
was taken back, yet the trial moves ripped the wires of about a thousand
nets, and the reroute lost 0.02 ns. The remaining misses were the low sum
bits 28 and 29 of the S4 multiplier's second stage (-0.029 ns), whose own
launched paths have 4.2 ns to spare and whose hold slack is 0.43 ns at the
fast corner. The ECO stage now keeps the best round and delays such a
register's clock by one buffer (commit d6c61cb; Floorplan note, ECO stage);
on r18's routed top it ended at +0.065 ns.

The synthesized top's gate simulation fails from one random start in every
run of the list: the locked bench's stream check has no reset guard and
counts the first cycle, in which that start has ``rate_req`` high and
``rec_valid`` rising before the reset reaches the packer. Every run passes
from the other starts, and the final netlist passes from every start. The
row ``trk_bank:gatesim:synth/*`` lists it (8308df1).

r19
---

Run r19 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of main
at commit d6c61cb, in a build folder that held r18's stages, from 13:13 UTC.
The synthesis, placement, tree and routing of both levels found their inputs
unchanged and were not redone; the ECO stage, the final stage, the views, the
sign-off commands and every own step ran again. The top's sign-off was
stopped and run again at commit 8308df1, which adds only the gate simulation
row to the pending list.

.. code-block:: text

   SIGNOFF PASS trk_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        69 of 69 items passed
   OPEN  gatesim      12 of 24 items passed (synth/* from seed2, listed)
   OPEN  mutants      1 of 2 items passed (all: 25 of 30, listed)
   SIGNOFF OPEN trk_bank (not signed off): 28 passed; open: mutants, gatesim; not applicable: frozen, rebuilt, faults, record

The top's ECO stage ended after its second round, in which the clock of
``u_s4.u_mult2.low_q[28]`` and ``low_q[29]`` was delayed by one
sg13g2_buf_1 (-0.029 ns to +0.065 ns in the flow's timing).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - level
     - release 2.0 (r17)
     - r19
   * - setup / hold slack, sign-off (ns)
     - trk_ant
     - +0.145 / +0.114
     - +0.145 / +0.114
   * - setup / hold slack, sign-off (ns)
     - trk_bank
     - +0.113 / +0.107
     - +0.118 / +0.106
   * - power on the bench's workload (mW)
     - trk_ant / trk_bank
     - 8.33 / 44.22
     - 7.64 / 41.29
   * - synthesized cells
     - trk_ant / trk_bank
     - 20,215 / 20,076
     - 20,215 / 20,915
   * - mutants, general / control
     - trk_bank
     - 25 of 30 / 16 of 20
     - 25 of 30 / 16 of 20

The partition's layout is r18's: its ECO stage ran again on the new script
and wrote the same database, so its final stage was not redone. The general
draw of the top still has the S4 normalization survivor, now in slot 21.

Own checks
----------

Every own step of ``make signoff`` ran in r19. Three ended in failure, each
mended and run again on the same build at commit fa94265: the top's sign-off,
stopped as above; the partition's hand-off timing check, which parsed the
pending list's rows as Tcl lists and stopped on the new row's quoted excerpt
(8198575 reads the first word only); and the clock gates' checker, whose
condition for the packer's beat gate still read ``rec_valid`` where the
stream register now keeps a withdrawn beat in ``held`` (one error in
``test=rate``, fa94265).

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - step
     - result
     - figures
   * - flat timing
     - pass
     - setup +0.065 ns (func_hr slow), hold +0.107 ns (fast corner, every
       mode)
   * - clock trees and insertion report
     - pass
     - port registers' mean insertion 5.106 / 5.103 ns (func_hr / func_sv,
       slow) over 880; every tree within 5.038 to 5.141 ns; skew 0.399 ns
       across, 0.192 ns in each partition; largest mode-to-mode difference
       0.018 ns (``runs/insertion_report.txt``)
   * - clock hub with its delays
     - pass
     - shortest phase 3.226 ns (``u_mux_a3`` low, slow corner)
   * - switching test, RTL and routed netlists
     - pass
     - 5 slips while the channels settle
   * - gates' enables
     - pass
     - 103 enables, least setup +0.238 ns (slow), least hold +0.479 ns (fast)
   * - gates' checker on the RTL
     - pass (after fa94265)
     - every one of the 103 gates checked and pulsed over the run list
   * - port timing under the hand-off constraints
     - pass
     - every group met in every mode and corner; ``hresp`` hold 0.215 ns
       (``runs/port_timing_r19.txt``)
   * - partition alone under its hand-off constraints
     - listed (after 8198575)
     - setup -0.195 ns, hold -0.004 ns, within the pending row
   * - models at both levels
     - pass
     - ``runs/model_check_r19.txt``; five listed reasons of release 2.0 are
       no longer needed by this layout
   * - service power, typical corner
     - pass
     - func_sv 7.722 mW (22.1% of release 1.2's 34.881 mW), func_hr
       17.581 mW (20.6% of 85.502 mW) (``runs/service_power_r19.txt``)
   * - unit benches, S4 survivor and normalization proof
     - pass
     -
   * - IR split, four-state, scan shift, equivalence, pin order, C/N0
       checks, bad cases
     - pass
     -

The bench power table of r19 is ``runs/power_r19.txt`` (func_sv 16.65 mW
and func_hr 77.97 mW at the typical corner on the bench's workload, against
16.55 and 77.58 mW in r17). The service power is 0.106 mW (func_sv) and
0.263 mW (func_hr) above release 2.0's; the table gives it by unit.

The pictures ``trk_ant_r19_routed.png`` and ``trk_bank_r19_routed.png`` are
r19's.
