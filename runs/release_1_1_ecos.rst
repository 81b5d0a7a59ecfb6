Release 1.1 ECOs
================

These are the ECO notes as release 1.1's commit f9624f5 holds them. The ECO
makefiles, patches, scripts and configurations that they name are in that
commit and, at the same paths, under ``eco/release_1_1``. They run at that commit,
and ``make rebuild-release`` builds it again (see the README).

Release 1.1 is release 1.0 with two ECOs on its final databases: a
functional ECO in the partition, which corrects the C/N0 estimate below
30 dB-Hz, and a clock ECO in the top's hub, which balances the shortest
phases of the five mux outputs. Neither level is implemented again. The RTL,
tests and layout scripts of release 1.0 stay as they are, so ``make`` still
builds release 1.0 exactly, and ``build/`` holds both releases side by side.

How the ECOs are built
----------------------

Every change to the RTL, the reference model, the bench or the specification
is a patch in ``eco/``. Make applies the patches in name order to a copy of
the project in ``build/eco/src``, whose ``build`` folder is a link to
``build/eco``. The ECOs' synthesis, their sign-off configurations and the
project's own checks on the ECO layouts read that copy. Its documents are
release 1.1's specification: the estimator in :doc:`loop` and the bench's
``cn0`` run in :doc:`verification` are described there as patched, and these
pages in the repository describe release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - patch
     - change
   * - ``eco/cn0_bench.patch``
     - the bench's ``cn0`` run, which measures the estimate's mean error
       at each C/N0 step
   * - ``eco/cn0_estimate.patch``
     - the corrected estimate in :doc:`loop`, the reference model and
       ``trk_cn0``

The stages and their inputs:

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - stage
     - reads
     - writes
   * - synthesis of the copy
     - the patched RTL
     - ``build/eco/trk_ant/synth.v``
   * - partition ECO (``flow/eco/cn0.tcl``)
     - the partition's 1.0 ``final.odb`` and the patched netlist
     - ``build/eco/trk_ant/eco.odb`` and ``eco_changes.txt``
   * - final stage and views
     - ``flow/final.tcl`` and ``flow/abstract.tcl`` with ``build/eco`` as
       their build folder
     - ``final.{odb,def,v,spef,gds}``, the LEF and timing views
   * - top ECO (``flow/eco/hub.tcl``)
     - the top's 1.0 ``final.odb`` and the ECO partition's views
     - ``build/eco/trk_bank/eco.odb``
   * - final stage
     - ``flow/final.tcl``, which merges the ECO partition's GDS
     - ``build/eco/trk_bank/final.*``

