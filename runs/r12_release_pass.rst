r12: first pass from a clean checkout, frozen RTL and fixed outline
====================================================================

Run: `make signoff THREADS=8` in a clean clone of commit 47078a6, in an empty build folder.
The RTL is that of commit 32589c5, frozen; the outline is fixed by the frozen netlist's cell area.
Synthesis to detailed route ran as committed and gave a route with no violations, but the GDS step then stopped on a Makefile fault (below), so this make did not reach GDS.
The routed database of this run is called pass A below.

Floorplan
---------

Run r11's global route overflowed only in the north: 315 of the 572 overflows in its congestion report lay in channel N, which the pin edges of COR0, COR1, RSP0, SOL0 and SOL1 all face, and the rest over the macro rows beside it.
Channel N was widened from 120 to 160 um and the spine gave up the 40 um, with the core unchanged (2,869.44 x 1,795.50 um).

.. list-table::
   :header-rows: 1

   * - figure
     - r11 (channel N 120 um)
     - r12 pass A (channel N 160 um)
   * - placed WNS and TNS, slow, ideal clocks
     - -0.704 ns, -139.3 ns (r10)
     - -0.588 ns, -88.4 ns
   * - after the tree, before repair
     - -1.719 ns, -450.0 ns
     - -1.559 ns, -271.9 ns
   * - after repair, slow WNS and TNS; hold slow and fast
     - -1.507 ns, -348.2 ns; +0.042, +0.029 ns
     - -0.645 ns, -127.9 ns; +0.084, +0.040 ns
   * - global-route overflow
     - 596 (15 rounds, congestion allowed)
     - 0 (30 rounds allowed, none left after 15)
   * - antenna violations after global-route repair
     - repair did not finish
     - 0 (7 diodes, four rounds)
   * - detailed-route violations
     - not routed
     - 0 (stage time 2,025 s)

The worst placed path is now in the pivot unit (u_core.u_pivot.operand[2] to u_core.u_pivot.y[15]), no longer in the sequencer; the sequencer's paths move by a few tenths of a nanosecond between placements of the same RTL, as r10 noted.
After routing, check_antennas still found 65 nets over the ratio (reports/route_antennas.txt).

Global-route detours
--------------------

The global route of pass A met zero overflow only by detouring: 1,647 nets had guides more than 300 um longer than their bounding box, one lane net of 260 um bounding box took 1,267 um, and slow WNS on global-route parasitics fell to -3.668 ns before repair and -3.983 ns after the antenna diodes, against -0.645 ns at placement.
Four global routes of pass A's repaired placement, each alone with 2 threads, showed the cause and the fix:

.. list-table::
   :header-rows: 1

   * - global route
     - overflow
     - slow WNS, TNS (ns)
   * - no rounds of rip-up and reroute
     - 20,503
     - -1.367, -517.3
   * - committed settings (30 rounds)
     - 0
     - -3.668, -873.2
   * - Metal2 0.45, Metal3 0.3, Metal4 and Metal5 0.1 (30 rounds)
     - 0
     - -4.228, -1,018.4
   * - -critical_nets_percentage 10 (30 rounds)
     - 0
     - -3.668, -873.2
   * - -resistance_aware -critical_nets_percentage 10 (30 rounds)
     - 0
     - -1.623, -511.9

The resistance-aware route kept the overflow at zero and gave back 2 ns, so the grt stage and the ECO stage's global route use it from commit b79584f.

Clock tree trials
-----------------

Six variants of the tree stage were run on r11's placement, with `make check-clock-tree` on each (placement parasitics, slow corner).
clk_jd's latest sink stayed at 2.81 ns in every one: without -balance_levels (the tool reports the option as obsolete), with -sink_clustering_levels 2, with a cluster diameter of 200 um, or with -no_insertion_delay (mean 2.04 ns, but clk_ctl's skew rose from 0.21 to 0.85 ns).
A buffer distance of 150 um with a cluster diameter of 100 um raised it to 3.443 ns.
The latest sinks sit behind clock gates whose gated nets the tree builder splits as binary H-trees of up to eight buf_16 levels, so the tree stage is unchanged.

GDS
---

The GDS step wrote to final.gds.new, and KLayout stopped with "Cannot determine format from filename in Layout.write", so no run since the stage was written had produced the GDS through make.
From commit b79584f it writes final.partial.gds and renames it.
Pass A's GDS was then streamed with the same commands by hand, for the sign-off run below.

Sign-off of pass A
------------------

