Clock gating
============

A station spends most of its life in survey, where an epoch is 61,380 cycles
of CLKS and the engines' pass takes about 560 of them. In release 1.2 only
the engine and the stream beat were clock-gated, so in the rest of the epoch
every other register of the bank took every clock edge while holding its
value. Release 2.0 gates the register groups that are idle for most of an
epoch, so that in idle cycles the clock stops at a gate near the root of each
group. This section gives every gated group, its enable, the gate's place in
the tree and what each gate does in reset, shift, a live rate change and the
reset sweep. The groups were chosen from release 1.2's service power
(:doc:`integration`, Service power), ranked by the clock-pin power of their
registers in idle cycles plus their share of the tree.

Gate cell and rules
-------------------

Every gate is a ``trk_clock_gate`` instance in the RTL, the wrapper of the
kit's ``sg13g2_slgcp_1``. Its latch is transparent while the clock is low,
so the enable is sampled at the rising edge and a pulse is never cut. Its
test enable is ``scan_en``, so every gate is open in shift. Synthesis adds no
gate of its own.

- Where it can, a gate replaces its group's load enable: the group's
  registers load on every edge that the gate passes, and no longer hold
  their value by a select of their own. A gate held open then corrupts the
  group's state, which the testbench sees. These are the replacing gates.
- Where a group keeps terms of its own (per-step or per-bit decodes, a port
  handshake, a select of several sources), or where its registers would
  load the same value on the extra edges, a gate held open changes only the
  power. These are the power-only gates, and the tables name them. A
  checker of our own (``tests/gating/``) asserts on the RTL that each gated
  clock pulses only in the cycles that the plan gives it, so that an enable
  stuck high is seen by a test and not only by the power figures.
- Every enable is a function of registers of the same clock. No new
  enable comes from a port, so that no new gate needs a port budget or hold
  repair on a path from outside (the stream beat's gate of release 1.2 is
  the one exception, below).
- Every enable is forced high while its unit's synchronized reset is
  asserted, so that every gated register takes clock edges in reset like
  any other (see Reset).
- Every gate stands in the RTL at the root of its group, and the layout
  places it at the centre of the group's registers. Where a group spans
  regions of the floorplan, the RTL gives each region a gate (the S4 read
  registers of each macro block), and the tree builder copies a gate with
  its enable where that pays.
- No register that decides an enable sits behind its own gate, except where
  said below, so that a closed gate can always open again.

Enable timing
-------------

A gate's clock pin lies above its group's registers in the tree, by the
delay of the buffers below the gate. The enable is launched by registers at
the normal insertion, so the gate sees its enable that much later in the
period. Below a gate of up to 128 registers the tree builds two levels of
buffers, about 0.35 ns at the slow corner. With the slow corner's
clock-to-output of 0.40 ns, the gate's setup of about 0.10 ns and the setup
uncertainty of 0.2 ns, an enable of CLKH has

   6.517 - 0.35 - 0.40 - 0.10 - 0.20 = 5.47 ns

for its logic and wires. Most enables are a few levels of logic from
registers (about 1.2 ns). The deepest are the FIFO entries' write decode
(the engine's record valid, the count compare and the pointer decode,
about 1.5 ns) and the S4 unit's accept (the link merge's record valid and
the sequencer's state, about 1 ns plus a wire of up to 1.3 mm to the read gates
beside the macro blocks, about 3 ns in all). In survey the period is
16.29 ns and the uncertainty 0.5 ns. No enable needs a register of its own
for timing; the state store's read registers get one because their enable
must reach the cycle after a read (below). The gate's hold check is against
the same edge, where the gate's earlier clock helps, and every enable is
launched by a register of the same tree, so hold at the gates is met by the
enable's own path.

Gated groups
------------

