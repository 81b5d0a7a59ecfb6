Release 1.2 ECOs
================

These are the ECO notes as release 1.2's commit 2665da1 holds them. The ECO
makefiles, patches, scripts and configurations that they name are in that
commit and, at the same paths, under ``eco/release_1_2``. They run at that commit,
and ``make rebuild-release`` builds it again (see the README).

Release 1.2 is release 1.1 with a second ECO at each level, on release 1.1's
final ECO databases. In the partition a functional ECO makes the C/N0
estimate accurate from 30 to 55 dB-Hz. At the top, delay cells before four
outputs make them hold against the chip's correlator clock in shift. The top's
timing models give back the clock insertion that the timer folds into its
reset and acknowledge arcs, and a model check holds both levels' models to
flat timing. Releases 1.0 and 1.1 stay as released: their RTL, patches and
stages are unchanged, and ``make`` still builds both exactly.

How the ECOs are built
----------------------

Make copies the project to ``build/eco2/src``, applies release 1.1's patches
and then those of ``eco/1_2/`` in name order, and links the copy's ``build``
folder to ``build/eco2``. Every stage and own check of release 1.2 runs in
that copy, so its constraints, specification, model and bench are release
1.2's. Release 1.1's databases are read from ``build/eco`` and never
written.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - patch
     - change
   * - ``eco/1_2/1_cn0_bench.patch``
     - the bench's ``cn0`` run over four fixed seeds with a jackknife
       standard error, and the checker of the estimator's two-cycle load
       (:doc:`verification`, as patched)
   * - ``eco/1_2/2_cn0_accuracy.patch``
     - the refined estimate in :doc:`loop`, the reference model and
       ``trk_cn0``, from the tables of ``eco/cn0_table_1_2.py``
   * - ``eco/1_2/3_cn0_constraints.patch``
     - the two-cycle path from the logarithm registers to ``cn0``, in the
       partition's constraints and in the top's when the partitions are
       timed flat
   * - ``eco/1_2/4_handoff_shift.patch``
     - ``CORRELATOR`` in the top's shift hand-off constraints keeps the
       insertion of ``func_hr``

The stages:

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - stage
     - reads
     - writes
   * - synthesis
     - the twice-patched RTL, against one cycle
     - ``build/eco2/trk_ant/synth.v``
   * - partition ECO (``flow/eco/cn0_accuracy.tcl``), in ``func_hr``
     - release 1.1's ``build/eco/trk_ant/final.odb`` and the netlist
     - ``build/eco2/trk_ant/eco.odb``, ``eco_changes.txt``
   * - repair per mode (``flow/eco/mode_repair.tcl``), ``func_sv``,
       ``shift`` and ``func_hr``
     - the ECO database and its extraction
     - the same, with any repair
   * - final stage and views
     - ``flow/final.tcl`` and ``flow/abstract.tcl`` in the copy
     - ``build/eco2/trk_ant/final.*``, LEF and timing views
   * - top ECO (``flow/eco/port_hold.tcl``), ``func_hr``, ``func_sv``,
       ``shift``
     - release 1.1's ``build/eco/trk_bank/final.odb`` and the release 1.2
       partition's views
     - ``build/eco2/trk_bank/eco.odb``, ``port_hold_MODE.txt``
   * - repair per mode, final stage
     - as for the partition
     - ``build/eco2/trk_bank/final.*``

Every session reads the constraints for one mode, so no case analysis of
another mode stays in force (:doc:`constraints`). A repair session times the
whole level in its mode and, while setup keeps less than half of the 0.1 ns
margin, hold fails or a pin breaks its fanout, slew or capacitance limit,
repairs on the ECO's own cells and the nets that the ECO touched, with every
other cell and net held.

Partition: C/N0 accuracy
------------------------

The measurement came first. The bench's ``cn0`` run now measures four fixed
seeds in one simulation and reports the worst of them at each 1 dB step, and
its standard error is a delete-one jackknife of the whole calculation, which
matches the spread of the step means between seeds (median ratio 1.02 over
12 seeds, against 1.31 for the least-squares error of release 1.1). The
seeds, channel counts and epochs are fixed in the patched verification notes
(Seeds and sizes), chosen before any design change.

