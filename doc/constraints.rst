Constraints
===========

Each level has one constraints file, ``constraints/trk_ant.sdc`` for the
partition and ``constraints/trk_bank.sdc`` for the top. The sign-off run reads
it once for each mode with ``SIGNOFF_MODE`` set to ``func_hr``, ``func_sv`` or
``shift``. Synthesis and the router read it without that variable, and then
get high-rate timing with ``scan_mode`` and ``scan_en`` left free, so that shift
paths also get hold repair and ``scan_en`` gets a buffer tree.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 14 32

   * - mode
     - mux outputs and HCLK_T carry
     - ``scan_mode``
     - ``scan_en``
     - mux enables held
   * - ``func_hr``
     - CLKH (6.5167 ns), HCLK (20 ns)
     - 0
     - 0
     - CLKH enable 1, CLKS enable 0
   * - ``func_sv``
     - CLKS (16.2919 ns), HCLK (20 ns)
     - 0
     - 0
     - CLKH enable 0, CLKS enable 1
   * - ``shift``
     - SCLK (40 ns)
     - 1
     - 1
     - free

CLKH, CLKS, HCLK and SCLK are defined on their pins in every mode, so that the
muxes' synchronizers are always timed. The generated clocks ``TCLK_A0`` to
``TCLK_A3`` and ``TCLK_T`` sit on the outputs of the muxes' scan stage, and
``HCLK_T`` on the HCLK test mux. Each is a combinational copy of the source
that its mux passes in the mode. In shift the HCLK test mux passes SCLK, which
reaches the AHB-Lite registers as itself, so ``HCLK_T`` exists only in the
functional modes. The partition names its one clock ``TCLK`` on
``tclk`` and takes the period of its mode. Every clock has 0.05 ns of hold
uncertainty and the setup uncertainty of the specification. Cells and nets get
5% early and late derates, and every net is held to a fanout of 8.

Exceptions
----------

Each line gives the reason that stands beside the exception in the file.

* Mux enables (top, ``func_hr`` and ``func_sv``): the handover has settled on the
  mode's source, so ``u_sync_h2`` (its ``Q_N``, the CLKH enable) and
  ``u_sync_s2`` of each mux hold that state.
* ``scan_mode``: 0 in the functional modes and 1 in shift. It selects SCLK,
  bypasses the reset synchronizers and keeps the clock source from being
  cleared.
* ``scan_en``: 0 in the functional modes and 1 in shift. It selects every
  flop's scan input and opens the clock gates.
* Clock crossings (top): CLKH, CLKS and HCLK are asynchronous. Every path from
  one source's clocks to another's ends in a two-flop synchronizer or carries
  data held behind a request handshake, so it is bounded by
  ``set_max_delay -ignore_clock_latency`` to the shorter period of the two and
  has no hold check.
* ``rst_n`` (both levels) and ``hresetn`` (top): asserted asynchronously and
  released through synchronizers, so they are bounded to one tracking period
  and have no hold check.
* ``rate_ack_cor`` and ``rate_ack_fmt`` (top): asynchronous levels into
  synchronizers on ``TCLK_T``, bounded and without hold like the resets.

No clock groups are used. The only pins that could carry two clocks are the mux
outputs, and each carries exactly one generated clock per mode.

Port budgets
------------

Every port is driven by ``sg13g2_buf_4`` and loaded with 10 fF. Budgets count
from the mean clock arrival at the registers, through ``at_mean_arrival`` of
the sign-off helper, and every ``-min`` delay is 0 but the partition's
correlator inputs (see below).

The top's budgets are those of the specification:

.. list-table::
   :header-rows: 1
   :widths: 40 20 15 15 10

   * - ports
     - clock
     - func_hr
     - func_sv
     - shift
   * - ``a<n>_tick``, ``a<n>_dump_*``, ``a<n>_nco_*``
     - ``TCLK_T``
     - 2.6 ns
     - 6.5 ns
     - 20 ns
   * - ``rec_*``
     - ``TCLK_T``
     - 2.9 ns
     - 7.3 ns
     - 20 ns
   * - ``h*`` but ``hresetn``
     - ``HCLK_T`` (SCLK in shift)
     - 10 ns
     - 10 ns
     - 20 ns
   * - ``rate_req``, ``rate_sel``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``TCLK_T``
     - 2.6 ns
     - 6.5 ns
     - 20 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``HCLK_T`` (SCLK in shift)
     - 2.6 ns
     - 6.5 ns
     - 20 ns

