r7: model check of the partition's timing models
=================================================

The chip's hand-off gives the partition's timing models, one per mode and
corner, and sign-off never compares them with the layout that they stand
for. This run timed the routed top twice in every mode and corner on
2026-12-23, once with the four partitions as their models and once flat,
with the partition's own netlist and parasitics under each instance
(``make model-check``). Both views read the same top netlist and top SPEF,
so they differ only in what stands for the partition.

Layouts and inputs
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - level
     - final database
     - read
   * - trk_ant
     - 2026-12-23 06:04 UTC, 940 x 1,418 um
     - ``final.odb`` (sha256 0a7acfd9...), ``final.v``, ``final_slow.spef``,
       ``final.spef``, ``final_fast.spef``, and the models that
       ``make handoff`` wrote from them
   * - trk_bank
     - 2026-12-23 04:00 UTC, 3,940 x 1,764 um
     - ``final.odb`` (sha256 d6d7d1be...), ``final.v``, and the same three
       SPEF files

The constraints were those of commit e2ff50c. The top's layout predates the
change of the clock hub's CLKH enable to the flop's inverted output, and the
later ``trk_bank.sdc`` puts its case analysis on a pin that this netlist
does not drive, which turns every mux on and gives -2.3 ns of hold. The
top's layout was also built around the partition's earlier outline of
940 x 1,400 um. Neither matters for the comparison, because both views read
the same top and the same partition, but the absolute slacks below are no
sign-off figures of any one layout.

Method
------

For each of the 28 port groups of the partition (a port or a bus, the clock
pin left out) and each of the four instances, the session takes the worst
setup and hold slack of the paths that end at the model's pin or pass the
partition's pin in the flat view. It also takes the early and late arrival of
the clock at the cell that drives each partition's ``tclk`` pin. The
comparison step reports the worst difference of each group over the four
instances, model minus flat, and the part of it that is left once the clock
shift at that pin is taken out (a later clock gives an input more setup and
less hold slack, and an output the reverse). A difference over 20 ps fails
unless ``signoff/pending`` gives a reason for that group or, for the part
that the clock shift explains, for ``model_tclk``.

Each model session took 5 to 9 s and each flat session 24 to 36 s with four
threads, 5 min 39 s for all 18.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 18 20 20

   * - mode
     - corner
     - clock shift late / early (ns)
     - largest difference (ns), ``rst_n`` aside
     - ``rst_n`` setup (ns)
     - largest part beside the shift (ns)
   * - func_hr
     - slow
     - +0.066 / +0.060
     - 0.087
     - +1.466
     - -0.021 (``wr_valid`` hold)
   * - func_hr
     - typ
     - +0.060 / +0.054
     - 0.063
     - +0.899
     - -0.015 (``tick`` setup)
   * - func_hr
     - fast
     - +0.054 / +0.048
     - 0.055
     - +0.575
     - -0.010 (``tick`` setup)
   * - func_sv
     - slow
     - +0.066 / +0.060
     - 0.087
     - +1.466
     - -0.021 (``wr_valid`` hold)
   * - func_sv
     - typ
     - +0.060 / +0.054
     - 0.063
     - +0.900
     - -0.015 (``tick`` setup)
   * - func_sv
     - fast
     - +0.054 / +0.048
     - 0.055
     - +0.575
     - -0.010 (``tick`` setup)
   * - shift
     - slow
     - +0.066 / +0.060
     - 0.087
     - +1.432
     - -0.031 (``obs_ready`` setup)
   * - shift
     - typ
     - +0.060 / +0.054
     - 0.062
     - +0.874
     - -0.019 (``obs_ready`` setup)
   * - shift
     - fast
     - +0.054 / +0.048
     - 0.055
     - +0.554
     - -0.012 (``obs_ready`` setup)

Every one of the 51 group checks of each mode and corner differs by more
than 20 ps, so the check failed with 477 misses against ``signoff/pending``,
which lists none of them yet:

