r45 floorplan review: gaps, TopMetal1 density, macro joints, detours and the burst port's registers
===================================================================================================

Question: what r45's routed databases give for the open floorplan rows of the design review (FR2, FR8, FR9 and FR11), how far the burst-buffer address registers stand from their pins, and whether the death cases of row R1 are played and passed.
r45 is the release base revision (commit be85e51, design and flow of 0729df0).
No flow stage ran for this record. The figures come from r45's kept databases and sign-off outputs, read by the scripts named below, each run once on 11_route.odb or final.odb (OpenROAD's Python) or on final.gds (KLayout's Python).

North gap (FR2)
---------------

scripts/gap_crossings.py finds the gaps of both edge rows by query and counts the nets whose routed wires cross the row's inner edge inside the gap, against the vertical tracks between the 6 um halos (Metal2 and Metal4 at 0.48 um, with the global route's adjustments of 0.55 and 0.15).

.. code-block:: text

   north gap between u_core.u_mem_rsp0.macro and u_core.u_mem_cor0.macro: x 1211.20 to 1310.56 um, 99.36 um wide, 87.36 um between 6.0 um halos
     vertical tracks 364, usable 237
     nets with wires in the gap 347, crossing the row's inner edge 123
     pins in the gap 78, whose net or port buffer's net crosses 29, other nets crossing 94
     vertical tracks taken at mid-height 86 of 364
     cells in the gap 259 (fillers and taps 560)

Most of the 78 pin nets end inside the gap, because the register file and the port buffers are placed there: 140 cells of u_regs, 65 port buffers, 22 placement buffers, 14 cells of the command crossing and 9 of the clk_ctl tree.
Of the 123 crossing nets, 73 run between register-file cells or between them and placement buffers.
The gap is within its tracks without the blockage that FR2 proposed, and the route has no overflow or violation.
The south gap gives 85 crossing nets, 17 of its 20 pins' nets among them, and 278 cells, mostly of the lanes (198).

TopMetal1 density (FR8)
-----------------------

The kit's deck has two TopMetal1 density rules, TM1.c (at least 25%) and TM1.d (at most 70%).
Both are global, over prBoundary or the layout's extent, and no windowed rule exists for TopMetal1.
scripts/layer_density.py reads the layer as that deck does (drawing and filler, less slits):

.. code-block:: text

   final.gds TopMetal1: chip 5.2538 mm2 (layout extent), layer 0.6896 mm2, global density 13.13%
     filler shapes 0, slit shapes 0
     free for fill 3.5239 mm2, density with the kit's fill pattern at most 45.1% (estimate)
     28 windows of 800 um at 400 um steps: lowest 12.82% at (0, 0) to (800, 800), highest 13.50% at (2090, 800) to (2890, 1600)

The straps are 4 um wide every 30 um, which gives the 13.13%.
The flow makes no metal fill, since its fill step in the global-route stage places filler cells only, and the sign-off drc check does not check density.
The kit's TopMetal fill lays 5 x 10 um boxes at 8.05 x 13.05 um steps, 3 um clear of TopMetal1, inside the seal ring, so it runs on the chip and not on the block.
Either the integration notes must say that TopMetal1 fill is made at chip level, where the block's free area allows about 45% (estimate), or the straps must be widened to about 7.7 um at the same pitch to reach 25% alone, which also changes the block's supply pins.

Macro joints (FR9)
------------------

Four pairs abut in the edge rows: CB0 and RSP0 and COR0 and SOL0 in the north row, and CB1 and RSP1 and COR1 and SOL1 in the south row, at x = 794.56 and 2,095.04 um.
scripts/joint_drc.py clips final.gds to 20 um round each joint, adds a 10 um border, runs the kit's main rules (run_drc.py in flat mode, no extra rules and no density) and counts only the markers inside the window, because clipping cuts shapes into slivers at the clip's edge.
The same window at a macro edge that faces a gap serves as a control.

.. list-table::
   :header-rows: 1

   * - window, final.gds
     - M1.b
     - metal1_pin_Offgrid
     - other
   * - CB0 and RSP0
     - 101
     - 24
     - 0
   * - COR0 and SOL0
     - 101
     - 24
     - 0
   * - CB1 and RSP1
     - 101
     - 24
     - 0
   * - COR1 and SOL1
     - 101
     - 24
     - 0
   * - control, RSP0 at the north gap
     - 0
     - 12
     - 0
   * - control, RSP1 at the south gap
     - 0
     - 12
     - 0

Every M1.b marker lies across a joint: a Metal1 shape of each SRAM ends 0.06 um from its cell's edge, so abutted macros leave 0.12 um of space against 0.18 um.
The off-grid Metal1 pin markers belong to each SRAM's own layout, 12 along each edge, as the controls show.
The sign-off drc check passed on r45, and by the project README it does not check inside the kit's SRAMs, whose own shapes make these markers.
The fix is to place the macros of each pair at least one site (0.48 um) apart, which leaves 0.60 um of space and 98.88 um in each gap.
The three controls at the factor banks' edges have no marker in their windows.

