r11: clock tree and repair on the third-round RTL
=================================================

Run: `make repair` (4 threads) on commit 32589c5, after r10's placement, with the tree and repair stages of r09.
It shows what the tree costs the new netlist before any routing of it.

.. list-table::
   :header-rows: 1

   * - figure
     - r10, placed, ideal clocks
     - after the tree
     - after repair
   * - slow WNS (ns)
     - -0.704
     - -1.719
     - -1.507
   * - TNS (ns)
     - -139.3
     - -450.0
     - -348.2
   * - hold WNS, slow and fast (ns)
     - -0.695
     - -0.250, -0.171
     - +0.042, +0.029

From `make check-clock-tree` on 9_repair.odb (placement parasitics, slow corner):

.. code-block:: text

   clk_jd sinks 12975 insertion_max_ns 2.797 insertion_min_ns 1.180 mean_ns 2.409 skew_ns 1.616
   clk_ctl sinks 209 insertion_max_ns 1.151 insertion_min_ns 0.944 mean_ns 1.116 skew_ns 0.206
   PASS check-clock-tree: insertion delay of every clock within 3.0 ns (slow corner)

The tree took 46 buffer copies (12 for the SRAMs, the rest for over-limit buffers).
Setup repair, held to five passes, inserted 448 buffers and sized up 662 cells; hold repair inserted 1,001 buffers, about half of the 1,953 that r09's predecessor needed with the SRAMs on a tree of their own.

The tree costs about 1 ns of slack.
The worst path after repair runs from the sequencer's previous_count into a wide port's address register, which is clocked 0.35 ns before the launching register, and clock gate enables lose the time by which their gates are clocked ahead of the registers behind them.
The next step is to place those capture registers and gates on earlier or later tree levels on purpose (useful skew after the tree) and to let repair run to the end rather than five passes; neither has been tried.

A global route of this database (`make grt ALLOW_CONGESTION=1 GRT_ITERATIONS=15 ANTENNA_REPAIR=0`, 4 threads, 16 minutes) left an overflow of 596 and gave, on global-route parasitics, slow WNS -2.435 ns, TNS -946.9 ns, and hold -0.567 ns (slow) and -0.709 ns (fast).
Against r09's route of the older RTL (-1.887 ns, -1,854 ns) the total is halved but the worst path is longer, which points again at the tree's skew on the sequencer's address and gate paths rather than at logic depth.
It has not been routed in detail.