The partition's budgets are the top's plus the top's own wiring up to the
partition's pins, so that the two levels together never use more than the
top's budget:

* Correlator ports: each top pin stands right above its partition pin, 12 um
  away on Metal4, behind one port buffer. We allow 0.2 ns for that at the slow
  corner, which gives 2.8 ns, 6.7 ns and 22 ns (shift, see below).
* Link ports (``obs_*``, ``wr_*``, ``busy``, ``hold``): these are no top ports.
  A link runs from the partition's south-west strip to the top's centre zone,
  up to about 2.5 mm, which takes about 1.3 ns buffered at the slow corner, and
  the top adds its register and merge logic. The top keeps 60% of the period
  and the partition gets 40%, which gives outside delays of 3.9 ns and 9.8 ns.
* Scan ports in the functional modes follow the link ports.
* Shift: the top's 20 ns plus up to 2 ns for its scan wiring from the west edge
  to the farthest partition, 22 ns on every port.

These figures stand in ``signoff/trk_ant.budgets.toml``. A path that runs
straight from a partition input to a partition output has to fit twice the
outside delay into one period, which no link port allows: such ports must come
from registers.

The partition's timing views for the top are written from its routed database
and extracted parasitics, in ``func_hr`` (with ``scan_mode`` at 0), one corner
a session. They read a copy of the constraints without the
``set_driving_cell`` lines, because the model would count a driver into every
arc. The same session writes the mean late clock arrival at the partition's
registers beside each view, with the clock pin undriven: 1.26 ns at the slow
corner and 0.60 ns at the fast one.

Flow and repairs
----------------

Placement and the tree read the file without ``SIGNOFF_MODE`` at the slow and
fast corners together. From the repair after the tree on, every stage reads it
once for each mode and corner (``flow/modes.tcl``): six timing modes of one
scene each, ``func_hr``, ``func_sv`` and ``shift`` at the slow and fast
corners, each with its own case analysis, all timed together. Setup and hold
are repaired in every mode at once, with a hold margin of 0.1 ns. Each stage
reads the modes again after the tree has changed, so that the budgets count
from the mean clock arrival of the moment. The clock levels at the top are
still measured in the flow's own mode, before the modes are read, because a
pin's arrival in that timer is not the arrival of one mode.

At the top each output port also gets setup and hold checks against the
chip's reference (``integration``, Port timing): a virtual ``CORRELATOR`` clock
at 5.1 ns at the slow corner and at the bank's own high-rate arrival at the
fast corner, in shift too, and a virtual ``FABRIC`` clock at the arrival of
the AHB registers, each under the early and late derates with no common path,
with the constraints' output budgets of each mode. The chip's setup and hold
at the outputs are then met inside the flow, by the same repairs, and no delay
cell is placed by hand. The references' latencies are measured again each
time the scenes get parasitics, estimated or extracted. Measured when the
modes are read, before any parasitics, they stood 0.3 to 0.6 ns early at the
fast corner and at FABRIC in run r16 (1.73 ns against the 2.02 ns that the
port timing report measures on the routed top for FABRIC in shift at the fast
corner), so the flow's hold checks at the outputs were easier than the chip's,
and ``hresp`` ended with 0.047 ns of hold slack; in that run the outputs also
had no setup check against the references, and ``scan_out[16]`` missed setup by
0.126 ns under the chip's constraints. In release 1.2 the flow repaired hold in
its own mode only, against the register nearest the mean arrival, whose
common path with the launching register takes the derates back, so
``rate_sel``, ``rate_req`` and ``scan_out[16]`` and ``[17]`` missed hold under
the chip's constraints and took delay cells in an ECO. Inputs keep the
project's budgets alone.

At the top, a partition's clock (``TCLK_A<n>``) reaches no register of the
top's own, only the partition's clock pin, and the sign-off helper takes no
macro or partition pin as a register. Named with ``TCLK_A<n>``, the correlator
and scan ports of a partition would count from the mux output, over 4 ns ahead
of the partition's port registers. They count from the mean arrival of
``TCLK_T`` instead. Both clocks come from the same source through matched
muxes, and the tree holds each partition's registers level with the top's
tracking registers within 0.05 ns, so this is the arrival that the
partition's own port registers see. The top chain on the AHB slave's registers
(bit 19) counts from the fabric's clock. The flow's repairs read the same file
as the reports and sign-off.