Detours (FR11)
--------------

scripts/route_detours.py measures each routed net's wires against its pins' box, as scripts/guide_detours.tcl and guide_counts.py do for the global route's guides.

.. code-block:: text

   11_route.odb signal nets 110667 beyond_box>200 0 >500 0 excess_over_hpwl>200 56 wire_m 7.950
   11_route.odb clock nets 3171 beyond_box>200 0 >500 0 excess_over_hpwl>200 22 wire_m 0.542
     net57100 SIGNAL pins 4 beyond 129.0 um, wire 1022.1 um, hpwl 754.0 um

final.odb gives the same counts, and r45's guides (10_grt.odb) leave no box by over 200 um either.
Five nets leave their box by over 100 um, and the largest detour is 129 um.

Burst-buffer address registers
------------------------------

scripts/port_drivers.py follows each bb_addr pin back to its register and reads the nets' routed length and their total capacitance from final_extracted_slow.spef.

.. list-table::
   :header-rows: 1

   * - port, final.odb
     - register at (um)
     - distance (um)
     - wire (um)
     - capacitance (fF)
   * - bb_addr[0]
     - 771.4, 1,173.8
     - 786.4
     - 933.9
     - 140.9
   * - bb_addr[1]
     - 782.9, 1,184.9
     - 851.9
     - 909.4
     - 120.4
   * - bb_addr[2]
     - 813.6, 1,181.3
     - 877.8
     - 1,015.1
     - 165.7
   * - bb_addr[3]
     - 840.0, 1,169.8
     - 891.4
     - 988.4
     - 184.2
   * - bb_addr[4]
     - 827.0, 1,166.2
     - 873.6
     - 941.4
     - 143.2
   * - bb_addr[5]
     - 833.8, 1,184.9
     - 897.8
     - 953.9
     - 180.2
   * - bb_addr[6]
     - 884.2, 1,177.4
     - 939.4
     - 999.9
     - 147.3
   * - bb_addr[7]
     - 894.7, 1,166.2
     - 937.5
     - 994.7
     - 149.5
   * - bb_addr[8]
     - 842.9, 1,177.4
     - 895.6
     - 1,006.9
     - 139.1
   * - bb_addr[9]
     - 893.3, 1,162.3
     - 929.6
     - 1,043.9
     - 228.3

Each register (u_core.u_loader.bb_addr[n]) drives its pin through one sg13g2_buf_2 placed beside it, and all ten are 771 to 895 um in from the west edge, so every one is far from its pin.
bb_rd is the same, 786 um from its pin.
The sign-off slack check passes, but bb_addr[9] is the worst output path at slow (+1.002 ns), and the neighbour decodes the address straight into its SRAM, so these registers belong at their pins.
Nothing in the flow holds a port register at its pin, so the global placer is free to pull it toward the logic that feeds it.
A fix would follow global placement in flow/gplace.tcl: for every burst-port pin, find the register behind it through at most its port buffer, and move the register and the buffer just inside the pin, and then again before and after legalization in flow/place.tcl, as is already done for the lane buffers.
The long wire then lies on the register's input, which has a whole cycle, and the floorplan check could hold every port register to within about 50 um of its pin.

Death cases (R1)
----------------

Cases death_backward and death_last_row are played in the testbench's run pivots, which came with the fix of DR23 (commit 114ed03, an ancestor of be85e51).
The sign-off bench check on r45 passed 16 of 16 items, run pivots among them:

.. code-block:: text

   slot death_backward: 132 symbols, STATUS 04420032, SLOT_CYCLES 17873 (measured 17871 to 17876), reads at 6 to 739, symbols at 17745 to 17876 after the START request
   COVERED pivots: a code dead in the backward recursion, missing from B' of the last backward row
   slot death_last_row: 572 symbols, STATUS 7bfd00da, SLOT_CYCLES 57008 (measured 57006 to 57011), reads at 6 to 739, symbols at 52326 to 57011 after the START request
   COVERED pivots: a code dead at the last forward row, present in B of that row
   BENCH PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - r45
   * - nets in the north gap
     - 266 (r21, global route)
     - 123 crossing, 347 with wires in it (11_route.odb)
   * - nets over 200 um beyond their pins' box
     - 273 (r24, guides), 755 over 500 um in the first floorplan
     - 0 (11_route.odb, final.odb and 10_grt.odb)
   * - nets over 500 um beyond their pins' box
     - 10 (r24, guides)
     - 0
   * - TopMetal1 density
     - 13.3% (specification estimate)
     - 13.13% (final.gds)
   * - DRC markers at each abutting pair, main rules
     - not checked
     - 101 M1.b (final.gds)

Not checked
-----------

The kit's layout rules manual was not read, since no PDF reader is installed, so the density rules come from the kit's KLayout deck and its rule table.
The joint windows were run on clips of final.gds, not on the whole layout, and markers within 1 um of a clip's edge were not counted.
The bb_rdata input registers were not measured, and the bb_addr paths' own slack was read only from the sign-off slack check's worst output path.
No fix was tried, and the death cases were not run again for this record.