`signoff run signoff/camrose_jd.toml -D build=<pass A> -j 12` in a clean clone of commit b79584f, whose RTL, testbench and constraints equal those of 47078a6.
The run ended at 14:45 with SIGNOFF FAIL; DRC took 7,936 s and passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, placement, structure, grid, crossings, coverage, equiv, parasitics, corners, macros, exceptions, constrained, sdc, power, gatesim, ir, mutants
     - pass
   * - routing, lvs
     - clean; each failed only because its pending row from r09 had nothing left under it (rows removed)
   * - slack
     - setup -6.124 ns at slow (1,908 of 27,375 endpoints), -0.284 ns at typical; hold -1.342 ns (slow), -0.767 ns (typical), -0.421 ns (fast)
   * - electrical
     - 286 slew and 167 capacitance misses at slow
   * - antenna
     - 65 nets (worst ratio 515.7 against 200)
   * - clocks
     - clock-pin slew 301 ps at typical on 24 pins
   * - rtl
     - outputs, clocks, resets and macro inputs proved; 4,558 of 13,506 register next states unmatched
   * - drc
     - pass (density not checked; the SRAMs are black boxes)
   * - record
     - error: runs/signoff.csv has no row for camrose_jd

From the sign-off log:

.. code-block:: text

   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   rebuilt      no [[rebuilt]] view is listed
   OPEN  antenna      0 of 1 items passed, 244 s
   PASS  bench        15 of 15 items passed, 72 s
   OPEN  clocks       14 of 16 items passed, 738 s
   PASS  constrained  19 of 19 items passed, 738 s
   PASS  corners      12 of 12 items passed, 468 s
   PASS  coverage     3 of 3 items passed, 299 s
   PASS  crossings    8 of 8 items passed, 294 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  drc          3 of 3 items passed, 7936 s
   OPEN  electrical   9 of 19 items passed, 436 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  exceptions   3 of 3 items passed, 737 s
   PASS  gatesim      22 of 22 items passed, 1828 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  grid         7 of 7 items passed, 241 s
   PASS  ir           2 of 2 items passed, 1993 s
   PASS  lock         2 of 2 items passed, 0 s
   FAIL  lvs          11 of 12 items passed, 2054 s
   PASS  macros       11 of 11 items passed, 575 s
   PASS  mutants      2 of 2 items passed, 2015 s
   PASS  parasitics   3 of 3 items passed, 436 s
   PASS  placement    3 of 3 items passed, 77 s
   PASS  power        4 of 4 items passed, 1637 s
   FAIL  routing      6 of 7 items passed, 1313 s
   OPEN  rtl          5 of 6 items passed, 3591 s
   PASS  sdc          21 of 21 items passed, 752 s
   PASS  size         2 of 2 items passed, 23 s
   OPEN  slack        31 of 39 items passed, 458 s
   PASS  structure    6 of 6 items passed, 135 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL camrose_jd (not signed off): 22 passed; failed: routing, lvs, record; open: rtl, antenna, slack, clocks, electrical; not applicable: froz

The worst setup path starts at u_core.u_result.tile_active and ends in a wide port's write data; the worst hold paths end on the sequencer's result and busy registers, which sit behind clk_jd's latest branch.
`make check-clock-tree` on the sign-off SPEF read clk_jd insertion at 4.462 ns (mean 2.526 ns, latest u_core.u_sequencer.busy) and clk_ctl at 1.135 ns.
The flow's own extraction had read +0.530 ns for the same database.

Pass B
------

`make signoff THREADS=8` in a clean clone of commit b79584f, on pass A's build folder, reused synthesis to repair by content and rebuilt from the global route on.
The resistance-aware global route had no overflow and read slow WNS -1.646 ns, TNS -495.7 ns and hold -0.106 ns on global-route parasitics (pass A: -3.983 ns, -972.5 ns, -0.694 ns), and detailed routing ended with no violations in 3,194 s.
The new ECO stage then read slow WNS -5.663 ns on the flow's own extraction, added 502 cells in repair, destroyed the wires of 1,137 nets and stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2623.045, 129.99) end=(2623.2, 130.62), layer Metal2 on net net268
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2717.28, 129.99) end=(2719.68, 142.38), layer Metal2 on net net8412

Both wires start at y = 129.99 um, on the top edge of row E's macros, and lie on nets that the stage did not reroute; why they are bent, and why the extraction reads so differently from pass A's, has not been found.
Pass B has no GDS and no sign-off run.
