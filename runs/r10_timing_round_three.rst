r10: third timing round, cycle-exact
====================================

Run: `make place` (8 threads) on commit 32589c5, and `signoff run signoff/camrose_jd.toml --only lock,design,bench,coverage,mutants -j 4` on the same RTL, which passed all five (slot cycles 56,712).

Changes, each cycle-exact (workload run's golden trace matches, 11 of 11 bench runs pass, 4 of 4 unit benches pass, and the bench built with assertions on passes with none firing):

- lanes: Booth recoding in the operand stage; each component's two products go through a carry-save tree and are registered as two words, so the accumulate stage is a 3:2 step and one prefix adder.
- pivot and result path: hand-built Booth multipliers with carry-save trees and prefix adders; the result's scale product stays in carry-save form until the write-back cycle.
- ranker: arriving powers and gains are registered before they are normalized, and the scanned code's store is read a cycle ahead with a same-cycle arrival forwarded (assertions `picked_current` and one on decide never meeting an arrival).
- sequencer: the population count is a tree, and the settling compare is registered in two steps (assertion `moved_current`).
- synthesis: ABC runs a delay-mapping script without its area rewriting and fraiging, which had rebuilt a 40-bit prefix adder 14 gates deep, at a 3.0 ns target.
- placement: `repair_timing -setup` after `repair_design`, on placement parasitics with ideal clocks. Without it, this RTL placed at -1.549 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (commit d18ff5f)
     - r10 (commit 32589c5)
   * - synthesized cells (without buffers)
     - 84,554 (79,387)
     - 79,100 (74,340)
   * - placed WNS, slow corner, ideal clocks
     - -1.828 ns
     - -0.704 ns
   * - placed TNS
     - -1,288 ns
     - -139.3 ns
   * - hold WNS before the tree
     - -0.690 ns
     - -0.695 ns
   * - coverage, lines and branches
     - 97.97%, 96.43%
     - 99.13%, 97.97%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

From reports/place_timing.txt:

.. code-block:: text

   Startpoint: u_core.u_sequencer.count[1]$_DFF_P_
   Endpoint: u_core.u_sequencer.counts_held[12]$_DFF_P_
                                     -0.704   slack (VIOLATED)

The bar of -0.365 ns is still missed by 0.34 ns.
What remains is the sequencer's control: the per-row term counts (counts_held, count_off), its state registers and the memory-port addresses, which all wait for the issue and stall decision that settles 5 to 6 ns into the cycle.
A rewrite that computed the next state for both values of that decision was tried and made the paths worse (ABC merged the two copies), and moving previous_count a cycle later matched the golden trace but broke an assertion written for it, so both were reverted.
Sequencer endpoints move by 0.3 to 0.5 ns between placements of unchanged sequencer RTL, so single runs are compared with care.
This RTL has not been routed; the routed run r09 is on the RTL of r06.
