Partition models of release 1.1 against flat timing
===================================================

This record derives release 1.1's model writer on the release 1.0 layouts.
Run r10 then wrote the models from the ECO partition and checked them in
every mode and corner: the check passed, every port group within 1 ps of
flat timing or pessimistic, with the three pessimistic rows of
``signoff/model_reasons_1_1`` (``model_check_1_1.txt`` is r10's table).

Release 1.0 hands off partition models that read more slack than the layout
on ``rst_n`` (0.74 to 1.78 ns) and on ``tick`` hold (21 ps). For release 1.1
the models are written by ``flow/eco/handoff_models.tcl``, which runs the
timer's model writer exactly as release 1.0 does and then moves the arcs that
it gets wrong by amounts measured in the same session. We ran both sets of
models through the model check on the 1.0 build, in every mode and corner.

Layouts and runs
----------------

Both runs read the release 1.0 layouts of run r8: the partition's
``final.odb`` (sha256 68ea6bc046f3...), ``final.v`` and its three SPEF files,
and the top's ``final.v`` with its three SPEF files. The 1.0 models were
written with ``flow/handoff_views.tcl`` and the 1.1 models with
``flow/eco/handoff_models.tcl``, nine sessions each, on 4 threads. The
model check ran its 18 timing sessions for each set as the ``model-check``
rule of ``handoff.mk`` runs them, on 4 threads, and then its compare step.
The nine models took 14 s (1.0) and 28 s (1.1), and each check about
2 minutes.

The 1.0 run reproduced every figure that ``signoff/pending`` gives for run r8,
and the timer's own model in the 1.1 sessions is byte for byte the 1.0 model.

Causes
------

``rst_n``. The constraints of both levels bound ``rst_n`` by one period with
``-ignore_clock_latency``. The timer writes the reset as a recovery arc
against ``tclk`` and folds into it the early insertion of the capturing
register (``u_rst.stage1``), so the arc reads -1.237 ns at zero slews where
the bound sees 0.498 ns of delay and recovery time. At the top the bound
ignores the latency ahead of the partition's pin, but cannot see the one
hidden in the arc, so the model reads the partition's insertion as slack:
1.735 ns at the slow corner, 1.081 ns typical and 0.724 ns fast, in each
mode.

Clock pin. The model folds the partition's insertion into every check and
clock-to-output arc and gives it separately in the clock tree path arcs
(0.414 and 1.927 ns early and late at the slow corner). The wire behind the
pin is lumped into the pin's capacitance. Since run r6 the port buffer
(``sg13g2_buf_16``) sits within 18 um of the pin, so ``tclk`` carries 2.2 fF of
wire with 0.8 ps of delay, and the clock at each partition's pin agrees with
flat timing within 0.5 ps in every mode and corner. The 48 to 66 ps of run
r7 came from the 0.39 pF that the pin carried before.

Lumped input wires. ``tick`` has 0.13 pF of wire between its pin and its
input buffer, and ``scan_in[3]`` 0.21 pF. The model puts that capacitance at
the pin, where the top's driver sees it without the wire's resistance, so
the driver reads slower than on the line (``input6388``, ``sg13g2_buf_8``:
0.162 ns against 0.143 ns flat, ``u_ant1``, slow). The data then arrives
later in the model, which is optimistic for hold and pessimistic for setup.
Per pin, ``tick`` hold read 21 ps and ``scan_in[3]`` hold 30 ps optimistic in
the 1.0 models. The group ``scan_in`` hid the second, because another bit
sets its worst hold slack.

``wr_valid`` hold. The arrival and slew at the pin agree, and the model's
table gives the partition's own arc exactly at that slew (1.0295 ns
interpolated and timed). The difference lies in the timer's early credit for
gate inputs that switch together. In the partition alone, with its own port
timing, the loader's address gates get 28 to 31 ps of it (``_31584_``,
``sg13g2_a22oi_1``). In flat timing, with the top's arrivals, they get none.
The model's early delay is then shorter, and its hold slack 24 ps smaller.

Fixes
-----

Each amount is measured in the model's own session, on the database and
SPEF that the model is written from.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - arcs
     - amount
     - reason
   * - ``rst_n`` recovery against ``tclk``
     - the early clock arrival at the register of the worst ``rst_n`` path
       under the bound, row by row at each clock slew of the table (1.735 ns
       at zero slew, slow)
     - the bound ignores clock latency, so the arc must hold delay and
       recovery time alone
   * - hold arcs of every input
     - plus the early delay of the input's own wire from the pin to its
       farthest load (``tick`` 24.9 / 22.4 / 19.8 ps and ``scan_in[3]``
       50.6 / 45.5 / 40.3 ps slow / typical / fast, under 3 ps on the other
       164)
     - the driver's excess delay on the lumped wire is, to first order, the
       wire's resistance times its far capacitance, which is less than the
       wire's own delay
   * - setup arcs of every other input, early clock-to-output arcs
     - plus and minus the early delay of the ``tclk`` wire to the port
       buffer (0.8 to 0.9 ps)
     - the same excess on the clock pin makes the clock later at the pin
       in the model

