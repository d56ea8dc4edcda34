r09: first full pass to GDS
===========================

Run: the RTL of r06 (commit d18ff5f, unchanged up to commit 82a7878) through the flow of commit 82a7878 at 8 threads.
The placement, tree and repair are those of `make repair` in the project's build folder; global route, detailed route and the final stage ran from that database in a folder of their own (build/v7) with `make run-tcl`, and with three settings away from the committed ones: ALLOW_CONGESTION=1, GRT_ITERATIONS=15 and ANTENNA_REPAIR=0.
The GDS was streamed with the same commands as the Makefile's final.gds rule.
So this is not yet a `make signoff` from a clean checkout, and its global route left overflow, which the flow's rule forbids before detailed routing.
It was run this way to reach a GDS and a complete sign-off report in one working day; earlier attempts in the same day are listed at the end.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree and repair (placement parasitics)
     - clk_jd insertion 2.68 ns max, 2.27 mean; slow WNS -1.365 ns, TNS -744.7 ns; hold +0.098 (slow), +0.028 ns (fast); 233 setup and 822 hold buffers
   * - global route, 15 extra iterations
     - overflow 299 (Metal2 10, Metal3 109, Metal4 9, Metal5 171), 39.5% of the derated capacity used
   * - global-route parasitics
     - slow WNS -1.887 ns, TNS -1,854 ns; hold -0.313 (slow), -0.451 ns (fast)
   * - detailed route (61 minutes)
     - 35,393 violations after the first iteration, 8,273, 7,399, 173, 29, then 2 left after 64 (two Metal5 shorts of net67779 to VDD and VSS over SOL1); 9.03 m of wire, 848,849 vias
   * - antennas, not repaired
     - 374 nets, 428 pins (router's check); 457 pins before detailed routing
   * - own clock check on the routed database, sign-off SPEF
     - clk_jd insertion 3.164 ns max, 2.390 mean, skew 1.872 ns (FAIL); clk_ctl 2.190 ns max, skew 1.299 ns
   * - own floorplan and scan check on the routed database
     - passed, after the chain tracer was taught to follow the hold repair's delay cells, on which it had first reported broken chains
   * - cell area
     - 3.063 mm2, 60% of the core, with tree, repair and hold buffers; 207,493 filler cells

The final stage's own extraction (slow WNS +0.354 ns, clk_jd insertion 1.57 ns) is wrong: it leaves via resistance out, and the sign-off command's extraction of the same database gives -3.864 ns and 3.164 ns.
Its report is kept only as a log, and the sign-off figures stand.

.. image:: r09_routed.png

Earlier attempts
----------------

- The first global route ran with the tree's non-default rules on 505 clock nets; the router disabled them one net at a time and repeated its extra iterations for each. It was stopped after an hour, and the tree is now built with `-apply_ndr none` (r07).
- With repair on global-route parasitics, `repair_design` had not finished its first pass after 25 minutes (two runs); that repair is now off (GRT_REPAIR=0).
- With antenna repair, the 28,524 nets touched by 229 jumpers and 377 diodes were still being rerouted through the congested global route after 40 minutes; that attempt was stopped and antennas were left to the routed database (ANTENNA_REPAIR=0).
- A detailed route held to three iterations was started beside this one as a fallback and stopped once this one reached 173 violations.

Sign-off
--------

`signoff run signoff/camrose_jd.toml -D build=build/v7 -j 8`, from a checkout of commit 82a7878, started at 05:54 on this run's files.
The lines below are those the run had printed when this record was written; gate simulation, mutants, DRC, LVS, IR drop and the remaining checks were still running; the later lines follow, and DRC had not finished when the records were last written.

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, grid, coverage, equiv, parasitics, corners
   FAIL  antenna      fail nets: 374 nets break an antenna rule ... (ratio 421.92, at most 200.00)
   FAIL  crossings    fail unlisted/func: 18 crossings with no [[crossing]] entry: u_command.reply[1] (clk_jd) to u_regs.status_unknown (clk_ctl)
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 225 pins over; worst _117247_/A1 4.448 ns (at most 2.507)
                      fail capacitance/func/slow_1p08V_125C: 167 pins over; worst _116978_/X 671.8 fF (at most 300)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -3.8644 ns (at least 0), u_core.u_result.tile_r[1]$_DFFE_PP_/Q to
                      u_core.g_wide[2].u_port.wdata[22]$_DFF_P_/D; 2704 of 26125 endpoints miss, by 1443 ns in all
                      fail hold/func/fast_1p32V_m40C: -0.56764 ns (at least 0), u_regs.irq_enable[1]$_DFFE_PN0P_/Q to
                      u_regs.result_cycles[11]$_DFF_PN0_/SCD; 48 of 26029 endpoints miss

Later lines of the same run:

.. code-block:: text

   FAIL  routing      fail rules/Min_Area/Metal2: 15883 ...; fail rules/Min_Area/Metal3: 2235 ...; fail rules/Min_Area/Metal4: 955 ...
                      fail rules/Metal_Spacing/Metal2: 7 ...; fail shorts: 2 shorts: VSS to net67779 on Metal5 at 2181.140 1546.720 um, ...
                      note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   PASS  exceptions, constrained, sdc, power
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 760.08 ps (at most 150), u_regs.result_cycles[11]$_DFF_PN0_/CLK; 11 of 12536 pins over
   FAIL  lvs          fail shorts: 1 shorts: VDD [...] with VSS [...] with net67779 [_116936_/B1 (1440.96, 1638.63)]
   PASS  macros, gatesim (22 of 22 items), mutants (29 of 30, 17 of 20 in control; the four survivors listed in the README)
   PASS  ir           note: static, with ideal supplies: VDD over its 47 pin shapes on TopMetal1; VSS over its 48 pin shapes on TopMetal1

   FAIL  rtl          fail registers: 4865 of 12738 registers' next states differ from the RTL: u_core.u_sequencer.base[2], ...
                      note: 129 registers of the RTL have no partner: u_core.u_sequencer.phase[2], u_core.cb_wdata[62], ...
                      note: 45 registers of the final netlist have no partner: u_core.u_pivot.table_value[0], ...

The equivalence of the synthesized and the routed netlist passed and gate simulation of both passed, so the RTL-to-layout mismatch is suspected to come from registers that synthesis merged, removed or created (the pivot table's value register has no RTL partner); it has not been traced.
The IR drop read 0.05% on VDD and 0.07% on VSS; fed at every TopMetal1 pin shape with no package or pad model, it says little about the grid itself.

The minimum-area faults come from the final stage, which wrote its database and DEF after its own extraction; commit 15a3fca writes them first.
With this run's final views written that way (build/v7b), `signoff run ... --only routing` left only the two Metal5 shorts: the spacing and minimum-area faults were gone.
The clock slew and the clk_ctl hold miss sit on the same branch, the register file's result registers behind their clock gate, whose tree the builder gave four levels and about 544 um of average sink wire.

The unlisted crossing is the command reply, which the register file reads only with the synchronized acknowledge; commit d6a44a0 lists it as a qualified crossing.
Equivalence of the RTL and the routed netlist passed with scan_en and test_mode at 0.

On the sign-off command's slow-corner SPEF, `make check-clock-tree` reads clk_jd insertion 3.164 ns (mean 2.390 ns, skew 1.872 ns) and fails against 3.0 ns; clk_ctl reads 2.190 ns with 1.299 ns of skew, whose latest register is the one on the hold miss above.
The placement estimate had been 2.68 ns.
The check now refuses a routed database without that SPEF, because the flow's own extraction, which leaves via resistance out, had read 1.566 ns and passed.
The own scan shift simulation passed on this routed netlist (8 chains, 2,017 shift cycles), and the floorplan and scan check passed on the routed database.

Each miss stands in signoff/pending with its figure.