The ranking is release 1.2's service measurement at the typical corner in
survey (``runs/service_power_1_2.txt``), summed over the four partitions,
whose total is 34.88 mW. By idle clock-pin power plus share of the tree the
groups come in this order:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group
     - registers
     - clock pins, mW
     - tree, mW
     - sum, mW
   * - record FIFO entries
     - 7,168
     - 9.33
     - 6.92
     - 16.24
   * - state store read and word-0 registers
     - 1,000
     - 1.31
     - 1.46
     - 2.77
   * - packer FIFO
     - 512
     - 0.67
     - 0.58
     - 1.25
   * - seen-this-epoch map
     - 512
     - 0.68
     - 0.46
     - 1.13
   * - state store write register (``late_din``)
     - 384
     - 0.50
     - 0.41
     - 0.91
   * - S4 read registers
     - 192
     - 0.25
     - 0.35
     - 0.60
   * - dispatch input and start registers
     - 920
     - 1.21
     - 0.87
     - 2.08
   * - NCO output registers, packer packet, link merge record, write
       loader's registers, each 112 to 256
     -
     - 0.15 to 0.33 each
     - 0.11 to 0.25 each
     - 0.26 to 0.58 each

By unit, the groups gated below hold about 28 of the 34.88 mW: the record
FIFO 15.66, the state store 3.56, the dispatch 3.13, the S4 unit 2.85, the
packer 1.39, the NCO registers 0.59, the link merge 0.33 and the gain
solver 0.27. What stays clocked in idle is the trunks of the trees (3.9 mW),
the write loader and write bus (1.4 mW), the AHB slave (0.5 mW), the epoch
counters, the hub and the control registers of each unit.

Each gated group, its enable and its first use:

.. list-table:: Partition
   :header-rows: 1
   :widths: 22 10 32 36

   * - group (registers per partition)
     - gates, kind
     - enable
     - first use after the enable rises
   * - record FIFO entries, ``u_fifo.entry`` (16 x 112)
     - 16, one an entry, replacing
     - ``push & ~full & (write_pointer == i)``, from the engine's record
       valid register and the FIFO's count and pointer registers
     - the entry is written at the edge that the gate passes and read at
       the earliest one cycle later
   * - state store read registers, ``u_store.read_data`` and
       ``word0_data`` (4 x 32 each)
     - 1, power-only
     - ``|a_ren | read_taken``, where ``a_ren`` is the port A read enable
       register of the macros (engine reads and the stamp scan) and
       ``read_taken`` is ``|a_ren`` one cycle later, a new register
     - the macro is read at the edge where ``a_ren`` is high, the read
       register takes its output at the next edge and the word-0 register
       one edge later, as before
   * - state store write register, ``late_din``, ``late_addr``,
       ``late_macro`` (107)
     - 1, power-only
     - ``wb_valid | (scan_check & scan_keep & scan_mark) | load_go``, the
       three sources of the port B register (a write-back, the stamp scan's
       lost mark, a start value), which keeps its select of them;
       ``late_wen`` itself stays ungated
     - written at the edge that the gate passes, used in the next cycle
   * - dispatch input register ``in_*`` (115)
     - 1, power-only
     - ``dump_ready``, a register; the group keeps ``dump_valid`` as its
       load term, so that no enable comes from the port
     - the dump's fields, taken at the edge that the gate passes
   * - dispatch start register ``start_*`` (115)
     - 1, power-only
     - ``in_valid``, a register; the start register gives up its own term
       and loads the input register on every such edge, and only a start
       with ``read_valid`` uses it. The input register holds between
       accepts, so an extra edge loads the same value
     - the engine's start cycle, the cycle after the edge
   * - seen-this-epoch map, ``u_dispatch.seen`` (128)
     - 1, replacing the common term
     - ``in_valid | epoch_start``; each bit keeps its channel decode
     - the duplicate test of the next dump
   * - NCO output registers (71)
     - 1, power-only
     - ``nco_any | nco_valid``, the engines' NCO valid or the port's own,
       so that the words return to zero after a valid cycle
     - the port, in the cycle after the edge
   * - engine, ``u_eng0`` (1,379), as in release 1.2 but for the reset
       term
     - 1
     - ``engine_enable``, from the start cycle to S+13
     - the start cycle

