r10: release 1.0 rebuilt and both ECOs of release 1.1
=====================================================

Run r10 is ``make signoff SIGNOFF_ARGS=--record RUN=r10`` on a clean clone of
commit f9624f5 with ``build/`` starting empty, on 2026-12-24 from 01:05 to
02:31 UTC (86 minutes), exit status 0. It rebuilt release 1.0 from synthesis
to GDS and signed it off again, applied the patches of ``eco/`` to a copy of
the project, ran both ECOs on release 1.0's final databases, ran the sign-off
command on both ECO configurations and every own check on the ECO layouts,
and built release 1.1's hand-off. No own step failed.

Release 1.0 came out byte for byte as in runs r8 and r9 (partition GDS sha256
``4eba49c7f6d8...``, top ``4229f242f418...``). The ECO layouts are new:
partition ``fda05fa147e2...``, top ``eac126ec431c...``.

Two earlier attempts at this run were stopped. In the first the partition's
sign-off had passed when a change to ``make handoff`` was still to come. In
the second the copy of the project under ``build/eco/src`` was made again in
the middle of the ECOs' own checks, because the sign-off records written to
``runs/signoff.csv`` changed the copy's stamp, and the flat timing and both
activity simulations lost their folder. ``runs/`` now stays out of that
stamp (commit f9624f5).

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - configuration
     - verdict
     - notes
   * - ``trk_ant``
     - SIGNOFF PASS
     - 28 checks
   * - ``trk_bank``
     - SIGNOFF PASS
     - 29 checks, DRC with the kit deck's extra rules
   * - ``trk_ant-eco``
     - SIGNOFF OPEN
     - 28 checks passed; goals open on the C/N0 error from 30 to 55 dB-Hz
       (0.479 dB against 0.3 dB), listed in ``signoff/pending``
   * - ``trk_bank-eco``
     - SIGNOFF OPEN
     - 29 checks passed, frozen, goals and DRC with the extra rules among
       them; levels open, since the partition's run is open

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_cn0_error_max_db_30_55: 0.479 (at most 0.3) [open: target missed after three attempts: ...]
   SIGNOFF OPEN trk_ant-eco (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed, 164 s
   PASS  drc          3 of 3 items passed, 1072 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN trk_bank-eco (not signed off): 29 passed; open: levels; not applicable: lock, rebuilt, faults, record

The lock check had no lock to compare in the clone; ``signoff lock`` in the
project passes with all four configurations. The run recorded every
configuration's figures in ``runs/signoff.csv``.

Partition ECO
-------------

The patched netlist's cone of the cn0 register has 195 cells. The 105 cells
of the 1.0 cone went, 195 new ones were placed in free rows with every 1.0
cell locked, and 231 nets were routed again. Routed and extracted, the new
logic met timing at once, so no repair round ran and no 1.0 cell was sized.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - flow's slack, func_hr
     - 1.0 final
     - ECO final
   * - setup, slow
     - +0.103 ns
     - +0.101 ns
   * - hold, fast
     - +0.112 ns
     - +0.112 ns
   * - sign-off setup / hold
     - +0.107 / +0.112 ns
     - +0.106 / +0.112 ns

The first table of the development (26 entries, d <= 0 reading 0) gave a
180-cell cone that missed setup by 0.010 ns once routed. The stage then
gained its repair rounds on extracted parasitics, which sized ten of the new
cells and reached +0.098 ns. The table that stands gives a shorter cone.

Equivalence proved the ECO netlist equal to the patched RTL (``make
equiv-eco``, exit 0). The bench's ``cn0`` run in the sign-off bench:

.. code-block:: text

   FIGURE cn0_error_max_db_25_55 0.479
   FIGURE cn0_error_max_db_30_55 0.479
   FIGURE cn0_rise_min_db_20_25 0.586
   FIGURE cn0_error_se_max_db 0.025

Release 1.0 reads 2.48 to 2.50, 0.43 to 0.50 and 0.22 to 0.25 on the same run
(seeds 1 to 6). From 30 dB-Hz up both releases give the same estimates,
because the ECO keeps every estimate of 120 and above. Three attempts at the
30 to 55 dB-Hz goal are described in ``doc/eco.rst``; the best, 0.16 to
0.34 dB on the bench, missed 6.5 ns by 3.9 to 5.9 ns in place.

Top ECO
-------

``u_or`` of ``u_mux_t``, ``u_mux_a0`` and ``u_mux_a3`` went from
``sg13g2_nor2_2`` to ``sg13g2_nor2_1``, and 9 nets were routed again. The
table of shortest phases is in ``doc/eco.rst``; at the slow corner the
shortest is now 3.240 ns (``u_mux_t`` high), against 3.210 ns in release 1.0
(``runs/switching_report_1_1.txt``).

Own checks on the ECO layouts
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing
     - +0.105 ns setup (func_hr slow), +0.111 ns hold (fast)
   * - clock trees
     - insertion 5.110 ns (func_hr) and 5.102 ns (func_sv) at the port
       registers, skew 0.285 ns across, mode-to-mode 0.020 ns at most
       (``runs/insertion_report_1_1.txt``)
   * - IR split, workload
     - pass
   * - switching test, RTL and ECO netlists; hub timing
     - pass; every phase at least 3.2 ns at every corner
   * - four-state run, scan shift, equivalence, pin order
     - pass
   * - model check of release 1.1's models
     - pass, every group within 1 ps of flat timing or pessimistic
       (``runs/model_check_1_1.txt``)
   * - port timing against the chip's constraints
     - two hold misses in shift at the slow corner, ``rate_sel`` -0.060 ns
       and ``scan_out[16]`` -0.113 ns (``runs/port_timing_1_1.txt``)
   * - power per mode
     - 138.73 mW in func_hr and 42.91 mW in func_sv at the typical corner
       (``runs/power_1_1.txt``)

The hand-off of release 1.1 has 41 views; 39 are new and 2 equal release
1.0's. The own checks' bad cases ran in the release 1.0 part only.

Not run
-------

- The top's own models against a flat run.
- ``signoff run --release`` on both ECO configurations ran afterwards on
  this build and failed on the open goal and the open levels check
  (:doc:`release_1_1`).
