r3: placement at full size, both levels
=======================================

This is the run that CI makes from a clean checkout (commit 90d71ee), with
one engine per partition and an 8-record FIFO. Synthesis and placement of both
levels took 52 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area (mm2)
     - utilization
     - func_hr WNS / TNS (ns)
     - func_sv WNS (ns)
     - shift WNS (ns)
   * - trk_ant
     - 20,481
     - 0.321
     - 49.0%
     - -0.07 / -0.09
     - +3.67
     - +15.15
   * - trk_bank
     - 21,965
     - 0.324
     - 41.2%
     - +0.08 / 0.00
     - +5.26
     - +5.30

Utilization is the placed cells' area with scan flops over the core that the
macros and their halos leave free, as the plan defines it. Each level has four
scan chains, each on one clock tree (836 to 838 flops in the partition; 925 and
926 on TCLK_T and 181 on HCLK_T at the top).

The partition's only misses run from ``u_store.u_ram3.u_macro`` ``A_DOUT``
straight into ``u_store.read_data[3][*]``. There is no logic between them. The
macro's clock-to-output at the slow corner (5.59 ns with its load) and the wire
fill the period. The miss is within the 5% of the period (0.33 ns) that a
placement with ideal clocks may show, and the clock tree will tap the macro
clocks early. It is listed in ``signoff/pending`` until then.

For comparison the same RTL with ``ENGINES`` at 2 synthesizes to 32,749 cells
(0.493 mm2 of cells before scan), 6,249 from the planned 26,500 against 6,019
for one engine.

Not run: clock tree, routing, hold repair, the fast corner and extraction.
The early constraint check passed at both levels on the placed DEF (lock, sdc,
constrained and exceptions).

The project's own checks were each seen to fail once on a bad input. The
floorplan check, given a copy of the placed partition DEF with
``u_store.u_ram2.u_macro`` turned from FS to N, printed ``FAIL
u_store.u_ram2.u_macro is R0, MX puts its pins north`` and exited 1, and with no
DEF it printed ``FAIL cannot read the inputs``. The slack check, given reports
with an unlisted miss and an unreadable first line, printed both misses and
exited 1. In this run it also failed once on the pending row of the top's
placed slack, which was met, and the row was removed.