.. list-table:: Top
   :header-rows: 1
   :widths: 22 10 32 36

   * - group (registers)
     - gates, kind
     - enable
     - first use after the enable rises
   * - S4 datapath, ``u_s4`` but its sequencer, sweep counter and macros
       (about 1,130), the result and root engine ``u_s4.u_result``
       included, and the read registers of each macro block (2 x 96)
     - 3: the datapath's, which the tree builder may copy, and one for each
       block's read registers beside them (``g_read[b].u_read_gate``),
       all with the same enable; power-only, since the datapath keeps its
       per-step decodes
     - ``accept | active | result_busy | result_valid``: a record taken or
       in its steps, the root engine running, or a result waiting for the
       packer
     - the read registers at the edge after the accept, step 2 one cycle
       later; the root engine runs to its end and its result stays until
       the packer takes it
   * - packer FIFO, ``u_pack.memory`` (4 x 128)
     - 4, one an entry, replacing
     - ``push & (write_pointer == i)``, where ``push`` is
       ``packet_valid & ~fifo_full`` as in release 1.2, so that a packet
       that finds the FIFO full is dropped whole and counted
     - the entry is written at the edge that the gate passes
   * - packer packet register, ``u_pack.packet`` (128)
     - 1, power-only
     - ``take_record | take_result``; the register keeps its select of the
       two sources
     - the FIFO write, one cycle later
   * - link merge record register, ``u_merge.record_data`` (128)
     - 1, power-only
     - ``collecting``, the merge's own register, so that no enable comes
       from the partitions' link ports; each beat keeps its load term
       (``transfer`` on that beat)
     - the S4 unit and the packer, after the last beat
   * - gain solver output registers (73)
     - 1, replacing
     - ``due_q & (~gain_valid | gain_ready)``
     - the write bus, one cycle later

Not gated, with the reason:

- The clock hub, the reset synchronizers, the rate sequencer and the epoch
  counters run in every cycle by design.
- The write loader (153 registers a partition) and the write bus (75 at
  the top): their loads follow the link's ``wr_valid`` and ``wr_addr`` and
  the host's handshake, so a gate would take its enable from a port, or
  from a register that ``hresetn`` clears while the gate's latch may
  resolve the other way.
- The AHB slave's registers on HCLK and its crossings into the tracking
  clock: HCLK is the fabric's and runs in both modes, and a gate on a
  crossing's register adds a path through its enable that the crossing check
  would have to prove. Its 302 registers at 50 MHz are about 2% of the
  survey power.
- Control registers of a few bits in each unit (valids, pointers, counts,
  slot counter), whose enables would need as many gates as registers.
- The record FIFO's output register keeps its own load term.
- The packer's beat register was gated in release 1.2 and keeps its gate,
  whose enable reads ``rec_ready``: the one enable that comes from a port,
  because the formatter's late ready must reach one gate instead of 64 data
  selects. It gains the reset term like every other gate.

Behaviour
---------

Reset
   Every gated register keeps its asynchronous reset. The reset tests start
   from a random state, in which a synchronizer's output may already be low
   when ``rst_n`` falls, and such a register is cleared only at a clock
   edge inside the reset (:doc:`top`, Minimum reset length). Every enable is
   therefore forced high while its unit's synchronized reset is asserted, so
   every gate is open in reset and every gated register takes the same
   edges as before. When the reset ends the functional enables take over,
   which are low until the unit's first use.

Reset of one domain alone
   ``rst_n`` alone opens the tracking logic's gates for its length, as
   above; the AHB slave and the write bus are not gated. ``hresetn`` alone
   touches no gate, because no enable comes from a register that it clears.

Reset sweep
   The sweeps write the macros from constants and counters, which are not
   gated, and the macros' clocks are not gated either. The state store's
   read registers see no read during the sweep and stay closed. The S4
   unit's sweep runs on its ungated sweep counter.

Shift
   ``scan_en`` opens every gate, so every chain shifts on every SCLK edge.
   In capture (``scan_mode`` high, ``scan_en`` low) the gates follow their
   functional enables.

Live rate change
   The mux stops TCLK low between the last pulse of the old source and the
   first of the new one. The gates' latches are then transparent, and their
   enables, launched by stopped registers, do not move, so no gate can pass
   a partial pulse. While ``hold`` is high no dump, record beat or link
   transfer is taken, so the enables that follow them stay low. An engine
   or the S4 unit that is still busy when the change starts keeps its gate
   open and continues on the new source's first edges, as in release 1.2.

Costs
-----

The gates add 22 cells to a partition and 10 to the top, besides the tree builder's copies,
and each group a buffer level below its gate. Each group that gives up its enable saves its
select at every register's input.