After the fix the ``rst_n`` arc reads 0.498 ns in every row at the slow
corner, the figure of the bound, and 5.828 ns in shift, where the bypassed
synchronizer leaves the reset on every flop. The script stops without
writing a model if ``rst_n`` is not bounded without clock latency, if the
arc has any other type or clock, or if the written arc falls under the
bound's figure.

Results
-------

Model minus flat slack in ns, the largest and smallest over the nine modes
and corners, for each group where either release differs from flat timing
by more than 5 ps. Every other group lies within 5 ps in both. The table per
group, mode and corner of these runs was kept in the scratch folder of the
derivation; ``model_check_1_1.txt`` now holds run r10's.

============ ===== ================= =================
group        check 1.0               1.1
============ ===== ================= =================
``rst_n``    setup +0.736 to +1.782  -0.000 to +0.001
``tick``     hold  +0.008 to +0.021  -0.015 to -0.010
``tick``     setup -0.024 to -0.009  -0.025 to -0.010
``scan_in``  setup -0.026 to -0.021  -0.026 to -0.022
``wr_valid`` hold  -0.023 to -0.001  -0.024 to -0.001
============ ===== ================= =================

With the 1.1 models no group of any mode or corner reads more than 1 ps more
slack than flat timing. A comparison pin by pin in the same sessions, over
the 281 signal pins of all four instances, gives the same. Its most
optimistic pin reads +1.4 ps (``scan_out[1]`` setup), and its most
pessimistic -34 ps (``scan_in[3]`` hold, the wire pad). With the 1.0 models
four to nine pins a mode and corner read over 20 ps optimistic.

.. code-block:: text

   handoff: trk_ant func_hr slow model, 889 tables moved, rst_n rise_constraint 0.498 ns (bound 0.498 ns, insertion 1.735 ns at u_rst.stage1$_DFF_PN0_/CLK); widest input wire scan_in[3] 0.0506 ns, clock wire 0.0008 ns, in 2 s
   func_hr  slow  rst_n       setup |    7.148    5.372  +1.775 u_ant0 listed  |    2.584    2.583  +0.001 u_ant3 pass
   func_hr  slow  tick        hold  |    0.936    0.915  +0.021 u_ant1 listed  |    0.841    0.851  -0.010 u_ant3 pass
   model_check: pass

The 1.1 check passes with ``signoff/pending``'s model rows replaced by the
three below, which are all pessimistic, now in
``signoff/model_reasons_1_1`` with run r10's figures. The 1.0 slack files fail against the
same rows with 12 misses (``rst_n`` setup in every mode and corner, ``tick``
hold at the slow corner).

Reasons to list for release 1.1
-------------------------------

.. code-block:: text

   model_scan_in_setup            the partition's model lumps the 0.21 pF of wire behind its scan_in[3] pin at the pin, so the top's driver of that bit reads slower than on the line, and the model gives 22 to 26 ps less setup slack than flat timing (0.433 against 0.457 ns in func_hr at the slow corner, 1.1 models on the layouts of run r8); the model is the pessimistic side
   model_tick_setup               the model lumps the 0.13 pF of wire behind tick at its pin in the same way, and gives 25 ps less setup slack than flat timing at the slow corner (0.744 against 0.769 ns in func_hr, 1.1 models on the layouts of run r8) and 10 to 15 ps at the others; the model is the pessimistic side
   model_wr_valid_hold            the timer's early credit for gate inputs that switch together follows the partition's own port timing in the model and the top's in flat timing, and on the loader's address gates the model gets 24 ps more of it, so it gives 24 ps less hold slack than flat timing at the slow corner (0.980 against 1.004 ns in func_hr, 1.1 models on the layouts of run r8); the model is the pessimistic side

``model_rst_n_setup`` and ``model_tick_hold`` are not needed for release
1.1.

Bad input
---------

With ``-ignore_clock_latency`` taken off the ``rst_n`` bound in a copy of
``constraints/trk_ant.sdc``, the script stops with exit 1 and writes no model:

.. code-block:: text

   Error: handoff_models.tcl, 173 handoff: rst_n is not bounded without clock latency (required 7.838099 ns at u_rst.stage1$_DFF_PN0_/RESET_B)

Not checked
-----------

- ``make handoff`` and ``make model-check`` were not run as make targets,
  because their stamps would write into the 1.0 build. Their sessions ran by
  hand with the same environment.
- The top's models were not compared with flat timing. The top's own model
  folds the top's insertion into its ``rst_n`` arc in the same way. With the
  1.1 partition models its arc against ``clkh`` reads 0.913 ns at zero slews
  in ``func_hr`` at the slow corner, where the top's bound sees 3.933 ns, so
  it reads about 3 ns too much slack at the chip. ``hresetn`` and the rate
  acknowledges are bounded the same way and were not looked at.
- The wire margin rests on a first order argument, and was confirmed only
  with the top's own drivers (``sg13g2_buf_8`` on ``tick``, ``sg13g2_buf_2``
  on ``scan_in[3]``). The clock pin's margin was not tried on a long clock
  wire, since the layout of run r7 is gone.
- The credit for inputs that switch together could favour the model on
  another layout. Here no pin reads more than 1.4 ps optimistic.
