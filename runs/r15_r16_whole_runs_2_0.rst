r15 and r16: whole runs of the release 2.0 sources
==================================================

Runs r15 and r16 are ``make signoff SIGNOFF_ARGS=--record`` on clean clones
of the main branch on 2026-12-24, each in a build folder of its own that
started empty, with the flow's eight threads. Neither gave SIGNOFF PASS at
the top, so release 2.0 is not stated. The lock check had no lock to compare
in the clones; ``signoff lock`` in the project passes.

r15, commit 65bed92
-------------------

Started at 21:09 UTC and stopped at 22:05, when the partition's sign-off had
failed and the top's had found two more faults:

- ``trk_ant`` electrical: ``max_cap7898/X`` drove 303.9 fF against 300 fF
  at the slow corner in every mode. The ECO stage's area recovery had sized
  that buffer from ``sg13g2_buf_2`` down to ``sg13g2_buf_1``, and its scan
  wire to ``u_store.read_data[1][21]`` was routed again longer than the
  recovery saw it.
- ``trk_bank`` clocks: ``u_s4.read_q[0][2][0]`` saw 171.5 ps of clock slew at
  the typical corner against 150 ps, from a leaf buffer (``sg13g2_buf_1``)
  186 um away that drove it alone.
- ``trk_bank`` gatesim: every bench run on the synthesized netlist from the
  second random start failed at once (below).
- ``trk_bank`` rtl: the command's check stopped before comparing (below).

The own steps that ran before the stop passed, the clock hub among them
(shortest phase 3.217 ns at the slow corner).

Commit b202063 added a design repair round after the partition's area
recovery while a pin is over its capacitance limit, and a clock buffer sizing
step in the ECO stage. The sizing step, run alone on r15's routed top, takes
the three leaf buffers whose sinks read over 0.22 ns of slew at the slow
corner one size up (``clkbuf_leaf_24__00573_`` among them). On r16's layout it
found nothing to size.

r16, commit b202063
-------------------

Started at 22:06 UTC. Sign-off verdicts:

.. code-block:: text

   SIGNOFF PASS trk_ant: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   ERROR rtl          0 of 1 items passed, 88 s
   OPEN  gatesim      12 of 24 items passed, 261 s
   OPEN  mutants      1 of 2 items passed, 408 s
   SIGNOFF FAIL trk_bank (not signed off): 26 passed; failed: rtl; open: mutants, gatesim; not applicable: lock, frozen, rebuilt, faults, record

The partition's capacitance round found one pin over its limit after the
recovery and mended it in one round (10 nets routed again). The sign-off
figures, with release 1.2's (run r11) beside them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - level
     - release 1.2
     - r16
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
     - +0.107
   * - hold slack, sign-off (ns)
     - trk_bank
     - +0.111
     - +0.087
   * - power on the bench's workload (mW)
     - trk_bank
     - 143.44
     - 44.61
   * - synthesized cells
     - trk_ant / trk_bank
     - see run r11
     - 20,215 / 20,053

The command's power figure reads the bench's workload, whose epochs are
1,000 cycles, so it says little about a station; the service power below is
the release's measure.

The top's three open or failed checks:

- gatesim: all twelve runs on the synthesized netlist from the second random
  start fail on the locked bench's check that no stream beat is newly offered
  during a rate change. Built again on a copy of the bench that prints the
  time, the check fired at 0.000 ns, before the resets' first falling edge at
  0.6 ns: it has no reset or time guard, unlike the bench's AHB and
  ``rate_req`` checks, and judges ``rate_req`` and ``rec_valid`` as the random
  start leaves them. The same runs pass from the first and third random
  starts and from all ones, and the routed netlist passes from every start.
  Listed with its reason, for the lock's bench to guard the check.
- mutants: 25 of 30 (26 needed), the survivor in the S4 normalization of run
  r14, listed.
- rtl: the command's SystemVerilog reader leaves the packer's four-entry
  buffer, an array whose entries load through a clock gate each, as a
  memory cell that no Liberty file holds, and its fallback reader rejects
  the loop package. The partition's FIFO, whose gated entries also have a
  reset, is read as registers and passes the same check. Listed as a fault of the command's reader; the
  equivalence proofs of both final netlists (``make equiv``) pass.

Own checks of r16:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - step
     - result
     - figures
   * - flat timing
     - pass
     - setup +0.097 ns (func_hr slow), hold +0.087 ns (shift fast)
   * - clock trees
     - pass
     - mean insertion at the 879 port registers 5.146 / 5.129 ns (func_hr /
       func_sv, slow); skew within the limits
   * - insertion report
     - fail
     - ``u_ant3``'s port registers at 5.202 ns in func_hr at the slow
       corner, against 5.1 +-0.10 ns
   * - clock hub with its delays
     - fail
     - shortest high phase 3.187 ns (``u_mux_a0``) and 3.198 ns
       (``u_mux_a1``) at the slow corner; typical and fast meet
   * - switching test
     - pass on RTL and the routed netlists
     - five slip flags, all before the first rate change; the report fails
       on the hub's slow corner
   * - port timing under the hand-off constraints
     - 1 miss
     - ``scan_out[16]`` setup -0.126 ns in func_hr at the slow corner;
       ``hresp`` hold +0.047 ns in shift and +0.052 ns in the functional
       modes at the fast corner
   * - models at both levels
     - pass
     - with the pessimistic differences of ``signoff/model_reasons``
   * - partition alone under its hand-off constraints
     - listed misses
     - setup -0.195 ns (``dump_valid``), hold -0.004 ns
   * - service power (typical corner)
     - pass
     - 7.790 mW in func_sv (22.3% of release 1.2's 34.881 mW, at most 50%),
       17.673 mW in func_hr (20.7% of 85.502 mW); slow corner 6.489 and
       14.582 mW (``runs/service_power_2_0_r16.txt``)
   * - IR split, xprop, scan shift through every chain, equivalence, pin
       order, the model check's bad case, power report, C/N0 checks, gates'
       checker and report, S4 proof and survivor check, every bad case
     - pass
     - no step of these reported a failure in the run's log

Every figure of the sign-off runs went into ``runs/signoff.csv`` under
``trk_ant`` and ``trk_bank``, in place of release 1.0's rows, which stay in
its record commit.

What follows
------------

The misses of r16 are each in ``signoff/pending`` with their figures. The
hub's edge balance, the insertion of the partitions after the ECO's
repairs and the setup of the top's outputs under the chip's references are
not yet repaired in the flow, and the packer's buffer could be written as registers that the
command reads. ``signoff run signoff/trk_ant.toml --release`` on r16's build
(22:45 to 23:15 UTC, ``-j 3``) gave SIGNOFF PASS (29 passed; not
applicable: lock, frozen, rebuilt, levels, faults). No release run of the top
was made, since the top did not pass.
