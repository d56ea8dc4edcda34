r04: Booth multipliers and ABC's own script
===========================================

Run: `make BUILD_DIR=build/camrose_jd_b place` on the RTL of commit 2525db9, with flow/synth.tcl changed to `synth -booth` and ABC's own script at the 7.0 ns target in place of the buffering and upsizing script of r01.
A trial synthesis of the same RTL with Booth multipliers but the old ABC script gave 181,212 cells (1.99 mm2), and with ABC's own script 73,576 cells (1.27 mm2), both without the flow's clock gates and buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - r01 (plain synth, buffering script)
     - r04 (Booth, ABC's own script)
   * - cells in the synthesized netlist
     - 201,665
     - 80,756
   * - lane array, without buffers
     - 66,496
     - 34,395
   * - flops
     - 11,818
     - 12,186
   * - core after scan, at 52%
     - 3,022 x 1,890 um
     - 2,831 x 1,773 um
   * - placed WNS, slow corner, ideal clocks
     - -12.659 ns (RTL before the issue-loop fix)
     - -3.695 ns
   * - placed TNS
     - -26,182 ns
     - -4,964 ns
   * - hold WNS before the tree
     - -0.612 ns
     - -0.691 ns

From reports/place_timing.txt of r04:

.. code-block:: text

   Startpoint: u_core.u_lanes.g_lane[0].u_lane.product_first$_DFF_P_
   Endpoint: u_core.u_lanes.dump_re[318]$_DFF_P_
   ... six buffers on product_first, then about 40 levels of the accumulate's carry chain

Diagnosis.
The lanes' 40-bit accumulate and the result path's lane sums were mapped as ripple carries (Yosys's default lookahead-carry unit), even where the RTL writes a carry-save step and a prefix adder, and ABC's delay target did not restructure them.
The fix of r05 maps every carry unit with Yosys's Kogge-Stone choice.
The size check's bound of 93,000 logic cells holds from this run on.
