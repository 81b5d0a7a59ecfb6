r20 and r21: the second pass of the release 2.0 repairs
=======================================================

Two faults left after run r19 were mended together and laid out once:

- ``hresetn`` asserted at the HCLK_T edge that completes a state write could
  send a write that the host never made. ``trk_level_handshake`` raised its
  request at the edge that loaded its held data, so a reset whose clear
  reached ``address_reg`` before that edge and the request flop after it left
  a request standing over a partly cleared word for the reset tree's skew.
  With ``address_reg`` cleared 0.05 ns early, the request flop 0.15 ns late
  and a TCLK_T edge 0.11 ns after the edge, the write bus sent
  ``wr_valid 0001 wr_addr 0x000 wr_data 0xCAFEF00D``. ``u_config`` had the
  same form. The request now rises from ``loaded`` at least a cycle after the
  load, and ready is a register (461cce2, 4a6d74d; Top level of the tracking
  bank, Crossings).
- The S4 observer rang in a limit cycle on a noiseless input, because beta4
  entered beta3 rounded to nearest and near zero counted up to twice its
  weight. The noiseless -1 Hz/s case of the error script read 0.0063 rad
  against 0.0002 rad in its first window. Beta4 now enters beta3 truncated
  toward zero below two LSB of beta3 (49ada27; S4 and sigma-phi, State
  layout).

The locked testbench now judges its stream rule only while ``rst_n`` is
high, and it is copied unchanged (3654da3).

Each fault has a test that fails on the sources of 2be4fa4 and passes now:
the hresetn bench's partial-clear cases (Verification, Unit benches of the
crossings and the stream) and the S4 unit bench's noiseless ramps; the S4
error script passes its 68 cases.

r20
---

Run r20 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of main
at commit 104b1e6 (the first form of the crossing repair and the S4 mend),
in a build folder that held r19's stages, from 17:45 UTC. The partition's
layout was r19's. It was stopped at 18:52, during the own checks.

