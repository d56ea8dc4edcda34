r15: nets round the macro rows, and channel regions tried
=========================================================

Question: why setup on the routed database of run r12 is 5 to 6 ns worse than at placement, when its global route had no overflow.

Diagnosis
---------

Read on r12 pass B (commit b79584f, resistance-aware global route) with OpenROAD scripts of the session, not committed.

- The own extraction before the ECO stage read -5.663 ns at slow.
  Its worst path, in lane 2 (u_core.u_lanes.g_lane[2].u_lane.term_im_carry[11] to accumulator_im[37]), has an xnor2_1, a nor2_1 and an a21o_1 each driving 0.19 to 0.24 pF with slews of 1.2 to 3.2 ns.
- The nets of those three gates span 5 to 17 um in x and 151 to 155 um in y, but their routed wires span x from 488 to 921 um, 920 to 1,341 um and 486 to 941 um.
  Their global-route guides already span the same ranges, so the detour is the global route's, not the detailed router's.
- The drivers sit at y = 223 um, in channel S, and the loads at y = 374 to 378 um, in the spine, with FAC2 (x 510 to 1,295 um, y 240 to 359 um) between them.
  The macros block Metal1 to Metal4, and Metal5 runs horizontally, so no signal layer crosses a macro row vertically: these nets go round the row's west end or through the south corridor.
- Over the whole of pass B's global route, 540 nets have guides more than 200 um longer (in x plus y) than their pins' bounding box, 408 um longer on average; 450 of them have pins both below and above some macro.
- Counted by the unit that names a cell, pass B's placement (read from its global-route database) has 836 lane cells in channel S and beside row D, 1,834 ranker cells in and beside channel N and rows A to C, and about 8,600 unnamed logic cells in the two channels (the architecture gives channel S to row E's interfaces and channel N to rows A and B's interfaces and the register file).

So the placer, which counts only wire length and density, spreads the spine's logic into the channels, and the global route then has to take its nets round the macro rows.
Pass A (r12) showed the same with more rounds of rip-up: 1,647 nets over 300 um longer.

Channel regions
---------------

Branch fence (commit 5baeedc, not merged) tried placement regions with the placer of this OpenROAD version, on pass B's netlist with 4 threads:

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - one inclusive region over the spine for u_lanes, u_pivot, u_sequencer and u_ranker (15,969 named cells)
     - global placement stopped at once (GPL-0301, 124.7% utilization): the placer keeps every other cell out of a region, whatever its type, so the unnamed logic had no room
   * - regions over channel S and channel N, full core width, for the channel units and every logic cell whose registers, memories and ports are all in that channel (2,083 and 5,330 cells)
     - global placement WNS -16.50 ns (pass B: -1.30 ns) with the cell area inflated by 47% (pass B: 7%); detailed placement failed on 15 repair buffers
   * - the same regions between the outer rows' ends, each with the gap of its outer row
     - global placement WNS -4.35 ns, area inflated by 44%; detailed placement failed on 41 repair buffers (DPL-0036)

Partial blockages
-----------------

Branch chan (commit c031fe1, not merged; placement stage of commit 495f314 with the chain-link removal of r16) blocks channels S and N between the outer rows' ends to a density of 0.25 for the global placer, and removes the blockages before legalization, since the legalizer took them as full blockages (a first try with them kept failed on 87 repair buffers, DPL-0036).
`make grt THREADS=5`:

.. list-table::
   :header-rows: 1

   * - figure
     - r12 pass B (b79584f)
     - partial blockages
   * - cells in channels S and N between the rows' ends after global placement (lane, ranker, unnamed logic, other)
     - 401, 95, 6,931, 6,190
     - 2, 0, 21, 543
   * - global placement WNS, area inflation
     - -1.30 ns, 6.8%
     - -1.17 ns, 5.8%
   * - placed WNS, TNS
     - -0.588 ns, -88.4 ns (-0.488 ns, -49.9 ns with r16's stage)
     - -0.501 ns, -16.7 ns
   * - after the tree and repair, slow WNS
     - not kept for pass B (-0.645 ns in pass A)
     - -1.054 ns
   * - global route: overflow, wire length
     - 0, 11,174,407 um
     - 0, 11,798,884 um
   * - global-route parasitics: slow WNS, TNS, hold slow and fast
     - -1.646, -495.7, -0.106, -0.119 ns
     - -1.423, -500.0, -0.059, -0.069 ns
   * - nets whose guides run over 200 um longer than their pins' box; of them with pins below and above a macro; mean excess
     - 540; 450; 408 um
     - 550; 266; 336 um

The channels empty, and the nets that straddle a macro row fall from 450 to 266, but as many nets still run long, the route is 6% longer, and slow WNS at global route improves by only 0.22 ns.
The interface flops then sit in a line along the SRAM pin edges, and every path from them to the spine takes a corridor or a row's end.
The change is not on main.

The regions keep the channels free of spine logic, but with them the rest of the core reads 59.6% utilization against a target density of 0.60, and the routability mode inflates cells until timing suffers; repair buffers belong to no region and could not all be legalized.
None of the three region tries reached global route.

Open
----

The detours stand in the current flow and are the main cause of the routed setup and slew misses (camrose_jd:slack, camrose_jd:electrical in signoff/pending).
Fixes not yet tried: regions with a lower density target or a larger share of the core; moving the spine's cells out of the channels after global placement and placing again incrementally; narrower channels; buffering the crossing nets through the corridors; finding which nets the remaining 284 long detours belong to.
