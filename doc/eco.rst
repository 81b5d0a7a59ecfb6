Release 1.1 ECOs
================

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
project's own checks on the ECO layouts read that copy.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - patch
     - change
   * - ``eco/cn0_bench.patch``
     - the bench's ``cn0`` run, which measures the estimate's mean error
       at each C/N0 step (:doc:`verification`)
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
run. ``make signoff`` runs both after release 1.0's, and the project's own
checks on the ECO layouts in the patched copy.

Hand-off
--------

``make handoff-eco`` writes release 1.1's views from the ECO databases into
``build/eco/handoff`` with the rules of release 1.0. The partition's timing
models come from ``flow/eco/handoff_models.tcl`` (:doc:`integration`, Views
per mode), and the manifest names the release of every view: a view equal to
release 1.0's keeps release 1.0.