.. code-block:: text

   FAIL model_func_hr_slow_tclk: the clock reaches the pin of u_ant0 +0.066 ns apart (late), over 0.020 ns, not listed in signoff/pending
   FAIL model_func_hr_slow_rst_n_setup: model 5.992 ns, flat 4.526 ns at u_ant2, +1.466 ns (+1.406 ns beside the clock pin), over 0.020 ns, not listed in signoff/pending
   FAIL model_func_hr_slow_wr_valid_hold: model 1.642 ns, flat 1.729 ns at u_ant0, -0.087 ns (-0.021 ns beside the clock pin), over 0.020 ns, not listed in signoff/pending
   FAIL model_shift_slow_obs_ready_setup: model 34.402 ns, flat 34.373 ns at u_ant0, +0.029 ns (-0.031 ns beside the clock pin), over 0.020 ns, not listed in signoff/pending
   model_check: 477 misses

Difference of each group, model minus flat in ns, with the part beside the
clock shift in brackets:

============ ================ ================ ================ ================ ================ ================
group        hr slow setup    hr slow hold     hr fast setup    hr fast hold     shift slow setup shift slow hold
============ ================ ================ ================ ================ ================ ================
busy         -0.064 (+0.002)  +0.059 (-0.001)  -0.054 (-0.001)  +0.048 (+0.000)  -0.064 (+0.002)  +0.059 (-0.001)
dump_chan    +0.058 (-0.002)  -0.064 (+0.002)  +0.048 (+0.000)  -0.054 (-0.000)  +0.058 (-0.002)  -0.064 (+0.002)
dump_ei      +0.058 (-0.002)  -0.064 (+0.002)  +0.048 (+0.001)  -0.054 (-0.000)  +0.058 (-0.002)  -0.064 (+0.002)
dump_eq      +0.058 (-0.002)  -0.064 (+0.002)  +0.048 (+0.001)  -0.054 (-0.001)  +0.058 (-0.002)  -0.064 (+0.002)
dump_li      +0.058 (-0.002)  -0.064 (+0.002)  +0.048 (+0.000)  -0.054 (-0.001)  +0.058 (-0.002)  -0.064 (+0.002)
dump_lq      +0.058 (-0.002)  -0.064 (+0.002)  +0.048 (+0.000)  -0.054 (-0.001)  +0.058 (-0.002)  -0.064 (+0.002)
dump_pi      +0.058 (-0.002)  -0.064 (+0.002)  +0.048 (+0.000)  -0.054 (-0.000)  +0.058 (-0.002)  -0.064 (+0.002)
dump_pq      +0.058 (-0.002)  -0.064 (+0.002)  +0.048 (+0.001)  -0.054 (-0.000)  +0.058 (-0.002)  -0.064 (+0.002)
dump_ready   -0.065 (+0.001)  +0.057 (-0.003)  -0.055 (-0.002)  +0.048 (+0.000)  -0.065 (+0.001)  +0.057 (-0.003)
dump_valid   +0.055 (-0.004)  -0.064 (+0.002)  +0.046 (-0.002)  -0.054 (-0.001)  +0.055 (-0.004)  -0.064 (+0.002)
hold         +0.058 (-0.002)  -0.064 (+0.002)  +0.048 (+0.000)  -0.054 (-0.000)  +0.058 (-0.002)  -0.064 (+0.002)
nco_carr     -0.065 (+0.001)  +0.057 (-0.002)  -0.055 (-0.001)  +0.048 (+0.000)  -0.065 (+0.001)  +0.057 (-0.002)
nco_chan     -0.065 (+0.002)  +0.057 (-0.002)  -0.054 (-0.001)  +0.048 (+0.000)  -0.065 (+0.002)  +0.057 (-0.002)
nco_code     -0.065 (+0.002)  +0.057 (-0.003)  -0.055 (-0.001)  +0.048 (+0.000)  -0.065 (+0.002)  +0.057 (-0.003)
nco_valid    -0.065 (+0.002)  +0.056 (-0.004)  -0.054 (-0.001)  +0.048 (+0.000)  -0.065 (+0.002)  +0.056 (-0.004)
obs_data     -0.065 (+0.001)  +0.058 (-0.002)  -0.054 (-0.001)  +0.048 (+0.000)  -0.065 (+0.001)  +0.058 (-0.002)
obs_ready    +0.058 (-0.002)  -0.064 (+0.002)  +0.048 (+0.001)  -0.054 (-0.001)  +0.029 (-0.031)  -0.064 (+0.002)
obs_valid    -0.064 (+0.003)  +0.057 (-0.002)  -0.055 (-0.001)  +0.048 (+0.000)  -0.064 (+0.003)  +0.057 (-0.002)
rst_n        +1.466 (+1.406)  ..               +0.575 (+0.528)  ..               +1.432 (+1.373)  ..
scan_in      +0.058 (-0.002)  -0.064 (+0.002)  +0.052 (+0.004)  -0.054 (-0.000)  +0.058 (-0.002)  -0.064 (+0.002)
scan_out     -0.064 (+0.002)  +0.057 (-0.002)  -0.054 (-0.001)  +0.048 (+0.000)  -0.064 (+0.002)  +0.057 (-0.002)
tick         +0.040 (-0.020)  -0.052 (+0.015)  +0.038 (-0.010)  -0.045 (+0.008)  +0.040 (-0.020)  -0.052 (+0.015)
wr_addr      +0.057 (-0.003)  -0.070 (-0.003)  +0.048 (-0.000)  -0.055 (-0.002)  +0.057 (-0.002)  -0.065 (+0.001)
wr_data      +0.058 (-0.002)  -0.070 (-0.004)  +0.048 (+0.001)  -0.055 (-0.002)  +0.058 (-0.002)  -0.064 (+0.002)
wr_ready     -0.065 (+0.002)  +0.059 (-0.001)  -0.054 (-0.001)  +0.047 (-0.000)  -0.065 (+0.002)  +0.059 (-0.001)
wr_valid     +0.057 (-0.002)  -0.087 (-0.021)  +0.048 (-0.000)  -0.055 (-0.001)  +0.057 (-0.002)  -0.087 (-0.021)
============ ================ ================ ================ ================ ================ ================

