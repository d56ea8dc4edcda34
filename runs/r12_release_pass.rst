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
Results are in the section added when the run ends.