Release 1.1 leaves the estimate of release 1.0 from a ratio d = L(M) - L(Q)
of 27 up, whose error follows Mitchell's logarithm (about 0.3 dB either way,
with a period of 6 dB) and the loops' phase error. Release 1.2 refines it
there (the patched :doc:`loop`, C/N0 estimator):

- each logarithm's five fraction bits index a table of the mean of
  256 log2(1 + f) over the fraction's bin, which gives both logarithms in
  1/256 octave without an adder
- the ratio of the refined logarithms goes through a linear rule in
  2^-12 of a quarter dB-Hz, 385 d' + 512 B, with rounding
- the offset table B, indexed by the ratio's top bits, takes out 10 log10
  (1000 / pi), the noise's share of the magnitude average near 30 dB-Hz and
  the loss to the loops' phase error at each bandwidth

The table of release 1.1 below a ratio of 27 stays, so every estimate below
30 dB-Hz is release 1.1's. The gain solver, the slip test and the S4 unit are
unchanged. The patched specification derives where each consumer's
switching point lies in true C/N0. From an estimate of 136 up each lies
within 0.18 dB below its nominal C/N0 (a quarter of the threshold), where
release 1.1's lay up to 0.40 dB either side of it, and the threshold of 120
stays at 29.63 dB-Hz, where release 1.1 switched.

The new logic is 516 cells, from the log registers to the cn0 register,
against 195 in release 1.1. It takes the two cycles between the logarithms'
load in cycle 3 and the estimate's in cycle 5 as a multicycle path. Two
checks hold that path to what the constraints assume:

- Each engine starts a pass at most every four cycles, so the logarithms
  hold for both cycles. The checker of ``tests/cn0_load/`` asserts it at
  every load over the bench's whole run list (``make cn0-load-check``) and
  fails every run when the logarithms load a cycle late.
- cn0 keeps its value at the edge between the two cycles, where ``load`` is
  low. The estimate's next value is a kept net, and with ``load`` held at 0
  the timer finds no path from the logarithm registers to cn0 in the routed
  netlist (``make cn0-hold-check``). Without the kept net synthesis folded
  the enable into the logic, and one bit of cn0 stayed reachable.

Synthesis still aims the logic at one cycle, so that its adders are fast
ones and the second cycle is left for the wires of its place in free rows.
Synthesized against two cycles, the same logic became ripple chains and
missed the two cycles by 1.85 ns where the ECO placed it.

Top: output hold in shift
-------------------------

The chip keeps one tree for the correlator's and the formatter's port
registers in every mode, so in shift they see the insertion of the
functional modes: 5.1 ns at the slow corner and the bank's own ``func_hr``
arrival at the other corners. The bank's own registers sit about 0.36 ns
earlier in shift at the slow corner, because SCLK skips the CLKH pin's path
to the muxes. Release 1.1's hand-off constraints gave ``CORRELATOR`` the
bank's own shift arrival. We do not hand off a shift latency as a
requirement on the chip, because a chip cannot give one tree an insertion
that depends on the mode. The hand-off constraints of release 1.2 keep the
functional insertion in shift, and the ECO makes the outputs hold against
it.

Under those constraints ``rate_sel``, ``scan_out[16]``, ``rate_req`` and
``scan_out[17]`` missed hold in shift, by up to 0.113 ns. The top ECO times
the outputs of TCLK_T against a virtual clock with the chip's latency, one
mode a session, and puts a delay cell between each failing port and its
buffer, sized until the port holds by 0.05 ns at the slow and fast corners.
Every other cell is locked, only the delay cells' nets are routed again, and
the fillers go back under their own names.

Models at both levels
---------------------