Both final stages read the constraints in ``func_hr``. Read without a mode
they leave ``scan_mode`` free, which no mode of the design does
(:doc:`constraints`, The flow's own mode). ``make report-eco`` times both
final databases in every mode and corner, one session each.

Partition: C/N0 estimate
------------------------

No tool computes a functional patch, so the stage makes it from the patched
netlist. The patch changes the next state of the cn0 register alone
(``u_eng0.u_cn0.cn0``), and register, macro and port names are the same in
both netlists. The stage then works as follows:

- It takes the fan-in cone of the cn0 register's data inputs in the patched
  netlist, back to register and macro outputs and ports.
- It takes the same cone in the 1.0 database, repair buffers included, and
  keeps any of its cells that also drives logic outside the cone.
- It removes the rest with the nets and antenna diodes that only they used,
  creates the new cone's cells with the prefix ``eco_cn0_``, and joins them
  to the 1.0 nets of the boundary registers.
- It places each new cell at the mean of its neighbours' pins and legalizes
  it into free rows while every 1.0 cell is locked.
- Only the nets whose pins changed lose their wires and are routed again.

The new logic is timed only once it is routed and extracted. Each repair
round then sizes and buffers the new cells on the extraction of the one
before, while every 1.0 cell and every net that the ECO did not touch is
held, and a 1.0 cell keeps its place. The rounds stop once setup keeps half
the 0.1 ns margin and hold is met. ``eco_changes.txt`` lists every cell
added, removed and resized and the count of nets routed again.

Top: clock hub
--------------

Each mux output edge passes one slow NOR rise: ``u_or`` rises on a falling
edge of the source clock and ``u_func_nor`` on a rising one. In
``u_mux_t``, ``u_mux_a0`` and ``u_mux_a3`` the wire from ``u_func_nor`` to
``u_scan_mux`` is long against the one from ``u_or`` to ``u_func_nor``, so
the output's rise delay exceeded its fall delay by 29 to 47 ps at the slow
corner, against 11 to 13 ps in ``u_mux_a1`` and ``u_mux_a2``, and the high
phase was that much shorter. The ECO puts a ``sg13g2_nor2_1`` in place of
the ``sg13g2_nor2_2`` as ``u_or`` of those three muxes. The smaller cell
slows the falling edge to match and leaves the rising edge, which every
register takes, within a few picoseconds of where it was. A
``sg13g2_nor2_2`` as ``u_func_nor`` would have kept the mean of the two
edges, but it needs two more sites, and the hub has none free within 24 um.
Note that the RTL of the mux still names ``sg13g2_nor2_2`` for ``u_or``: the
three cells differ only in drive, and equivalence is proved on the netlist.

The stage resizes the three cells in place with every other instance locked,
puts each filler back under its own name, and routes the nine nets of the
three cells again.

Results
-------

Run r10 built both ECOs from a clean checkout (``runs/r10_release_1_1.rst``):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - cells
     - nets routed again
     - slack after the ECO (flow, func_hr)
   * - partition
     - 195 added, 105 removed, none of the 1.0 cells resized
     - 231
     - setup +0.101 ns (slow), hold +0.112 ns (fast), as before it
   * - top
     - 3 resized in the hub
     - 9
     - setup +0.105 ns (slow), hold +0.111 ns (fast), as before it

The shortest phase at each mux output with the routed hub's delays, high or
low, whichever is shorter (``make hub-timing``), in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mux
     - slow 1.0
     - slow 1.1
     - typ 1.0
     - typ 1.1
     - fast 1.0
     - fast 1.1
   * - ``u_mux_a0``
     - 3.228
     - 3.250
     - 3.233
     - 3.256
     - 3.245
     - 3.258
   * - ``u_mux_a1``
     - 3.244
     - 3.243
     - 3.245
     - 3.245
     - 3.251
     - 3.251
   * - ``u_mux_a2``
     - 3.246
     - 3.246
     - 3.246
     - 3.246
     - 3.251
     - 3.251
   * - ``u_mux_a3``
     - 3.225
     - 3.248
     - 3.235
     - 3.253
     - 3.246
     - 3.255
   * - ``u_mux_t``
     - 3.210
     - 3.240
     - 3.223
     - 3.243
     - 3.241
     - 3.251

In ``u_mux_a0`` and ``u_mux_a3`` the low phase is now the shorter one.
``u_mux_t`` ends 3 ps short of ``u_mux_a1``. The change leaves the rising
edges within 6 ps and moves the falling edges of the three muxes 32 to 50 ps
later, so the mean insertion of their trees' sinks rose by up to 8 ps. The
flat insertion at the port registers is 5.110 ns in ``func_hr`` and
5.102 ns in ``func_sv`` (5.106 and 5.097 ns in release 1.0), the skew
across the block 0.285 ns, and no sink moves more than 0.020 ns between the
modes.

The bench's ``cn0`` run gives the mean error of the estimate per step, in dB.
From 30 dB-Hz up both releases read the same:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - goal
     - release 1.0
     - release 1.1
   * - largest mean error, 25 to 55 dB-Hz
     - 1.0
     - 2.48 to 2.50
     - 0.479
   * - largest mean error, 30 to 55 dB-Hz
     - 0.3
     - 0.43 to 0.50
     - 0.479
   * - smallest rise per step, 20 to 25 dB-Hz
     - 0.05
     - 0.22 to 0.25
     - 0.586

The release 1.0 figures are the run's on seeds 1 to 6, the release 1.1
figures those of the sign-off bench. The 30 to 55 dB-Hz goal is missed and
stands in ``signoff/pending``. It comes from Mitchell's logarithm, whose
error of about 0.33 dB repeats every 6 dB, and from the loops' phase error,
and the ECO keeps every estimate of 120 and above as in release 1.0 so that
no consumer changes. A correction of both logarithms held inside the
consumers' thresholds reached 0.16 to 0.34 dB on the bench, but its logic
missed 6.5 ns by 3.9 to 5.9 ns where the ECO placed it (the patched
specification, C/N0 estimator).

Sign-off
--------

Each ECO has its own configuration, ``signoff/trk_ant_eco.toml``
(``trk_ant-eco``) and ``signoff/trk_bank_eco.toml`` (``trk_bank-eco``), with
the same locked limits as release 1.0 and a ``[frozen]`` table against the
1.0 final DEF:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - level
     - kept
     - allowed
   * - partition
     - ports, pins, pin order, outline, clock tree, placement
     - the 105 cells of the 1.0 estimate logic, removed by the ECO and
       named under ``except``
   * - top
     - ports, pins, pin order, outline, netlist, placement, clock tree
     - cells of the clock hub (``u_hub.*``)

The partition's configuration reads the patched RTL and its synthesized
netlist, runs the bench's ``cn0`` run beside its workload, and holds the
run's figures as goals: the largest mean error from 25 to 55 dB-Hz at most
1.0 dB, from 30 to 55 dB-Hz at most 0.3 dB, and a rise of the mean estimate
of at least 0.05 dB at each step from 20 to 25 dB-Hz. The top's
configuration reads the ECO partition's LEF, Liberty and GDS and its passing
run. ``make signoff-eco`` runs both after release 1.0's, and the project's own
checks on the ECO layouts in the patched copy.

Hand-off
--------

``make handoff-eco`` writes release 1.1's views from the ECO databases into
``build/eco/handoff`` with the rules of release 1.0. The partition's timing
models come from ``flow/eco/handoff_models.tcl`` (:doc:`integration`, Views
per mode), and the manifest names the release of every view: a view equal to
release 1.0's keeps release 1.0.