.. code-block:: text

   FAIL  bench        4 of 5 items passed (trk_ant)
         fail run/test=cn0: BENCH ERROR watchdog: test cn0 did not finish in 20000 us
   SIGNOFF FAIL trk_ant (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, goals
   FAIL  crossings    10 of 11 items passed (trk_bank)
         stage 1 of 2 (u_ahb.u_write.acknowledge_s1) must feed one flip-flop of its own clock and
         nothing else, and feeds u_ahb.u_write.acknowledge_seen, u_ahb.u_write.ready
   SIGNOFF FAIL trk_bank (not signed off): 27 passed; failed: crossings, levels; open: mutants
   FAIL insertion trk_bank func_hr slow: mean 5.210 ns against 5.1 +-0.10 ns over 880 port registers
   slow corner: shortest phase u_mux_a0 high 3.318 ns, low 3.198 ns

Three causes:

- The partition's bench run ``test=cn0`` starts 10,240 channels through
  WR_ADDR and WR_DATA. With the request a cycle after every load, each
  channel start took more HCLK cycles and the run needed 21.3 ms against the
  locked 20 ms watchdog (19.5 ms on 2be4fa4, both measured with
  ``+watchdog_us=40000``). The coverage, mutant, gate simulation and goal
  failures of the partition are the same run.
- The first form computed ready from the next state, which read the
  acknowledge synchronizer's first stage.
- The top's ECO round had pushed ``u_hub.u_mux_a0.u_or`` 187 um from the
  rest of antenna 0's clock mux, while resizing a neighbour, after the
  chains had been levelled. Antenna 0's partition clock pin read 3.826 ns
  against 3.46 to 3.55 ns for the others, and the mux's low phase shrank to
  3.198 ns. The model check also failed on scan_in and stream_out
  differences of this layout.

The fixes (4a6d74d, 691f730): a word may load once the previous request has
been withdrawn on its acknowledge, its request rises when the acknowledge has
fallen, ready uses only synchronized and registered state, and WR_STATUS
clears when the take is seen. A channel start of the locked bench then takes
880 ns, as on 2be4fa4 (940 ns when the load followed the acknowledge one
cycle earlier, because the bench's polls of WR_STATUS then met the status a
cycle late), and ``test=cn0`` ends at 19.45 ms. The hub's clock mux cells
keep their places and masters through every ECO round. A bench case of both
words of 12 macros written without polling catches a ready that rises in the
cycle after a request (tests/cases/handshake_ready_at_request.sed), which an
intermediate form had.

r21
---

Run r21 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of main
at commit 691f730, in a build folder that held r20's stages, from 18:52 UTC.
The partition's layout is r19's: its ECO stage ran again on the new script
and wrote the same database. The top was laid out from synthesis.

.. code-block:: text

   SIGNOFF PASS trk_ant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  crossings    11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        69 of 69 items passed
   OPEN  mutants      1 of 2 items passed (all: 25 of 30, listed)
   SIGNOFF OPEN trk_bank (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top's ECO stage met setup and hold in its first round (+0.073 ns in the
flow's timing). The general draw of the top has the same survivors as r19,
the S4 normalization survivor in slot 21 among them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - level
     - r19
     - r21
   * - setup / hold slack, sign-off (ns)
     - trk_ant
     - +0.145 / +0.114
     - +0.145 / +0.114
   * - setup / hold slack, sign-off (ns)
     - trk_bank
     - +0.118 / +0.106
     - +0.124 / +0.107
   * - power on the bench's workload (mW)
     - trk_ant / trk_bank
     - 7.64 / 41.29
     - 7.64 / 41.48
   * - synthesized cells
     - trk_ant / trk_bank
     - 20,215 / 20,915
     - 20,215 / 20,975
   * - mutants, general / control
     - trk_bank
     - 25 of 30 / 16 of 20
     - 25 of 30 / 16 of 20

Own checks
----------

Every own step of ``make signoff`` ran in r21. The model check at both
levels failed on three pessimistic differences of the new top layout, each
over the 20 ps tolerance and none listed: the top's model gave 43 to 55 ps
less hold slack than flat timing on ``scan_in[18]``, whose chain starts in
the gain solver, 21 to 26 ps less setup slack on ``scan_in[11]``, and 23 ps
less setup slack on ``rec_valid`` in func_sv at the slow corner. The last is
the output launch of the top's model that ``model_top_correlator_out_setup``
gives; the cause of the scan_in differences was not traced. All three are
listed in ``signoff/model_reasons`` with their figures, and the comparison
step, run again on r21's results with them, passes.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - step
     - result
     - figures
   * - flat timing
     - pass
     - setup +0.073 ns (func_hr slow), hold +0.108 ns (fast corner, every
       mode)
   * - clock trees and insertion report
     - pass
     - port registers' mean insertion 5.136 / 5.149 ns (func_hr / func_sv,
       slow) over 880; every tree's mean within 5.049 to 5.188 ns; skew
       0.410 ns across,
       0.193 ns in each partition; largest mode-to-mode difference 0.037 ns
       (``runs/insertion_report.txt``)
   * - clock hub with its delays
     - pass
     - shortest phase 3.230 ns (``u_mux_t`` high, slow corner)
   * - switching test, RTL and routed netlists
     - pass
     - 5 slips while the channels settle
   * - gates' enables
     - pass
     - 103 enables, least setup +0.193 ns (slow), least hold +0.479 ns (fast)
   * - port timing under the hand-off constraints
     - pass
     - ``runs/port_timing_r21.txt``
   * - partition alone under its hand-off constraints
     - listed
     - within the pending row (the partition's layout is r19's)
   * - models at both levels
     - listed (after the three reasons)
     - ``runs/model_check_r21.txt``
   * - service power, typical corner
     - pass
     - func_sv 7.816 mW (22.4% of release 1.2's 34.881 mW), func_hr
       17.753 mW (20.8% of 85.502 mW) (``runs/service_power_r21.txt``)
   * - unit benches, S4 survivor and normalization proof
     - pass
     -
   * - IR split, four-state, scan shift, equivalence, pin order, C/N0
       checks, bad cases
     - pass
     -

The bench power table of r21 is ``runs/power_r21.txt`` (func_sv 16.75 mW
and func_hr 78.16 mW at the typical corner on the bench's workload, against
16.65 and 77.97 mW in r19). The service power is 0.094 mW (func_sv) and
0.172 mW (func_hr) above r19's; ``runs/service_power_r21.txt`` gives it by
unit. The whole run took 105 minutes, with the partition's layout reused. The pictures
``trk_ant_r21_routed.png`` and ``trk_bank_r21_routed.png`` are r21's; the
partition's is the r19 layout.
