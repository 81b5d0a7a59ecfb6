r8: insertion, shift skew and IR drop at the top
================================================

Run r8 rebuilt the top on the partition of run r6, which came out byte for
byte the same (GDS sha256 ``4eba49c7f6d8b2144e...``), with three changes to the
flow (commit 8b5a4f9) and the IR split on the workload's activity (commit
8bb1411). The record's figures come from ``make signoff`` on a clean clone of
commit 1a013bc, with ``build/`` starting empty, on 2026-12-23; the local build
of the same commits gave the same top GDS (sha256 ``4229f242f4180a718...``).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - r6
     - r8
   * - flat insertion at the 879 port registers, slow corner
     - 4.882 ns (func_hr), 4.892 ns (func_sv): miss
     - 5.106 ns, 5.097 ns against 5.1 +-0.10 ns
   * - skew across the block in shift, slow corner
     - 1.332 ns: miss
     - 0.262 ns against 0.8 ns (functional modes 0.275 and 0.270 ns)
   * - IR drop at the top's own cells, workload activity (own split)
     - VDD 1.89%, VSS 0.33% (r6 layout): miss
     - VDD 0.30%, VSS 0.51% against 1.0%
   * - the same on the flat basis of 0.5 (reference only)
     - VDD 2.16%, VSS 1.98%
     - VDD 0.89%, VSS 1.59%
   * - partition and top together, workload
     - VDD 0.13%, VSS 0.22%
     - VDD 0.17%, VSS 0.25% against 3%
   * - flat timing, worst setup and hold over all modes and corners
     - +0.207 ns, +0.057 ns
     - +0.105 ns (func_hr slow), +0.111 ns (every mode, fast)
   * - clock hub, shortest phase with the routed hub's delays
     - 3.220 / 3.230 / 3.244 ns (slow / typical / fast)
     - 3.210 / 3.223 / 3.241 ns (``u_mux_t``)
   * - top, tree stage, func_hr slow setup
     - -0.436 ns (listed)
     - +0.016 ns
   * - top, placement, func_hr slow setup (ideal clocks)
     - -0.22 ns (listed)
     - -0.37 ns (listed; met from the tree on)

Causes and fixes
----------------

- Insertion. The route and ECO stages levelled the trees on late arrivals at
  5.1 ns, while the flat check, the port budgets and the correlator's clock
  count the nominal insertion, midway between late and early under the 5%
  derates. The flow now aims late arrivals at 5.1 x 1.05 = 5.355 ns
  (``insertion_late_target`` in ``flow/settings.tcl``). The chains grew by
  about two cells each.
- Shift skew. ``make clock-tree`` showed the muxes' SCLK inputs at 0.23 ns
  (``u_mux_a3``), 0.42, 0.69, 1.00, 1.35 ns (``u_mux_t``) and 2.52 ns (the
  HCLK test mux) after the pin: the tree builder had strung the six sinks on a
  cascade of buffers, each level splitting one leaf off. Each mux's SCLK input
  now takes the pin's net through one ``sg13g2_buf_8`` beside the pin, as the
  gates take CLKH and CLKS. Without that buffer sign-off's electrical check
  failed ``port_buffers`` on ``sclk`` (seen once on this layout before the
  buffer went in).
- Macro clocks. The first r8 layout, with the two changes above alone, passed
  sign-off's slack check at +0.017 ns, on the read paths of the eastern S4
  macros: the buffer of the eastern group of six macro clock buffers stood
  3.3 mm from the hub and received the clock 0.69 ns after the western one.
  The group buffers are now ``sg13g2_buf_16``, and a group far from the root
  is reached through repeaters at the level's 1 mm spacing (three for the
  eastern group). Sign-off's slack then read +0.165 ns, worst on
  ``scan_in[10]`` into ``u_ant2``.
- IR drop. The worst cell of r6's workload split, ``clkbuf_6_0_0_clks`` at
  x = 1.9 um, stood 18 um west of the first VDD strap, at the end of a rail
  that only that strap fed. One more VDD strap on TopMetal1, 6 um from the
  core's west edge, feeds those rails. The split now reads the workload's
  SAIF (see the floorplan notes, IR drop).

The whole run
-------------

``make signoff SIGNOFF_ARGS="--release --record"`` ran on a clean clone of
commit 1a013bc with ``build/`` starting empty, from 16:07 to 17:28 UTC: both
levels from synthesis to GDS, the views, the workload's activity (2,212 s of
simulation beside the partition's run) and every own check. Its two sign-off
steps stopped at once, because the command writes the record only in a run of
its own and compares with it in a release; those runs were then made with
``--record`` on the same build (``runs/signoff_trk_ant.rst``,
``runs/signoff_trk_bank.rst``): SIGNOFF PASS at both levels.

Own checks in that run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - flat timing
     - pass; worst +0.105 ns setup (func_hr slow), +0.111 ns hold
   * - clock trees (``make clock-tree``)
     - pass; insertion 5.106 / 5.097 ns, skew within 0.28 ns across the block
       and 0.19 ns in a partition, no sink over 0.15 ns between the modes
   * - IR split
     - pass (table above)
   * - switching test, RTL and routed netlists
     - pass
   * - clock hub with its delays
     - pass; 3.210 ns shortest (``u_mux_t`` high, slow)
   * - four-state simulation
     - pass
   * - scan shift through the 20 chains of the final layouts
     - pass
   * - equivalence of both final netlists
     - pass
   * - bad cases (``make bad-cases``)
     - **fail**: the flat check's pending case needs negative slack in
       func_hr at the slow corner, and the routed top now has +0.105 ns, so
       the check passed on that input. The case now reads the placed top's
       estimate, which has no tree yet and reads -75 ns; run alone on this
       build it fails as it must, with the expected message. The other cases
       passed.
   * - pin order, insertion report, switching report, their bad cases
     - pass
   * - models against flat timing
     - pass, with the five port groups listed in ``signoff/pending``
       (figures of run r8)