The timer folds the early insertion of the capturing registers into the arcs
of the ports that the constraints bound by a period with
``-ignore_clock_latency``: ``rst_n``, ``hresetn``, ``rate_ack_cor`` and
``rate_ack_fmt``. Release 1.1's partition models add one register's
insertion back. At the top the registers of one clock pin differ by up to
1.9 ns of insertion, so ``flow/eco/handoff_models_top.tcl`` measures each of
these arcs again at every point of its table, as the worst delay plus
recovery under the bound, for each clock pin. Input hold arcs are padded by
their own wire, and the clock wires are taken into the setup and
clock-to-output arcs, as in release 1.1's partition models.

``make model-check-levels`` holds both levels to flat timing in every mode
and corner. The partition's models are timed at the top as before. The top's
model is timed in a wrapper that instantiates it with the hand-off
constraints, against the routed top with the partitions' netlists and
parasitics. A group passes within 20 ps of flat timing, or further on the
pessimistic side with a reason in ``signoff/model_reasons_1_2``. At the top
each port is also held to the 20 ps. ``make model-check-levels-bad`` makes one
setup arc of the top's model 50 ps optimistic and requires the check to fail.

Results
-------

Run r11 built both ECOs from a clean checkout (``runs/r11_release_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 16 30 16 38

   * - level
     - cells
     - nets routed again
     - slack after the ECO (sign-off, every mode and corner)
   * - partition
     - 516 of the new logic and 1 buffer added, 195 removed, none of release
       1.1's resized
     - 547
     - setup +0.104 ns, hold +0.112 ns (release 1.1: +0.106, +0.112)
   * - top
     - 4 delay cells added, none removed or resized
     - 8
     - setup +0.180 ns, hold +0.111 ns (release 1.1: +0.170, +0.111)

The bench's ``cn0`` run of the sign-off bench (seeds 1 to 4, worst of the
seeds at each step), in dB:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - goal
     - release 1.0
     - release 1.1
     - release 1.2
   * - largest mean error, 25 to 55 dB-Hz
     - 1.0
     - 2.48 to 2.50
     - 0.499
     - 0.329
   * - largest mean error, 30 to 55 dB-Hz
     - 0.3
     - 0.43 to 0.50
     - 0.499
     - 0.076
   * - smallest rise per step, 20 to 25 dB-Hz
     - 0.05
     - 0.22 to 0.25
     - 0.586
     - 0.586

Release 1.0's figures are those of release 1.1's bench on seeds 1 to 6 (run
r10). Release 1.1's are the four-seed run on its own RTL (the patched
verification notes, Results of release 1.1). From 25 to 30 dB-Hz the estimate is release 1.1's, and the
25 dB-Hz step sets the first figure.

Sign-off
--------

Each ECO has its own configuration, ``signoff/trk_ant_eco2.toml``
(``trk_ant-eco2``) and ``signoff/trk_bank_eco2.toml`` (``trk_bank-eco2``),
with the same locked limits as release 1.0 and a ``[frozen]`` table against
release 1.1's final DEF:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - level
     - kept
     - allowed
   * - partition
     - ports, pins, pin order, outline, clock tree, placement
     - the 195 cells of release 1.1's estimate logic, removed by the ECO and
       named under ``except``
   * - top
     - ports, pins, pin order, outline, netlist, placement, clock tree
     - the delay cells (``port_hold_*``) and the four output nets that they
       now drive

The partition's configuration reads the twice-patched RTL, its synthesized
netlist and the copy's constraints with the two-cycle path, and holds the
``cn0`` run's three figures as goals. The top's reads the release 1.2
partition's LEF, Liberty and GDS and its passing run. ``make signoff`` runs
both after release 1.0's and the own checks of release 1.2 in the copy beside
them.

Hand-off
--------

``make handoff`` writes release 1.2's views into ``build/eco2/handoff`` after
release 1.0's and 1.1's. The partition's models come from
``flow/eco/handoff_models.tcl`` as in release 1.1, the top's from
``flow/eco/handoff_models_top.tcl``, and the top's shift constraints keep the
functional insertion of ``CORRELATOR`` (:doc:`integration`). A view equal to
release 1.1's keeps release 1.1 in the manifest.
