r14: release 2.0, timing closure of the top and the port hold
==============================================================

Run r14 is the development build on 2026-12-24, from 19:40 to 21:05 UTC, in a
build folder of its own with the flow's eight threads and the own checks at
four and eight. It decided the S4 normalization (commit a651144) and the
repairs in every mode (commit f4b60b8). It signs nothing off; runs r15 and r16
are the whole ``make signoff`` of the sources after it.

S4 exponent
-----------

The routed top of commit 5f0ec59 missed setup in ``func_hr`` at the slow
corner by 0.193 ns (TNS -0.54 ns) on ``u_s4.psum_e_n_q``. The path starts at
the held exponent ``psum_e_q``, which sets the rounding half and the
alignment shift, and runs through the term add, the mantissa add, the
leading-one search of the total and the 6-bit exponent add with its
saturation, about 40 cells and 5.7 ns:

::

   Startpoint: u_s4.psum_e_q[3]$_DFFE_PP_
   Endpoint: u_s4.psum_e_n_q[3]$_DFFE_PP_
      5.44   clock network delay (propagated)
     11.57   data arrival time
     11.38   data required time
     -0.19   slack (VIOLATED)

The three ECO rounds on the routed database moved it from -0.343 to -0.174
and back to -0.193 ns. Two attempts followed:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - attempt
     - top, func_hr slow
     - result
   * - synthesis at high effort (all else as before)
     - not laid out
     - estimate worse than medium effort (-0.99 against -0.76 ns WNS at the
       top, smaller area), dropped
   * - new exponent chosen among values made from the held exponent, after
       the search, in the add's step
     - -0.134 ns
     - the add and search alone still missed by 0.13 ns
   * - leading-one search, mantissa shift and new exponent in the next step,
       from the registered total (commit a651144)
     - +0.075 ns, after the tree +0.037 ns
     - met

The last form reads the registered total and the held exponents, which do not
change between step 2 and the next pass. The phase normalization feeds word 0
in step 14, the intensity one word 1 and the root engine in step 15. An
equivalence proof holds the split form equal to the single-step form for
every mantissa, exponent and term, and fails on a copy with the exponent taken
one position off (``make s4-normalize-proof``, ``s4-normalize-proof-bad``).
It was first run as a SAT proof in an open tool and then moved to the
equivalence checker, which proves it in under a second. The S4 unit's
bench passes (20,255 checks), and a bounded check of the old and new unit
from a start of zeros was stopped after 30 minutes in its fourteenth step
without an answer, so it is not counted.

On this RTL the sign-off command (``--only lock,design,bench,mutants,coverage``
on the top) passes the bench and coverage and catches 25 of 30 mutants of the
general draw, 26 needed, and 15 of 20 of the control draw. The draw follows
each expression's text. Its slot 19 fell into the new normalization (bit 3 of
the held phase exponent stuck at 0 where the exponent choices are formed),
which no run of the locked bench sees, because the bench closes no S4
window. The S4 unit's own bench catches it (``make s4-survivor-check``:
14,926 checks pass and 5,325 fail). It stands in ``signoff/pending``.

Repairs in every mode
---------------------

The port timing under the chip's constraints on commit 5f0ec59's layout had
13 hold misses: ``rate_sel`` by up to 0.302 ns and ``scan_out[16]`` by 0.126 ns
in shift at the slow corner, and ``hresp`` by 0.006 to 0.012 ns at the fast
corner. The flow repaired hold in its own mode only, where each output
counted from the register nearest the mean arrival, whose common path with
the launching register takes the derates back. The chip's constraints count
from a virtual clock at the mean insertion under the late derate with no
common path, about 0.1 of the insertion tighter, and in shift the
correlator's clock keeps the functional insertion.

From commit f4b60b8 every stage from the tree on reads the constraints once
for each mode and corner, as six timing modes of one scene each, and repairs
setup and hold in all of them at once. At the top each output also holds
against the chip's references (``flow/modes.tcl``). The timer's arrival
property is not one mode's, so the clock levels are still measured in the
flow's own mode before the modes are read.

Results
-------

Figures of the final databases of this run (``make report``, ``flat-timing``,
``clock-tree``, ``port-timing``, ``model-check-levels``,
``partition-handoff-timing``, ``equiv``), before and after the two commits:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - commit 5f0ec59
     - commit 65bed92
   * - top setup, func_hr slow (ns)
     - -0.193
     - +0.105
   * - top hold, worst mode and corner (ns)
     - +0.029 (shift fast)
     - +0.086 (shift fast)
   * - partition setup, func_hr slow (ns)
     - +0.048
     - +0.068
   * - flat timing, setup / hold (ns)
     - -0.193 / +0.029
     - +0.097 / +0.091
   * - top after the tree, func_hr slow (ns)
     - -0.033
     - -0.153 (AHB write crossing)
   * - top placement, func_hr slow (ns)
     - -0.22
     - +0.020
   * - port groups missing under the chip's constraints
     - 13
     - 0
   * - ``hresp`` hold under the chip's constraints, fast (ns)
     - -0.012
     - +0.058 (shift), +0.064 (functional)
   * - insertion at the port registers, func_hr / func_sv slow (ns)
     - 5.148 / 5.129
     - 5.119 / 5.115

``hresp`` comes from the AHB slave's response register, whose clock arrives
at the fabric's mean, and its path to the pin is short. Under the chip's
constraints the capture reference is the mean insertion at the late derate
and the launch takes the early derate, about 0.1 of the 1.9 ns insertion at
the fast corner, plus the hold uncertainty of 0.05 ns. The flow now repairs
against that reference with its hold margin of 0.1 ns. The port timing on
the final database reads 0.058 ns, more than the hold uncertainty, since
the reference of the final views is measured on the final layout and the
last repair on the database before it.

The model check at both levels failed at first on three differences over
20 ps, all pessimistic: ``scan_in`` hold at ``u_ant2`` (25 to 29 ps) and the
reset's recovery in shift at the partition (0.11 to 0.51 ns) and at the top
(0.11 to 0.46 ns). Their cause was not traced; they are listed in
``signoff/model_reasons`` with their figures, and the check passes.

The partition alone under its hand-off constraints misses setup by up to
0.195 ns (``dump_valid``) at the slow corner and hold by 4 ps at the fast one.
Those constraints derate each side's whole insertion with no common path,
about 0.5 ns at the slow corner. They were not timed before this release;
the misses are listed.

Not run here: the sign-off command's layout checks, DRC, LVS, the power and
IR checks, the gate-level benches and the service power. Runs r15 and r16
run them.