Causes
------

Clock pin. The model lumps the 0.39 pF of the partition's clock wire at its
``tclk`` pin. The top's last clock delay cell ahead of each partition then
drives the whole load without the wire's resistance, and its delay reads
0.589 ns against 0.523 ns with the partition's parasitics (``u_ant0``,
``func_hr``, slow). Every group moves by that shift, inputs towards more setup
slack and outputs towards more hold slack in the model, so the model is
optimistic there by up to 66 ps. The fix belongs to the partition: a clock
buffer at the pin leaves the model one buffer input to lump.

``rst_n``. The top bounds ``rst_n`` by a maximum delay that ignores clock
latency. The model folds the partition's own clock insertion into its
``rst_n`` check, which the top cannot ignore, so the model reads about that
insertion as extra slack (1.4 ns at the slow corner, 0.5 ns at the fast one).
The flat slack is 4.5 ns or more, so nothing fails, but the model is
optimistic on this port.

``tick``. Its pin carries 0.11 pF of the partition's wire, and the same
lumping slows the top's port buffer in the model by up to 20 ps beyond the
clock shift. The model is the pessimistic side.

``wr_valid`` hold and ``obs_ready`` setup in shift. These are 21 and 31 ps
beyond the clock shift at the slow corner, both with the model on the
pessimistic side. ``obs_ready`` arrives at the partition with a 1.05 ns slew
in shift, and its slack there is 34.4 ns. Neither was traced further.

Reasons to list
---------------

With these lines in the reasons file (``MODEL_CHECK_REASONS``) the same run
passes, every group then marked as explained by the clock shift or listed:

