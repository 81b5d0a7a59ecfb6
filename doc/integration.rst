Integration notes
=================

The bank is one hard block, ``trk_bank``, with four copies of the hardened
partition ``trk_ant`` inside it, and it goes to the chip as two hard blocks:
the top with the partitions merged in, and the partition on its own. The
ports and their behaviour are specified in :doc:`interface`, the targets in
:doc:`spec` and the constraints in :doc:`constraints`. These notes give what
the chip receives and what it must provide.

The figures below are those of release 1.2, the release 1.1 layouts with two
ECOs, which in turn are the release 1.0 layouts with two more (the ECO notes
of both are kept with their release records in ``runs/``). Every figure names
the run that gave it, and run r11 is the whole run that states release 1.2
(``runs/r11_release_1_2.rst``). The sources now hold release 1.2's function
without patches, and release 2.0 is built from them.

Hand-off views
--------------

``make handoff`` writes the views of the layouts that the sources build into
``build/handoff``. It ends with a manifest, ``MANIFEST.txt``, which gives the
size and sha256 of every view and of the two databases they were written
from, and the release of every view. A released view is built again from its
release's commit by ``make rebuild-release RELEASE=1.2`` (or 1.0, 1.1), whose
clone writes it under ``build/release-1.2/src/build``. No view is kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - view
     - files
     - contents
   * - GDS
     - ``trk_bank.gds``, ``trk_ant.gds``
     - the final stage's layout; the top's holds the four partitions and all
       28 macros merged in
   * - LEF
     - ``trk_bank.lef``, ``trk_ant.lef``
     - abstracts with pins, supply pins and obstructions (see Blockages); the
       partition's is the one that the top was built on
   * - Liberty
     - ``<level>_<mode>_<corner>.lib``, nine per level
     - timing models, one per mode and corner (see Views per mode)
   * - netlist
     - ``<level>.v``, ``<level>_physical.v``
     - the final netlist without fill, decap, tap and antenna diode cells,
       and with every cell and the supply connections
   * - SPEF
     - ``<level>_slow.spef``, ``_typ``, ``_fast``
     - the final extraction, nominal at the typical corner and with every
       capacitance 12% above and below it at the slow and fast corners, as
       sign-off reads them
   * - SDC
     - ``<level>_<mode>.sdc``
     - the constraints of one mode as the chip reads them (see Port timing)
   * - pin order
     - ``<level>_pins.txt``
     - the as-built order and position of every pin, checked against
       :doc:`interface`

The SPEF names the antenna diodes, so a timing run that reads it with the
netlist without physical cells warns about their pins and drops their loads.
Timing with parasitics should read ``<level>_physical.v``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 34 24

   * - corner
     - cells
     - macros
     - parasitics
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - nominal x 1.12
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - nominal x 0.88

Views per mode
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 12 26

   * - mode
     - mux outputs carry
     - ``scan_mode``
     - ``scan_en``
     - arcs of the top's model
   * - ``func_hr``
     - CLKH (6.5167 ns), AHB on HCLK
     - 0
     - 0
     - on ``clkh`` and ``hclk``
   * - ``func_sv``
     - CLKS (16.2919 ns), AHB on HCLK
     - 0
     - 0
     - on ``clks`` and ``hclk``
   * - ``shift``
     - SCLK (40 ns), AHB registers too
     - 1
     - 1
     - on ``sclk``

Each model is written in a session of its own, for one level, one mode and
one corner. With several corners in one session the fast model would take
the slow clock-to-output and hide hold. The sessions read the mode's
constraints without the driving cells, because a model would count a driver
into every arc, and the chip brings its own. The top's model of a mode reads
the partition's models of the same mode and corner.

The chip times the bank in a mode with that mode's model and constraints,
because the arcs hang on the clock that the muxes pass. A rate change is not
a timing mode. It runs the handshake below while no transfer takes place.

Note that the flow and the sign-off run time the top on the partition's
``func_hr`` models in every mode. The hand-off gives the shift models as well,
in which ``scan_mode`` bypasses the reset synchronizers.