The partition's registers and the top's port registers share their clock only
up to the clock hub, so 5% OCV on both sides of the 5.1 ns trees costs about
0.3 ns of hold at the fast corner and 0.47 ns at the slow one on every path
between the levels. The delay cells for the correlator's inputs would have to
sit in the 24 um strip above the partitions, which holds the port buffers, so
the partition takes them itself: its correlator inputs carry a ``-min`` of
-0.3 ns, a tighter hold budget than the top's 0. At -0.4 ns the delay cells took up to 2.3 ns at the slow corner, and the same ports then missed setup at the top by 0.27 ns. The link and scan inputs
keep 0, because at the slow corner their 3.9 ns budget leaves no room for that
delay, and the top pads them beside the partitions' south edges.

The same OCV takes about 0.47 ns of every setup budget between the levels at
the slow corner. Only ``dump_valid``, which loads all 117 input registers of
the dispatch, missed by it at the routed top (-0.08 ns), so the partition times
it 0.4 ns tighter than the other correlator inputs.

The flow's own mode
-------------------

The file read without ``SIGNOFF_MODE`` gives no mode of the design. It takes
the clocks and bounds of ``func_hr`` and leaves ``scan_mode`` and ``scan_en``
free, and a free ``scan_mode`` opens the test bypass of every reset
synchronizer. ``rst_n`` and ``hresetn`` then reach the flops straight from
their pins and are bounded to the high-rate period of 6.5167 ns. That path
exists only in shift, where the bound is the 40 ns of SCLK. The mode serves
synthesis and the repairs, and its slack is not a sign-off figure at either
level.

At the top the bypass reaches the packer. We timed the final database with
the final SPEF scaled to the slow corner, one mode a session. Sign-off's
extraction was not run for these figures.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - mode
     - worst path to ``RESET_B`` of ``u_pack.packet[48]``, slow corner
     - slack
   * - flow
     - ``rst_n`` through the bypass of ``u_hub.u_rst_t``, 6.497 ns against
       the 6.5167 ns bound
     - -0.188 ns
   * - ``func_hr``
     - ``u_hub.u_rst_t.stage2``, recovery against ``TCLK_T``
     - +0.357 ns
   * - ``shift``
     - ``rst_n`` through the bypass, against the 40 ns bound
     - +33.295 ns

The final slack is therefore read in the three sign-off modes only, one mode
and one corner a session (``flow/report.tcl``), as sign-off reads it. With
both corners in one session the fast corner's port budgets count from a
reference about 0.04 ns later than with that corner alone (``rec_ready`` into
``u_pack.count``, +2.203 ns against +2.240 ns).

Note that ``read_sdc`` adds to the constraints that a session holds and takes
none away. In releases 1.0 to 1.2 the clock levelling in the route and ECO stages read
the file in survey mode and then again without ``SIGNOFF_MODE``, so the survey
read's case analysis keeps ``scan_mode`` and ``scan_en`` at 0 for the rest of
the session. The repairs and reports after the levelling time the top as
``func_hr`` does. This is why the ECO stage read +0.105 ns on the database
whose final report, in a fresh session, read -0.188 ns. Shift paths get their
hold repair in the tree stage, which reads no other mode, and in the shift
session after it (``flow/shift_hold.tcl``).

The stages of releases 1.0 and 1.1 stay as released, so that make rebuilds
their databases exactly. Sign-off still passes them, because it times every
mode in a session of its own with that mode's case analysis alone, and reads
what the layout is, not what the repairs saw. In run r10 the top's worst hold
in shift is +0.111 ns at the fast corner and +0.331 ns at the slow one
(sign-off's report of ``trk_bank``), so the repairs after the levelling, which
could not see shift paths, left shift hold positive.

Every ECO stage of release 1.2 read the constraints afresh for each mode. It
edited in one mode and then timed and repaired ``func_sv``, ``shift`` and
``func_hr`` in turn, one session each, so that no case analysis of another
mode stayed in force, and hold was repaired in every mode on the ECO's own
cells. From release 2.0 the stages read the modes as above. The first of them
drops what the session held before, the levelling's case analysis included,
and every mode then keeps its own.
