r05: Kogge-Stone carries, placement through make check
======================================================

Run: `make BUILD_DIR=build/ci check` on commit a3bcdea (RTL of 2525db9), which is what CI runs: the sign-off command's lock, design and bench checks, the flow through placement, `signoff run --early` on the placed database and the floorplan check.
flow/synth.tcl maps carries with `techmap -map +/techmap.v -map +/choices/kogge-stone.v` ahead of the fine-grained synthesis.

Results: bench 15 of 15 items (bench_slot_cycles 56,712), early check of constraints (constrained 19 of 19, exceptions 3 of 3, sdc 21 of 21), floorplan check passed (8 chains of 1,711 to 1,712 clk_jd flops and 209 clk_ctl flops, macros in rows AAABBCCDDEEE).
Stage times with 8 threads: synthesis 108 s, floorplan 20 s, power grid 5 s, global placement 256 s, scan 4 s, placement 108 s.

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - synthesized cells (buffers)
     - 80,756
     - 83,527 (5,157)
   * - core at 52%
     - 2,831 x 1,773 um
     - 2,844 x 1,780 um
   * - placed WNS, slow corner, ideal clocks
     - -3.695 ns
     - -2.491 ns
   * - placed TNS
     - -4,964 ns
     - -2,219 ns
   * - failing endpoints
     -
     - 2,465

Failing endpoints by unit (from a report of every failing endpoint on build/ci/6_place.odb):

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - worst slack
   * - u_core.u_sequencer
     - 411
     - -2.491 ns (counts_held, a per-row count registered ahead of use)
   * - u_core.u_lanes
     - 899
     - -2.389 ns (product registers: the 16 x 16 multiply in one stage)
   * - u_core.u_result
     - 95
     - -1.897 ns
   * - memory ports (FAC, COR, SOL, CB, RSP)
     - 173
     - -1.848 ns (address and write data from the sequencer)
   * - u_core.u_ranker
     - 612
     - -1.833 ns
   * - u_core.u_pivot
     - 32
     - -1.150 ns
   * - u_core.u_output
     - 240
     - -0.779 ns

.. image:: r05_placement.png

Diagnosis and next step.
The placed design misses the placed bar of -0.365 ns by 2.1 ns.
The multiply stage of each lane holds a whole 16 x 16 Booth multiplier with its final carry-propagate adder; keeping the product in carry-save form and resolving it in the accumulate stage removes that adder from the stage without changing latency.
The sequencer's per-row counts and the ranker's compare take a further register stage only where a barrier cycle already exists.
Those changes are cycle-exact by construction and are checked by the golden trace in the workload run.
