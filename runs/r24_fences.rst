r24: pocket fences and the global route up to a zero-capacity TopMetal1
=======================================================================

Question: with r23's cause removed, do the crossing nets go over the inner banks, and what is left at placement, global route and detailed route.
`make route THREADS=10` ran in a worktree with an empty build folder on r23's floorplan, RTL of 114ed03 and the synthesis of commit 4a62a13 (every cell named after its innermost unit, the sequencer mapped as before); from the global route on, the flow of commit 5502979 (global route up to TopMetal1, detailed route up to Metal5).

Fences
------

A first try fenced all four lanes with their banks' ports (commit 6acd8c8, lanes 1 and 2 between the inner banks up to y = 950 um).
The result path and much of the sequencer then had only the north band, the channels and the gaps: u_result's lane sums were spread from the channel under FAC0 to the east edge (pair01_im at 61, 232 um, total_im at 2,619, 1,155 um), and global placement read -14.81 ns (TNS -3,283 ns) against r23's -2.00 ns.
It was stopped after global placement.

The run itself fences only the two pockets between an edge bank and an inner one, each with its lane, that lane's bank port and bank wrapper (9,744 cells each) and no other cell, for global placement only (commit 4a62a13).
Every cell of lanes 0 and 3 and of the FAC0 and FAC3 ports then lies in its pocket, and none of FAC1's or FAC2's port cells lies behind its bank (r23: 208 and 66).

.. image:: r24_units_gplace.png

Lane 0 and lane 3 lean against the inner banks' backs, towards the operand selection in the centre, so 592 and 585 nets still have pins on both sides of FAC1 and FAC2 within their height (r23: 714 and 585); they are meant to cross on Metal5.

Placement, clock tree and repair
--------------------------------

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - r23 (no fences)
     - r24
   * - global placement, WNS and TNS (ns)
     - -2.00, -671
     - -4.02, -910
   * - placement after repair, ideal clocks (ns)
     - -1.109, -349.0
     - -0.983, -120.6
   * - clock tree, before repair (ns)
     - -3.903, -622
     - -2.682, -338
   * - repair, propagated clocks (ns)
     - -2.159, -750.2
     - -1.484, -496.9
   * - hold after repair, slow and fast (ns)
     - +0.128, +0.039
     - +0.152, +0.032
   * - clk_jd head arrivals (ns)
     - 2.226 to 2.354
     - 2.234 to 2.362

After repair the failing endpoints are the sequencer's (269 inside it down to -1.484 ns, and 150 from it into the ports and their clock-gate enables), the ranker (244 to -0.367 ns), the output stage (146 to -0.125 ns), the pivot unit (48 to -0.963 ns) and the operand selection's broadcast into lanes 0 and 3 (123 to -0.434 ns).
The worst is u_core.u_sequencer.context_key[15] to the FAC0 port's hold-gate enable.

Global route
------------

The first global route of this run stopped on the flow change of commit cfbdd7b, which was made while the repair ran: a bare test block with one SRAM, in either orientation and with or without the power grid, showed that this OpenROAD's global router treats Metal5 over a macro as blocked while Metal5 is its top layer (usage 17 of 17 tracks in every gcell row over an R0 macro with no route there), and leaves it free with TopMetal1 as the top layer.
The stage was rerun from the repair database with TopMetal1 as the global router's top layer at zero capacity.

::

   Metal5         1236981        269648           21.80%             0 /  0 /  0
   Total          3285035       1205575           36.70%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 10937973 um

.. list-table::
   :header-rows: 1

   * - global route, slow corner, fitted RC
     - r23
     - r24
   * - overflow
     - 0
     - 0
   * - WNS, TNS before antenna repair (ns)
     - -5.179, -1,067
     - -1.460, -532.9
   * - diodes
     - 1,313
     - 578
   * - WNS, TNS after antenna repair and fill (ns)
     - -6.420, -1,289
     - -2.116, -1,138.5
   * - hold after, slow and fast (ns)
     - +0.107, -0.035
     - +0.109, +0.006

Before the antenna repair the worst path is inside the sequencer (phase[3] to step[3]) and no longer a detour.
After it, the worst path is the operand selection's delay_load_source[1] into lane 0's stored registers, whose nets cross FAC1 at y = 820 um: with 333 um between their pins they were given 1,152 to 1,310 um of guides, round the bank's end.
Metal5 over FAC1 and FAC2 is then full in 76 and 78 of their 109 gcell rows, at an average of 15.0 and 15.2 of 17 tracks against 10.0 over FAC0, which nothing crosses; the straps and the 0.15 derate take those 10.
So the crossings over the inner banks now use Metal5 but fill it, and the antenna repair's incremental reroutes pushed some of them round.
The derate of Metal5 is lowered to 0.05 from run r25 on (commit 3b5ec1c); straps laid only on the bands that they connect to (design review FR3, about half of them) would free more.

