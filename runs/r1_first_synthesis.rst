r1: first synthesis
===================

The first synthesis of the whole RTL, with two engines per partition and a
16-record FIFO, gave the following at the slow corner.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area with macros (um2)
   * - trk_ant, ENGINES = 2
     - 36,730
     - 5,634
     - 950,325
   * - trk_ant, ENGINES = 1
     - 24,585
     - 4,250
     - 781,374
   * - trk_bank
     - 26,880
     - 3,167
     -

The four two-port macros are 385,067 um2 of each partition's figure, so one
engine leaves 0.396 mm2 of cells and two engines 0.565 mm2. The plan sizes the
partition for 26,500 cells. One engine (24,585) lies nearer than two (36,730),
and two engines would need more than the 0.50 mm2 that 62% of the free core
allows, so we set ``ENGINES`` to 1. The epoch return with one engine is about
532 cycles against 560 in the plan's budget.

The engine alone is 12,208 cells, most of it in pipeline registers that hold
the channel's state from the read in cycle 3 to the write-back in cycle 12.
The record FIFO was 7,549 cells, two thirds of the shell. It was cut to 8
records for r3 and restored to 16 after the switching test showed drops in
survey mode (see the partition notes).

Synthesis reported -1.72 ns with one engine, by ideal clocks and wires by
fanout. The worst path ran from ``hold`` to ``obs_valid``, which r2 confirmed
after placement.