.. code-block:: text

   model_tclk                       the partition's model puts the 0.39 pF of its internal clock wire at its tclk pin as one lumped load, so the top's last clock delay cell ahead of each partition is 48 to 66 ps slower than with the partition's own parasitics, and every port group of the partition moves by that much (inputs gain setup, outputs gain hold in the model); a clock buffer at the partition's tclk pin would take it away
   model_rst_n_setup                the top bounds rst_n by a maximum delay that ignores clock latency, and the model folds the partition's own clock insertion into its rst_n check, so the model reads 0.51 to 1.41 ns more slack than flat timing, which gives 4.53 ns in func_hr at the slow corner
   model_tick_setup                 the model puts the 0.11 pF of tick's internal wire at its pin, so the top's port buffer reads up to 20 ps slower than with the partition's parasitics, beside the clock shift; the model is the pessimistic side
   model_wr_valid_hold              21 ps less hold slack in the model than flat beside the clock shift at the slow corner (1.642 against 1.729 ns in func_hr); not traced further, and the model is the pessimistic side
   model_shift_slow_obs_ready_setup 31 ps less setup slack in the model than flat beside the clock shift, at a 1.05 ns slew on the partition's obs_ready pin in shift, with 34.4 ns of slack

.. code-block:: text

   note model_func_hr_slow_tclk: +0.066 ns (late), listed in model_reasons under model_tclk
   note model_func_hr_slow_rst_n_setup: +1.466 ns, listed in model_reasons under model_rst_n_setup
   model_check: pass

Bad input
---------

``tests/cases/model_scaled_arc.awk`` makes the partition's slow ``func_hr``
model 10% slower on the clock-to-output arcs of ``nco_valid``, early and late
tables alike (about 0.2 ns). Timed with it in place of the real model and
compared with the flat view and the reasons above, the check fails on that
port alone, with exit 1:

.. code-block:: text

   FAIL model_func_hr_slow_nco_valid_hold: model 1.994 ns, flat 1.748 ns at u_ant2, +0.247 ns (+0.188 ns beside the clock pin), over 0.020 ns, not listed in model_reasons
   FAIL model_func_hr_slow_nco_valid_setup: model 0.604 ns, flat 0.884 ns at u_ant0, -0.280 ns (-0.214 ns beside the clock pin), over 0.020 ns, not listed in model_reasons
   model_check: 2 misses

A missing model or a missing slack file ends the check with ``cannot run`` and
exit 1.

Not checked
-----------

- The top's own models were not compared with a flat run of the top.
- The partition's fast and typical models rest on the kit's macro views at
  -55 C and 25 C.
- The layouts are no consistent pair (see above). The run must be repeated
  once the top is rebuilt around the present partition.

Run r6
------

The partition of run r6 drives its clock tree from one sg13g2_buf_16 beside
the ``tclk`` pin, so its model no longer lumps the internal clock wire at the
pin. On the final layouts of run r6 (``make model-check``, every mode and
corner), the clock pin's arrival is the same in the model and flat within
1 ps, and all port groups but five agree within 20 ps. The five stand in
``signoff/pending`` with their figures (``model_rst_n_setup``,
``model_scan_in_setup``, ``model_tick_setup``, ``model_tick_hold`` and
``model_wr_valid_hold``), and the check then passes:

.. code-block:: text

   func_hr  slow  dump_valid   setup    0.363    0.366   -0.003   -0.003  u_ant0  pass
   func_hr  slow  nco_code     setup    0.727    0.730   -0.003   -0.003  u_ant2  pass
   func_hr  slow  rst_n        setup    7.021    5.247   +1.774   +1.773  u_ant0  listed
   func_hr  slow  scan_in      setup    0.741    0.785   -0.044   -0.044  u_ant2  listed
   model_check: pass

Only ``tick`` hold reads the model on the optimistic side (24 ps, with over
1 ns of slack flat).