Detailed route
--------------

The route stage first stopped at once: this OpenROAD refuses detailed_route's own layer options (DRT-0509), and the stage now limits the layers with set_routing_layers (commit 9a56afb).
Checking that commit out in the run's worktree also changed the synthesis script, so `make` started the synthesis again; it was stopped before writing anything, the worktree was put back to commit 5502979 with the route and ECO scripts of 9a56afb, and the route stage was run from the global-route database by `make run-tcl SCRIPT=flow/route.tcl` at 10 threads.
The ECO stage, the final stage, the GDS and the sign-off command were then run the same way, by a session script, since `make` would have redone the synthesis.

The route stage (62 min at 10 threads) ended with no violation on 8.87 m of wire (r23: 9.08 m) and 810,899 vias; its antenna check found 49 nets and 57 pins over the ratio, which the ECO stage repairs.
The route stage's database, extracted by the flow's own extraction scaled to the sign-off corners (the scratch script of r23, at 2 threads beside the ECO stage):

.. list-table::
   :header-rows: 1

   * - route stage, extracted
     - r23
     - r24
   * - slow setup WNS, TNS (ns)
     - -6.581, -1,127
     - -2.519, -970.7
   * - hold WNS, slow and fast (ns)
     - -0.171, -0.101
     - -0.211, -0.112

.. image:: r24_routed.png

The picture is the route stage's database (cell outlines, fill included; scripts/layout_picture.py on its DEF).
The worst path is again the operand selection's delay_load_source[1] into lane 0 across FAC1, and the worst hold an SRAM data input (FAC3's A_DIN[53]), which the ECO stage repairs.
The global-route estimate after the antenna repair (-2.116 ns) reads 16% better than this extraction; before the antenna repair it read -1.460 ns.

ECO stage
---------

The incremental ECO stage (flow/eco.tcl of commit 3ad598a with the layer limits of 9a56afb) ran on the route stage's database by a session script at 10 threads, in 79 minutes.
It added 480 cells and resized 2, rerouted 990 nets in detail with no DRT-1010 and no other error, ended its first detailed route with no violation and 6 antenna nets, and after one round of 20 diodes and another detailed route with no violation and no antenna net.

.. list-table::
   :header-rows: 1

   * - ECO stage's own report, nominal extraction at both corners
     - before
     - after
   * - slow setup WNS, TNS (ns)
     - -1.813, -558.1
     - -1.097, -242.1
   * - hold WNS, slow and fast (ns)
     - -0.236, -0.096
     - +0.150, +0.060

These figures read the nominal extraction at both corners; scaled to the slow corner's capacitance the route stage read -2.519 ns against -1.813 ns here, so the signed-off setup will read worse than -1.097 ns.

The final stage (same script) wrote the views and the GDS in 5 minutes; its extraction, scaled to the sign-off corners, reads slow setup -1.695 ns (TNS -421.4 ns) and hold +0.159 ns at slow and +0.019 ns at fast.
So the routed new floorplan after the ECO stage is 1.7 ns short at slow on the flow's own extraction, against pass D's -4.674 ns at sign-off on the first floorplan.

Sign-off, partial
-----------------

The sign-off command (`signoff run signoff/camrose_jd.toml -D build=... -j 10`, started at 20:18 by the same script) had reported these checks when this record was written, 12 minutes in; drc, lvs, routing, clocks, mutants and the rest had not reported.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, placement, bench, grid, coverage, corners, macros
     - pass
   * - antenna
     - fail only on its stale pending row ("nothing fails under the pending row camrose_jd:antenna"): no antenna violation; the row is removed
   * - slack
     - open: setup -1.6 ns at slow in func, 653 of 27,529 endpoints by 334.9 ns in all, worst u_core.u_lanes.delay_load_source[1] to lane 0's g_register[0].stored[24]; the other 38 items pass, hold among them
   * - electrical
     - open: 35 slew misses at slow (worst place46470/A 3.59 ns against 2.507) and 16 capacitance misses (worst u_core.u_mem_fac0.rdata[35] 458.8 fF against 300)
   * - parasitics
     - fail: 2,720 of 115,404 loaded nets have no or partial parasitics, clock leaf nets first (clk_jd_leaf_49 and others)
   * - rtl, structure, crossings, equiv, power, ir, and one gatesim item
     - error: Yosys could not read the routed netlist, because each clock-tree buffer and its output net share a name ("Cannot add cell clk_ctl_entry because a signal with the same name was already created")

The netlist fault comes from the flow's clock-tree script (every tree buffer's output net was given the buffer's name); it is fixed from commit 5bcf1cb, not yet run.
The 2,720 nets without parasitics are most likely the same names (the clock tree's buffers and nets), so this run's clock-net parasitics, and with them its slack figures, are not trusted until a run with the fix. Whether the ECO's detailed route rerouted clock nets that it did not touch was not checked on this run.
