r06: second timing round, cycle-exact
=====================================

Run: `make BUILD_DIR=build/timing2/flow place` on the RTL of commit d18ff5f, the same flow as r05, with the spares legalized with the other cells.

Changes, each cycle-exact and checked by the golden trace of the workload run (11 of 11 bench runs pass):

- lanes: the next accumulate's base is loaded a cycle ahead, and the sign flips are registered in the multiply stage. Yosys had merged the flips into one flop driving about 640 loads through a 2.6 ns buffer chain, and the first-term select drove 160 loads at the adder's input.
- result path: the lane-sum dump selects are decoded a cycle early.
- sequencer: the last two row indices are held in registers (an assertion checks them against the row count), the output-code lookup runs on both masks, and the term-count maximum is a tree.
- pivot: its step decodes are registered; ranker: the Booth negation is folded into a carry-in.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - synthesized cells (buffers)
     - 83,527 (5,157)
     - 84,554 (5,167)
   * - core at 52%
     - 2,844 x 1,780 um
     - 2,859 x 1,788 um
   * - placed WNS, slow corner, ideal clocks
     - -2.491 ns
     - -1.828 ns
   * - placed TNS
     - -2,219 ns
     - -1,288 ns
   * - hold WNS before the tree
     - -0.680 ns
     - -0.690 ns

From reports/place_timing.txt:

.. code-block:: text

   Startpoint: u_core.u_lanes.g_lane[3].u_lane.b_re[5]$_DFF_P_
   Endpoint: u_core.u_lanes.g_lane[3].u_lane.product_rr[30]$_DFF_P_
                                        -1.828   slack (VIOLATED)

Remaining worst paths, from an unlegalized report of the same database: the lane multipliers into the product registers (-1.85 ns), the sequencer's element, counts_held and last_table registers (-1.81, -1.56, -1.39 ns), the ranker's power stores (-1.17 ns), the result path's multiply (-0.90 ns), the lane accumulate (-0.85 ns), the pivot (-0.67 ns).

The first placement of this RTL stopped in detailed placement with DPL-0017 on spare_tie, with the spare region exclusive; an earlier one had failed the same way with it inclusive (run of 23:46 on an intermediate netlist).
The spares are now spread over a square beside the ranker and legalized with the other cells, without a region, and this run completed.

Next step.
The placed design still misses the -0.365 ns bar by 1.46 ns.
Each lane's 16 x 16 multiply sits in one stage with its final carry-propagate adder; keeping the product in carry-save form and adding it in the accumulate stage, or moving the Booth recoding into the operand stage, removes that adder without changing latency.
ABC's delay target (7.0 ns) is looser than the budget left after clock-to-Q, setup, uncertainty and derate, and a tighter target is to be judged at placement.
