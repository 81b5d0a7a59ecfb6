r2: first placement
===================

The first placements of the partition, made while the RTL was still being
integrated, missed setup in every mode by the same path. The figures below are
from the first of them.

.. code-block:: text

   obs_valid (output)   2.42   4.24   -1.82 (VIOLATED)
   wr_ready (output)    2.42   4.23   -1.82 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ns)
     - TNS (ns)
   * - func_hr
     - -1.82
     - -6.53
   * - func_sv
     - -4.15
     - -8.29
   * - shift
     - -4.84
     - -9.67

The path ran from the ``hold`` input through one gate to ``obs_valid`` and
``wr_ready``. Both ends are link ports, each with its budget, and together the
two budgets leave less than the period for a path from port to port. No
placement can close it.

The fix was in the RTL: the partition registers ``hold`` once before it gates
the two outputs, so both fall one cycle after ``hold`` rises. The rate
sequencer raises ``hold`` several cycles before it asks the correlator and the
formatter to stop and long before any clock moves, so a beat in the first
cycle of ``hold`` is harmless. The partition unit bench now checks the rule
from the second cycle of ``hold``. After the fix the partition placed at
-0.064 ns in func_hr, with only SRAM read paths left (r3).

The worst hold figure (-0.57 ns) is by ideal clocks and was not looked at.