The partition's models of release 1.1 are written by
``flow/handoff_models.tcl``. It runs the timer's model writer as release
1.0 did and then moves the arcs that the writer gets wrong, each by an amount
measured in the same session:

- ``rst_n``: the timer folds the partition's early clock insertion into the
  reset's recovery arc, so a bound that ignores clock latency, as the bank's
  and the chip's constraints have it, read that insertion as slack (0.74 to
  1.78 ns in release 1.0). The arc gets the insertion back and then equals
  the bound's own check.
- Hold of every input: the model lumps the wire behind a pin at the pin, so
  the chip's driver reads slower than on the wire. Each input's hold arcs are
  raised by that wire's own early delay, 20 to 25 ps for ``tick``, 40 to
  51 ps for ``scan_in[3]`` and under 3 ps for the others.
- ``tclk``: its wire's delay of under 1 ps is added to the setup arcs and
  taken off the early clock-to-output arcs.

The top's models of release 1.2 are written by
``flow/handoff_models_top.tcl`` in the same way. The timer folds the early
insertion of the capturing registers into the arcs of every port that the
constraints bound by one period without clock latency: ``rst_n``,
``hresetn``, ``rate_ack_cor`` and ``rate_ack_fmt``. At the top the registers
of one clock pin differ by up to 1.9 ns of insertion, so adding one
register's insertion back would leave the arcs far from the bound. The script
measures each of these arcs again at every point of its table, per clock pin,
as the worst delay plus recovery or setup under the bound. At zero slews in
``func_hr`` at the slow corner ``rst_n`` on ``clkh`` goes from 0.907 to
3.889 ns and ``hresetn`` on ``hclk`` from -3.694 to 0.581 ns. Input hold
arcs are padded by their own wire (up to 57 ps for ``scan_in[17]``) and the
clock wires go into the setup and clock-to-output arcs.

``make model-check-levels`` holds both levels' models to flat timing of the
routed top with the partitions' netlists and parasitics, in every mode and
corner, group by group, and at the top port by port too (release 1.2's own
checks, run r11, ``runs/model_check_1_2.txt``). Every group is within 20 ps
of flat timing or on the pessimistic side. Four read 22 to 30 ps less slack
than flat timing, each with its reason in ``signoff/model_reasons_1_2``:
``scan_in`` and ``tick`` setup and ``wr_valid`` hold of the partition's
models, as in release 1.1, and ``correlator_out`` setup of the top's model,
which launches its outputs 10 ps late and reads its clock-to-output 16 ps
over the same path timed flat. The most optimistic port of the top's model is
``a0_tick`` hold, 17 ps in ``shift`` at the slow corner.

Power
-----

The block's supply pins are its TopMetal2 straps. VDD and VSS have 24 each,
all horizontal and 6 um wide, and each runs across the whole width of the
block. From y = 30.78 um they alternate every 37.8 um (a 75.6 um pitch), VSS
first, up to the VSS strap at 1769.58 to 1775.58 um; the last VDD strap, at
1755 to 1761 um, lies 8.58 um below it, in the strip north of the
partitions. A chip strap or ring on TopMetal2 beside them keeps the kit's
5 um from any strap that it runs along for more than 50 um (TM2.bR), since
every strap is wider than 5 um. TopMetal2 is the kit's top
metal, so no via can reach the straps from above. The chip's grid must join
them on TopMetal2 itself, where every strap ends at the west and east edges,
either with straps of its own at the same positions or with a ring. The LEF
gives the positions.

The LEF also lists small Metal1 shapes (0.16 x 0.44 um) of VDD and VSS on
the west edge, the ends of the cells' rails. They are no supply entry, and
the chip must not connect there.

Inside the block the partitions' TopMetal1 pins and every macro's supplies,
the macros' array supply included, are joined to the straps. The static IR
drop inside the block is limited to 3% per rail in total, shared out as given
in :doc:`spec` (Power and IR drop), so the chip's own drop to the straps comes
on top of that.

Power per mode
~~~~~~~~~~~~~~

