r02: first placement of the whole design
========================================

Run: `make place` at commit 55c8000 plus the core's work of that hour, netlist of r01, floorplan from 52% utilization (core 3,022 x 1,890 um), scan flops swapped in, ideal clocks, slow corner with 5% derate and 0.22 ns uncertainty.

From reports/place_timing.txt:

.. code-block:: text

   wns_ns -12.659
   tns_ns -26182.745
   hold_wns_ns -0.612
   Startpoint: u_core.u_sequencer.symbol[1]$_DFFE_PN0P_
   Endpoint: u_core.g_wide[0].u_port.wdata[5]$_DFFE_PP_
   ...                                   19.368   data arrival time
                                       -12.659   slack (VIOLATED)

Diagnosis.
The worst paths run through about 100 levels of logic in the issue sequencer: the mask of the current factor row, the code lookup, population counts, per-lane term counts and the next address were all formed combinationally in one cycle from the current position, into the memory port registers.
The lane multipliers and accumulators were not among the worst endpoints.

Fix (commit 2525db9).
The per-row values (mask, counts, bases and the four 16-entry tables from compacted index to code) are registered in the cycles before they are used, which are cycles that issue nothing (barrier, row start, drain), and the stall is formed from registered flags.
Assertions check at every issued bundle that each registered value equals its direct calculation; none fired in any case.
The change is cycle-exact: every read and symbol of the sustained workload matches the golden trace recorded from the plain RTL (commit 97aafe6), in the bench run +test=workload.

.. list-table::
   :header-rows: 1

   * - unit synthesis of jd_core, after repair_design, no placement
     - before
     - after
   * - worst slack
     - -11.85 ns
     - -2.55 ns
   * - factor memory address registers
     - -11.85 ns
     - +1.37 ns
   * - cells of jd_core
     - 71,643
     - 72,763

The remaining misses are the lanes' 40-bit accumulate (ABC maps it to a ripple chain), the lane sums in jd_result, and one term-count register of the sequencer.
