Camrose-JD integration notes
============================

Camrose-JD is delivered as one hard block, camrose_jd, with its own power grid up to TopMetal1 and its own clock trees.
The core is planned at about 2,230 x 1,395 um with a margin of about 10 um to the block edge on every side, so the block is about 2,250 x 1,415 um (estimate, fixed at RTL freeze).
The ports and registers are specified in Camrose-JD interface, and the plan of the block in Camrose-JD specification.

Pins
----

Every signal pin lies on the edge of the interface it serves.
Port budgets are the delays outside the block, referred to the mean arrival of the block's own clock at its port registers.

.. list-table::
   :header-rows: 1
   :widths: 18 8 44 12 18

   * - interface
     - edge
     - pins
     - clock
     - outside, in and out
   * - burst buffer
     - west
     - bb_addr[9:0], bb_rd out, bb_rdata[23:0] in
     - clk_jd
     - 4.75 ns
   * - symbol output
     - east
     - sym_valid, sym_data[31:0], sym_code[3:0], sym_last out, sym_ready in
     - clk_jd
     - 3.30 ns
   * - register port
     - north
     - reg_req, reg_we, reg_addr[7:0], reg_wdata[31:0] in, reg_ack, reg_rdata[31:0], reg_irq out
     - clk_ctl
     - 7.7 ns
   * - clk_ctl domain
     - north
     - clk_ctl, rst_ctl_n
     -
     -
   * - clk_jd domain
     - south
     - clk_jd, rst_jd_n
     -
     -
   * - scan
     - south
     - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - shift
     -
   * - supplies
     - top
     - VDD, VSS on TopMetal1
     -
     -

Each port is constrained for a sg13g2_buf_4 driver and a load of 10 fF.
The burst-buffer neighbor decodes bb_addr straight into its SRAM and returns unregistered data two clk_jd edges after the address, so its 4.75 ns on each side must hold its decode, its SRAM and the wires between the blocks.
The neighbor should therefore abut the west edge.
reg_irq is a level formed from clk_ctl registers through a few gates, so it should be sampled with clk_ctl or synchronized by the receiver.

Clocks
------

clk_jd runs at 137 MHz and clk_ctl at 65 MHz, and the two are asynchronous, so the chip needs no phase relation between them.
In shift mode both clock ports take the 20 MHz shift clock.
Each clock has one tree inside the block with an insertion delay of at most 3.0 ns.
The Liberty view gives port timing against the clock pin, insertion delay included.

Constraints
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - mode
     - file
     - contents
   * - func
     - constraints/camrose_jd.func.sdc
     - clk_jd and clk_ctl as asynchronous groups, uncertainties, port delays, drivers and loads, scan_en and test_mode at 0
   * - shift
     - constraints/camrose_jd.shift.sdc
     - both clock ports at 50 ns, scan_en and test_mode at 1, scan ports

Hand-off views
--------------

make builds every view from the block's own checkout and the installed tools, from the routed database of the base revision and of the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the full layout with the kit's SRAM macros
   * - LEF
     - outline, pins, TopMetal1 supply pins and obstructions on Metal1 to Metal5 and TopMetal1
   * - Liberty
     - timing model of the block at the slow, typical and fast corners
   * - netlist
     - the final Verilog netlist with scan stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - the constraints of both modes, as listed above

Power
-----

The block has one supply, VDD, and its ground, VSS, on vertical TopMetal1 straps over the whole block, which are its supply pins.
The macros' VDD! and VDDARRAY! pins both join VDD.
TopMetal2 belongs to the chip, and the chip's grid on it must connect to the TopMetal1 straps along their length.

The block's static IR drop is at most 3% of the supply on each rail, measured from its TopMetal1 pins to every cell.
The drop of the chip's grid up to those pins adds to it, so the chip's budget for its own grid is its total allowance less the block's 3%.

Scan
----

Every flop of the block is in one of eight chains, shifted at 20 MHz with scan_en and test_mode at 1.
In functional operation scan_en and test_mode must be 0, and scan_out carries no functional data.
The chain lengths are filled in from the flow once the chains are stitched.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 20 22

   * - chain
     - scan input
     - scan output
     - domain
     - length
   * - 0 to 6
     - scan_in[0] to scan_in[6]
     - scan_out[0] to scan_out[6]
     - clk_jd
     - not yet stitched
   * - 7
     - scan_in[7]
     - scan_out[7]
     - clk_ctl
     - not yet stitched

Reset sequencing
----------------

rst_jd_n and rst_ctl_n are asynchronous and active low, and each is released through a synchronizer in its own domain.
Each must be held low for at least 4 clk_ctl cycles (61.5 ns) while both clocks run, and they may be released in any order.
After power-up the response memories hold no defined contents, so the host writes every response word before the first START.
The memories keep their contents across both resets.
The outcome of each reset alone is given in Camrose-JD interface, section Resets.
