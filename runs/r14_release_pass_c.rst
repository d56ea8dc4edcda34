r14: pass C, the first make from a clean checkout to GDS and a full sign-off
=============================================================================

Run: `make signoff SIGNOFF_JOBS=10` in a clean clone of commit 88ee591, with 8 threads for the flow.
The build folder was a copy of r12 pass B's (commit b79584f), and the stages from synthesis to detailed route were taken over by content: RTL, testbench, constraints and every stage input up to the route stage are equal in the two commits, so make redid only the ECO stage, the final views, the GDS and the sign-off.
RTL frozen at commit 32589c5, outline fixed at 47078a6.

ECO stage
---------

Pass B had stopped in the ECO stage's detailed route on DRT-1010 (non-orthogonal wires).
Reading pass B's routed database with OpenROAD scripts of the session (not committed) showed that 4,004 nets have a stored wire that starts with an extended point, and that they are exactly the 4,004 nets on SRAM or port pins: the detailed router reaches those off-grid pins with a short stub, and a detailed route in a later session misreads the stub as a diagonal step.
The stored points themselves are orthogonal (a scan for diagonal steps found none).

.. list-table::
   :header-rows: 1

   * - try (commit)
     - change
     - result
   * - pass C, first try (32bb1d7)
     - wires of the 1,137 touched nets and of the 3,982 other nets with an extended point destroyed, the rest kept
     - no DRT-1010, but the detailed router routed every net again over the kept wires: 1,498,026 violations after the first iteration and 1,489,667 after the third (shorts, spacing, minimum area); stopped by hand after 54 minutes
   * - pass C (88ee591)
     - every signal wire destroyed after the ECO's global route, all nets routed again in detail, antenna rounds in the same session
     - detailed route 0 violations (31 min); antenna round 1: 65 nets, 132 diodes; round 2: 6 nets, 6 diodes; 2 nets left; stage time 5,309 s
   * - after pass C (e678b42, not yet run)
     - wires destroyed before the global route
     - see below

The ECO's global route printed nothing and wrote no congestion report: global_route returns at once on a database that still holds detailed wires (seen again on pass B's route stage database, with and without grt::clear_route_guides; after the wires are destroyed it routes).
So pass C's detailed route used the route stage's guides, and the nets of the 502 cells that the ECO added had no guides; the router routed them anyway, with no violations.
Commit e678b42 destroys the wires before the global route; that version of the stage has not been run.

Figures of the stage, on the flow's own extraction (no via resistance), slow and fast corners in one session:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - slow setup WNS, TNS
     - -5.663 ns, -1,120.6 ns
     - -4.666 ns, -1,014.5 ns
   * - slow hold WNS
     - -0.455 ns
     - +0.092 ns
   * - fast hold WNS
     - -0.223 ns
     - -0.001 ns
   * - repair
     - 63 slew, 103 capacitance, 35 fanout violations; 453 hold endpoints
     - 46 resized, 53 buffers, 449 hold buffers
   * - antenna nets
     - 65
     - 2

Sign-off
--------

`signoff run signoff/camrose_jd.toml -D build=build/camrose_jd -j 10`, started by make after the GDS write, both modes, on the pending list of commit 88ee591:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, placement, structure, coverage, crossings, equiv, parasitics, corners, grid, macros, exceptions, constrained, sdc, gatesim (22 of 22), power, mutants, ir
     - pass
   * - lvs
     - pass (11 of 11; the kit's SRAMs are black boxes)
   * - slack
     - open: setup -5.409 ns at slow in func (1,986 of 27,375 endpoints, by 1,503 ns in all), worst u_core.u_lanes.g_lane[2].u_lane.base_im[11] to accumulator_im[37]; -0.177 ns at typical (12 endpoints); recovery -0.961 ns at slow (232 of 1,071 endpoints), u_rst_sync_jd.stage2 to u_core.u_result.tag10[20]; hold met in both modes at every corner (pass A: -1.342 ns at slow)
   * - electrical
     - open: 214 slew misses at slow (worst 4.032 ns against 2.507 at _107214_/A), 145 capacitance misses at slow (worst 623.7 fF against 300 at place47819/X), 94 at typical, 65 at fast
   * - antenna
     - open: 2 nets (ratios 277.6 and 302.6 against 200)
   * - clocks
     - open: clock-pin slew 201.76 ps at typical on 17 of 13,160 pins (pass A: 301 ps on 24)
   * - routing
     - fail: 12,725 minimum-area misses on Metal2, 3,998 on Metal3, 2,019 on Metal4, 6 Metal2 spacing, 2 Metal2 NS; the command notes that no wire has a patch. The ECO stage wrote its database after its closing extraction, which drops the router's patches (the route stage and the final stage write first); commit 17233b3 moves the write, not yet run
   * - rtl
     - open: 4,558 of 13,505 register next states differ or are unmatched, as in pass A; 132 RTL and 47 netlist registers without a partner
   * - drc
     - fail (9,096 s): minimum area 112,018 on Metal2 (M2.d), 36,982 on Metal3, 18,749 on Metal4, from the same dropped patches; Metal2 width 12 (M2.a) and space or notch 10 (M2.b), at the north SRAM pin edge (y 1,527.8 to 1,528.0 um) and at (2,694.67, 1,677.55 um); 3 of 8 items pass; density not checked
   * - record
     - open (no baseline row in runs/signoff.csv)

Figures of the run: 79,088 synthesized cells (74,259 without buffers and ties), 112,838 placed cells, 1.998 mm2 of cells (58.8% of the core with the macros), 9,295,113 um of wire, power 109.3 mW at typical on the workload, IR drop 0.084% (1.003 mV), clk_jd arrival 2.413 ns at slow, slot cycles 56,712.

Verdict: SIGNOFF FAIL, 22 checks passed; failed: routing, drc; open: rtl, antenna, slack, clocks, electrical, record.

The recovery path's reset tree: the synchronizer's output goes through a mux2_1 (175 fF) and single-strength fanout buffers, one driving 405 fF with a 2.56 ns slew, to the result unit's registers.

Own checks, run by make after the sign-off command:

- check-reset-x: pass.
- check-clock-tree on the sign-off command's slow SPEF: fail, clk_jd insertion 3.633 ns against 3.0 ns (earliest 1.427 ns, mean 2.558 ns, skew 2.205 ns, latest u_core.u_sequencer.result_unsettled), 12,975 sinks; clk_ctl 1.154 ns, skew 0.214 ns. Pass A read 4.462 ns.
- check-floorplan-final: passed.
- check-scan-shift on final.odb: pass, 8 chains, 2,107 shift cycles, no mismatch.

make signoff ended with an error, as it should while the sign-off verdict is FAIL and the clock-tree check fails.

Layout picture: runs/r14_routed.png (final.def of this pass, cell outlines).