We read the routed block flat, with the partition's netlist and parasitics
in its four places, on the bench's activity simulated on the routed netlists
of both levels (``make power-report`` among release 1.2's own checks): the
sustained workload in ``func_hr``, from its first tick to the end of the run,
and the survey run in ``func_sv``, from its first tick on CLKS to the request
that changes back. Clock network, registers, logic and macros are the
internal and switching power of the timer's clock, sequential, combinational
and macro groups, and leakage is that of every cell. Run r11, release 1.2, in mW:

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 12 12 12 16

   * - mode
     - corner
     - clock network
     - registers
     - logic
     - macros
     - leakage
     - total
   * - ``func_hr``
     - typ
     - 44.67
     - 63.87
     - 19.42
     - 11.08
     - 0.04
     - 139.07
   * - ``func_sv``
     - typ
     - 17.18
     - 21.73
     - 2.56
     - 1.44
     - 0.03
     - 42.94
   * - ``func_hr``
     - slow
     - 36.14
     - 51.63
     - 15.99
     - 9.40
     - 0.16
     - 113.31
   * - ``func_sv``
     - slow
     - 13.90
     - 17.37
     - 2.10
     - 1.27
     - 0.15
     - 34.79

Survey takes about 31% of the high-rate power. Of the survey figure, 91% is
clock network and registers, whose power is mostly that of their clock pins.
The bench's epochs
are 1,000 cycles long against 1 ms in service, so the logic and macro figures
stand well above a station's, while the clock figures do not. The slow corner
reads below the typical one because its supply is 1.08 V. Signals driven by
the block's input ports are not counted, and the CLKH tree ahead of the
muxes runs in survey too (0.17 mW), as the bench runs it.

Service power
~~~~~~~~~~~~~

The bench's epochs are 1,000 cycles, so its power says little about a
station, where an epoch is 1 ms: 153,450 cycles of CLKH in high rate and
61,380 of CLKS in survey, of which the engines' pass takes about 560. We
therefore measure the block as a station runs it, the same way for every
release (``make service-activity service-power``), and this is the figure
that the survey power targets of release 2.0 are judged on.

Activity comes from a harness of its own (``tests/power/``), which drives the
routed netlists of both levels with the bench's correlator, formatter, AHB
master and scoreboard unchanged, so that every output is still checked
against the reference models. The harness starts all 512 channels between 40
and 52 dB-Hz, with the S4 window at its service length of 6,000 records. In
high rate every channel gets a dump in every epoch. For survey the bank is
switched live to CLKS and the correlator sends dumps for the L1 channels
only, 64 per antenna, as the specification assigns them. Three windows are
simulated in each mode, each in a run of its own, because the simulator
writes its activity file only when a run ends:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - window
     - contents
   * - idle
     - 2,000 cycles of the tracking clock with no tick, no dump, no record
       and no host access, after the stream has gone quiet
   * - ten epochs, solver
     - ten epochs with ticks 1,000 cycles apart, with the gain interval at 10
       epochs; the harness ticks until the channels have closed their first
       records and opens the window at a solver pass (tick 20), so that
       exactly one pass falls inside, and counts its gain words (1,024 in
       high rate, 512 in survey)
   * - ten epochs, no solver
     - ten epochs from tick 21 (high rate) or 22 (survey) with the gain
       interval at 1,000 epochs, so that the solver does not run

Each window is timed for power flat, with the partition's netlist and
parasitics in its four places, at the typical and the slow corner, and every
pin must take its activity from the window's file, at least 95% of all pins
and of the registers' clock pins. A service epoch of N cycles of the mode's
clock is then built from the windows as

   P = ((1000 - s) P_plain + s P_solver + (N - 1000) P_idle) / N,

where P_plain and P_solver are the power of the ten-epoch windows without
and with the solver, P_idle that of the idle window, and s = 1000 x 10 / 100
cycles, because the ten-epoch window holds one solver pass where a station
runs one every 100 epochs. Each epoch thus carries its own pass, its records
into the S4 unit (52 a bank in high rate, 26 in survey) and a hundredth of a
solver pass, and the rest of the 1 ms is idle. The S4 unit's window end,
once a minute for each channel, is left out, and so is the activity of the
input ports' drivers. The simulator's activity files give every net that is
high when the trace starts one toggle more than it had; we leave that in, as
for the bench's power figures, and it counts alike in every release.

Routed netlists lose most units' names in their logic, and a leaf buffer of
the clock tree can serve several units, so the power of each cell is shared
out by stated rules before anything is measured:

- A register or latch belongs to the unit of its instance name
  (the RTL instance below the level, and for an engine or the S4 unit the
  instance below that), and a macro to its wrapper's unit.
- A cell of the clock network (reached from a clock pin through buffers,
  inverters, the muxes and the clock gates) whose registers all lie in one unit
  goes to that unit, and so does a share of a leaf buffer's power in
  proportion to the number of its registers in each unit. The other cells
  of the tree, the trunks that serve several units, stand in a row of their
  own for each level. The tree is also reported split into the cells above
  the gates, the gates and the cells below them.
- A logic or repair cell goes in equal shares to the units of the registers,
  macros, clock gates and output ports that its output reaches through
  logic.
- Fill, tap and decap cells stand in a row of their own.
- For the gating plan, register groups (the registers of one name in one
  instance) are ranked by their clock-pin power, which is their power in
  the idle window, plus their share of the tree, where every cell of the
  clock network is spread evenly over all registers below it.

Release 1.2, on the routed netlists of run r11 (a clean clone of its commit),
gives (``runs/service_power_1_2.txt``):

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 12 12 12 12

   * - mode
     - corner
     - clock network
     - registers
     - logic
     - macros
     - leakage
     - total
   * - ``func_hr``
     - typ
     - 38.28
     - 46.30
     - 0.25
     - 0.64
     - 0.03
     - 85.50
   * - ``func_sv``
     - typ
     - 15.68
     - 18.80
     - 0.12
     - 0.25
     - 0.03
     - 34.88

A station's epoch is more than 99% idle cycles, so the service figure is
nearly that of the idle window: clock network and registers are 99% of it.
The record FIFO alone takes 39 of the 85.5 mW in high rate, with its
registers' clock pins and its share of the tree, and 29 mW of the 38 mW of
clock network is the partitions' trees, nearly all of it ahead of the
engine's gate.

Release 2.0's development layout of run r12, which is not signed off,
draws 7.64 mW in ``func_sv`` and 17.45 mW in ``func_hr`` at the typical
corner, and 6.37 and 14.40 mW at the slow one (``runs/service_power_2_0_r12.txt``):
21.9% and 20.4% of release 1.2's. The power per unit before and after is in
the run record (``runs/r12_release_2_0_layouts.rst``). The layouts of the whole run r16, also not
signed off, draw 7.79 mW in ``func_sv`` and 17.67 mW in ``func_hr`` at the
typical corner, and 6.49 and 14.58 mW at the slow one, 22.3% and 20.7% of
release 1.2's (``runs/service_power_2_0_r16.txt``).

Blockages
---------

The top's abstract obstructs its whole outline on Metal1 to TopMetal2, every
layer that it uses: Metal1 for the rails, Metal2 to TopMetal1 for signals and
TopMetal2 for the supply. The chip routes nothing over the block and reaches
it only at its pins.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - edge
     - pins
     - layer
     - shape
   * - north
     - 827
     - Metal4, the stream's on Metal2 and Metal4
     - 0.3 um wide and 1 um deep, in the correlator's order west to east
   * - west
     - 146
     - Metal3
     - 0.3 um wide and 1 um deep, within the south 352 um

The pin shapes lie inside the obstructions, as the abstract writer leaves
them. The router reached the partitions' pins, whose abstract is written the
same way. The partition's own abstract obstructs Metal1 to TopMetal1 and has
its pins on Metal4 on its north and south edges, with its supply pins on
TopMetal1.

What the chip must provide at the pins
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - pins
     - the chip must provide
   * - ``clkh``, ``clks``
     - 153.45 MHz and 61.38 MHz, asynchronous to each other, with 50% duty at
       the pins, and with the same timing at the bank's pins as at the
       correlator's clock pins
   * - ``hclk``, ``sclk``
     - 50 MHz and 25 MHz, 50% duty; ``sclk`` only in scan shift
   * - every input
     - a driver at least as strong as ``sg13g2_buf_4``, within the budgets
       of Port timing
   * - every output
     - at most 10 fF of load
   * - ``rst_n``, ``hresetn``
     - the minimum lengths of Resets; no clock needs to run
   * - ``scan_mode``
     - static, 0 in the functional modes; ``scan_en`` 0 unless shifting
   * - ``rate_ack_cor``, ``rate_ack_fmt``
     - the handshake of Rate change, from any clock
   * - supplies
     - VDD and VSS on the TopMetal2 straps, with the drop above

The duty cycle at the pins matters because no phase at a mux output may fall
under 3.2 ns, and half of the CLKH period is only 3.258 ns. With exactly 50%
at the pins, the routed hub of release 1.1, which release 1.2 keeps,
leaves a shortest phase of 3.240 ns at the slow corner (``u_mux_t`` high; run
r11, ``runs/switching_report_1_2.txt``), so the chip's clock tree may distort
the duty by 40 ps at most. Release 1.0's hub left 3.210 ns, or 10 ps.

Port timing against the correlator's clock
------------------------------------------

The budgets are those of :doc:`constraints` (Port budgets): 2.6 ns, 6.5 ns
and 20 ns for the correlator and the rate request, 2.9 ns, 7.3 ns and 20 ns
for the formatter stream, and 10 ns for AHB-Lite (20 ns in shift), in
``func_hr``, ``func_sv`` and ``shift``. The project's constraints count them
from the bank's own register that lies nearest the mean arrival of its clock
(``at_mean_arrival``). That register shares its tree with the port registers,
so part of the OCV between the two sides cancels.

The chip's constraints count them from virtual clocks instead:

- ``CORRELATOR`` stands for the correlator's and the formatter's port
  registers. Its latency is the correlator's insertion, 5.1 ns at the slow
  corner. At the typical and fast corners the requirements give none, and it
  carries the bank's own mean arrival at its tracking registers in
  ``func_hr``, which the correlator must match. It keeps these latencies in
  ``shift`` (see Shift latency of the correlator's clock).
- ``FABRIC`` stands for the AHB master's registers and carries the bank's own
  mean arrival at its AHB registers.
- Each latency takes the same 5% early and late derates as the bank's trees,
  because the two trees share only the chip's clock source.
- The corner is chosen by setting ``trk_corner`` to ``typ`` or ``fast``
  before the file is read. It defaults to ``slow``.

The virtual clocks join their real clocks in every exception between clock
sources. Drivers, loads, case analysis and derates stay as sign-off has them.
In the partition's constraints ``CORRELATOR`` also stands for the top's
registers at the link ports, and ``TCLK`` takes as source latency the part of
the top's tree ahead of the partition's clock pin, so that the partition's
registers sit at the same insertion.

``make port-timing`` times the routed top on the partition's models once
with the project's constraints and once with the hand-off constraints of each
mode and corner. On the layouts of the release 2.0 sources (run r16) every
port group meets under the chip's constraints but one: ``scan_out[16]``
misses setup by 0.126 ns in ``func_hr`` at the slow corner, where the
project's constraints give +0.129 ns. ``hresp`` holds by 0.047 ns in shift and
0.052 ns in the functional modes at the fast corner. Its register sits at the
fabric's mean arrival and its path to the pin is short, while the chip's
reference puts the late derate on the whole insertion of ``FABRIC`` and the
early one on the launch, about a tenth of the 1.9 ns insertion, with the hold
uncertainty of 0.05 ns on top. The flow repairs the outputs' hold against
these references with a margin of 0.1 ns, but measures them before its last
changes, so the final margin came out 3 ps short of the hold uncertainty.
Both stand in the pending list. The release 1.2 figures follow (run r11,
``runs/port_timing_1_2.txt``). The latencies of the hand-off files were:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode
     - clock
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``func_hr``, ``shift``
     - ``CORRELATOR``
     - 5.100
     - 3.183
     - 2.133
   * - ``func_sv``
     - ``CORRELATOR``
     - 5.100
     - 3.177
     - 2.129
   * - ``func_hr``, ``func_sv``
     - ``FABRIC``
     - 4.549
     - 2.846
     - 1.946
   * - ``shift``
     - ``FABRIC``
     - 4.704
     - 2.938
     - 2.009

Against the project's constraints, the chip's constraints move the worst
slack of the top's port groups as follows in ``func_hr`` (in ns):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ports
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - correlator inputs
     - -0.022
     - +0.020
     - 0.000
     - 0.000
   * - ``dump_ready``, ``nco_*``
     - +0.020
     - -0.022
     - 0.000
     - 0.000
   * - ``rec_valid``, ``rec_last``, ``rec_data``
     - -0.356
     - -0.397
     - -0.154
     - -0.154
   * - ``rate_req``, ``rate_sel``
     - -0.356
     - -0.397
     - -0.154
     - -0.153
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - -0.428
     - -0.440
     - -0.179
     - -0.187
   * - ``scan_out``
     - +0.020
     - -0.397
     - 0.000
     - -0.154

The outputs of the top's own registers lose the most, because their reference
register shared the whole tree with them. Under the chip's constraints every
port group meets setup and hold in every mode and corner, the hold
uncertainty of 0.05 ns included. The smallest figures are these:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - group and check
     - mode, corner
     - slack (ns)
     - port
   * - stream outputs, setup
     - ``func_hr``, slow
     - +0.007
     - ``rec_data[53]``
   * - AHB outputs, hold
     - ``shift``, fast
     - +0.001
     - ``hresp``
   * - scan inputs, setup
     - ``func_hr``, slow
     - +0.143
     - ``scan_in[10]``
   * - scan outputs, hold
     - ``shift``, fast
     - +0.119
     - ``scan_out[17]``
   * - rate outputs, hold
     - ``shift``, fast
     - +0.186
     - ``rate_sel``

``hresp`` holds by 1 ps in shift and 7 ps in the functional modes at the fast
corner against ``FABRIC``, as in release 1.1, whose ECOs left that path alone.
``rec_data[53]`` is limited by its path, not by the ECO. The packer's flop is
clocked through ``u_pack.u_beat_gate`` and sees its clock at 5.35 ns late,
against 4.84 ns early for the chip's, so the 5% derates on the two trees
cost about 0.5 ns. The data then drives the long wire to the north-east pin
through ``rebuffer10952`` (``sg13g2_inv_2``, 1.36 ns) and the output buffer
(0.51 ns). Release 1.2's ECO leaves that path as release 1.1 had it.

Shift latency of the correlator's clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift the chip must give the correlator's and the formatter's port
registers the same clock insertion as in the functional modes: 5.1 ns at the
slow corner, and at the typical and fast corners the bank's own arrival in
``func_hr`` (3.183 ns and 2.133 ns). The bank's own registers sit about
0.36 ns earlier in shift at the slow corner (4.74 ns), because SCLK reaches
them without the CLKH pin's path ahead of the muxes. We do not ask the chip
for that arrival, because a chip drives its correlator from one tree in every
mode and cannot give it an insertion that depends on the mode.

The hand-off constraints of release 1.2 carry this latency for
``CORRELATOR`` in ``trk_bank_shift.sdc``. ``FABRIC`` keeps the bank's own
arrival at its AHB registers in every mode. Release 1.1's shift file gave
``CORRELATOR`` the bank's own shift arrival (2.970 and 2.005 ns at the
typical and fast corners), under which ``rate_sel`` and ``scan_out[16]``
still missed hold at the slow corner. Release 1.2's top ECO adds a delay cell
before each of ``rate_req``, ``rate_sel``, ``scan_out[16]`` and
``scan_out[17]``, which missed hold against the functional latency by up to
0.113 ns (release 1.2's ECO notes). With the later ``CORRELATOR`` of shift, the
hold of the other outputs in shift falls by the same amount against release
1.1's file (``rec_data[54]`` to +0.099 ns at the fast corner, run r11), and
their setup rises by it.

The partition's hand-off constraints count its budgets from the same virtual
clocks. They were not timed on the partition alone for releases 1.1 and 1.2.
From release 2.0 on ``make partition-handoff-timing`` times the routed
partition alone under them, in every mode and corner. It misses setup by up to
0.195 ns in ``func_hr`` at the slow corner on ``dump_valid``, ``wr_valid``,
``obs_ready`` and ``wr_addr``, and hold by up to 4 ps at the fast corner on
``dump_valid`` and ``dump_pi[7]``. Those constraints put each side's whole
insertion under the 5% derates with no common path, about 0.5 ns at the slow
corner, where the partition's own constraints count from a register that
shares its tree. The misses stand in the pending list. Inside the bank the
top's constraints are the ones that count, and its flat timing, which meets,
joins both levels.

Clocks and insertion
--------------------

``clkh``, ``clks``, ``hclk`` and ``sclk`` enter on the west edge next to the
clock hub. The hub's five glitch-free muxes pass CLKH, CLKS or SCLK to the
four partitions (``TCLK_A0`` to ``TCLK_A3``) and to the top (``TCLK_T``),
and the HCLK test mux passes HCLK, or SCLK in shift, to the AHB slave. Every
tree after a mux is shared by both functional modes, so a sink's insertion
differs between them only by its mux's two gated paths.

The tree is built so that the mean arrival at the port registers is 5.1 ns
from the pins at the slow corner, within the tolerance of 0.10 ns derived in
:doc:`spec` (Clock tree and insertion), in both functional modes. The port
budgets hold at chip level only while the correlator's port registers also
see 5.1 ns. Insertion here is nominal, midway between the late and early
arrival under the 5% derates. In run r11 (release 1.2) the flat mean at the
879 port registers is 5.120 ns in ``func_hr`` and 5.112 ns in ``func_sv`` at
the slow corner (5.110 and 5.102 ns in release 1.1, run r10), the registers
of the whole block lie within 0.30 ns of each other in every mode, shift
included (``make clock-tree``), and no sink moves more than 0.020 ns between
the functional modes (``runs/insertion_report_1_2.txt``). Each model carries the
insertion of its level in its clock tree path arcs, so that a chip tree can be
balanced against it.

Rate-change handshake
---------------------

A rate change is a write-to-start command in an AHB register. The bank's rate
sequencer runs it between epochs, after every partition has finished its pass,
and the correlator and the formatter take part through ``rate_req``,
``rate_sel``, ``rate_ack_cor`` and ``rate_ack_fmt`` (:doc:`interface`, Rate
change handshake):

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - step
     - action
   * - 1
     - ``hold`` rises inside the bank. No dump, link beat, state write or
       stream beat is taken or offered until it falls, and a tick is ignored.
   * - 2
     - ``rate_sel`` shows the target (1 survey), and ``rate_req`` rises 4
       cycles after ``hold``.
   * - 3
     - The correlator stops, switches its own clock to ``rate_sel`` and raises
       ``rate_ack_cor``. The formatter does the same with ``rate_ack_fmt``.
   * - 4
     - Once both acknowledges are seen high, the muxes change over.
   * - 5
     - Once all five muxes show only the new source, ``hold`` and
       ``rate_req`` fall together.
   * - 6
     - The neighbours lower their acknowledges. A further change waits until
       both are low.

The correlator and the formatter must:

- send no tick or dump, and expect no beat, from raising the acknowledge
  until ``rate_req`` falls,
- raise the acknowledge only when their own clock runs at ``rate_sel``, keep
  it high until ``rate_req`` falls, and lower it after that,
- when ``rate_req`` falls, run at the rate that ``rate_sel`` shows, which
  differs from the target only after a change cut short by ``rst_n``,
- acknowledge soon enough that the change ends before the next tick. The
  window opens after cycle 560 of an epoch, which in the switching test with
  ticks 1,000 cycles apart leaves about 440 cycles for the whole change.

``rate_req`` and ``rate_sel`` leave registers on ``TCLK_T`` with the
correlator's budget. The acknowledges are asynchronous levels into two-flop
synchronizers on ``TCLK_T`` and may come from any clock. Their paths are
bounded to one tracking period and have no hold check. ``rec_valid`` falls
in the cycle after ``hold`` rises, and a beat withdrawn in this way is offered
again, unchanged, after the change.

Resets
------

``rst_n`` clears the tracking logic and ``hresetn`` the AHB slave. Both are
low active, asserted asynchronously in every flop that they clear and
released through two flops of each domain clock. No clock needs to run while
a reset is asserted. The figures are those of :doc:`interface` (Resets):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - reset
     - figure
   * - ``rst_n``
     - asserted for at least 16.3 ns (one CLKS period)
   * - ``hresetn``
     - asserted for at least 10 ns
   * - both together
     - asserted together for at least 16.3 ns, which also clears the clock
       source and moves the tracking clock to CLKH
   * - ``rst_n`` released
     - ticks are ignored for 258 cycles of the tracking clock, ``dump_ready``
       rises 260 cycles after the release and ``busy`` 259 (each one cycle
       later when a synchronizer resolves late)
   * - ``hresetn`` released
     - an AHB access is accepted 2 HCLK cycles later. A state write or a
       ``S4_WINDOW`` or ``GAIN_INTERVAL`` write crosses once the tracking
       side's acknowledge is seen low, 2 HCLK cycles later when it was low at
       the assertion, and a rate request 2 ``TCLK_T`` cycles after the access

Neither reset alone changes the rate. While ``rst_n`` is asserted and during
the sweep after it, ``dump_ready``, ``nco_valid``, ``rec_valid`` and
``rate_req`` are low. While ``hresetn`` is asserted, ``hreadyout`` is high and
``hresp`` OKAY, with no register access taken. In the constraints both resets
are bounded to one tracking period from their pins, with no hold check.

Scan
----

The block has 20 scan chains, four per partition and four in the top, shifted
on ``sclk`` at 25 MHz with ``scan_mode`` and ``scan_en`` high. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``, partition n owns chains 4n to 4n+3 and
the top owns chains 16 to 19. The chain lengths and the order of the flops are
written by the scan stitching step for the pattern generator. The macros are
not in the chains, and their BIST ports are tied off.

Open items
----------

Release 1.0 is signed off at both levels, and run r11 signed it off again
(``runs/r11_release_1_2.rst``). The own checks that miss stand in
``signoff/pending`` with their figures, and so do the following points of the
hand-off:

- Release 1.1's trk_ant-eco configuration stays open on one goal, the mean
  C/N0 error from 30 to 55 dB-Hz (0.479 dB against 0.3 dB, run r10).
  Release 1.2 meets it (release 1.2's ECO notes).
- The top's model of ``func_hr`` reads ``rec_data[53]`` 0.011 ns short
  of setup at the slow corner under the hand-off constraints, where the
  routed top holds it by 0.007 ns (run r11). The model is 18 ps
  pessimistic there, within the 20 ps of the model check, so a chip timed on
  it sees a miss that the layout does not have. Upsizing the inverter that
  drives the pin's long wire (``rebuffer10952``) would remove it.
- ``hresp`` holds by 1 ps against ``FABRIC`` in shift at the fast corner
  (Port timing), as in release 1.1.
- The delay cells of release 1.2's top ECO stand 50 to 115 um from the
  buffers of their ports, because the west edge has no free site nearer, so
  the outputs hold by more than they need.
- The correlator's insertion at the typical and fast corners is not given.
  The constraints take the bank's own, and the correlator must match it.
- The abstract lists Metal1 rail ends as supply pin shapes on the west edge
  (Power).
- The partition's models give ``rst_n`` as a recovery arc without clock
  latency, for a bound that ignores latency as the bank's constraints do.
  Timed against the clock with its latency, the arc reads the partition's
  insertion pessimistic. The top's reset and acknowledge arcs are measured
  against the same kind of bound.
- The kit gives the macros' fast timing at -55 C, against -40 C for the
  cells, so hold into and out of the macros at the fast corner rests on that
  view.
- S4 and sigma-phi accuracy is checked against the reference model only within
  the bound given in :doc:`s4`.
