r51: one make signoff of main from an empty build folder
========================================================

Question: whether a single `make signoff` of main, from an empty build folder and at one thread count throughout, builds and signs off both revisions, and whether it reproduces run r50, whose sign-offs were started by hand with `--record` and whose stages from the clock tree on ran at 14 threads.

`make signoff THREADS=8` ran in a worktree whose build folder was empty at 13:35 (commit e4ebabc).
A session stop ended it in the detailed route, with every stage up to the global route finished and kept in the build folder.
In the next session the same command ran in a worktree of ceeb0dd, whose changes from e4ebabc are records and documents only: make found the kept stages' inputs unchanged, ran none of them again and resumed at the detailed route at 16:03.
It then built the rest of the base revision, signed it off, ran the base's own checks, built the functional ECO revision on the base's final database, signed that off and ran its own checks.
No other flow run or sign-off shared the machine with it; CI's test command ran on a clean clone beside its detailed route for 15 minutes.

Stages
------

Each stage ran once, at 8 threads:

.. code-block:: text

   synth 214 s, floorplan 39 s, pdn 12 s, gplace 649 s, scan 11 s, place 2193 s, cts 257 s,
   repair 450 s, grt 874 s, route 4155 s, eco 3452 s, final 198 s
   functional ECO revision: eco_functional 1925 s, final 236 s

The base's stages to its final GDS took about 3 h 28 min of flow time (13:35 to 14:53, then 16:03 to 18:13).

The base ECO stage legalized new cells under clock wires in four rounds (85, 13, 3, 1 cells), as in r50.
The functional ECO stage gave r50's figures:

.. code-block:: text

   eco: keep term slack at slow 3.052 ns before, 2.926 ns after
   eco: 51 cells added (51 in the compare), 0 spares rewired, 0 resized, 0 moved, 0 removed, 101 nets rerouted, 0 of 3331 clock nets changed

Compared with r50's build folder (sha256, and scripts/compare_gds.py for the streams):

.. list-table::
   :header-rows: 1

   * - file
     - base revision
     - functional ECO revision
   * - synthesized netlist (1_synth.v)
     - byte-identical
     - byte-identical
   * - every database from 2_floorplan.odb to 10_grt.odb
     - byte-identical
     - (the base's)
   * - routed database (11_route.odb), ECO database (12_eco.odb), final.odb
     - byte-identical
     - 12_eco.odb byte-identical
   * - final netlist (final.v), final DEF (final.def)
     - byte-identical
     - byte-identical
   * - final GDS (final.gds)
     - identical outside the time stamps (14,443,273 records, 1,602 bytes differ, all inside the 267 records with time stamps)
     - identical outside the time stamps (14,449,696 records, 1,602 bytes, all inside the 267 records with time stamps)

So r50's stages from the clock tree on, which ran at 14 threads, give the same databases at 8 threads.
No layout picture is made for r51: its final DEF are r50's byte for byte, whose picture is runs/r50_final.png.

Base revision
-------------

`make signoff`'s own sign-off of the base (signoff run signoff/camrose_jd.toml, -j 10), with r50's baseline row in runs/signoff.csv:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 72 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        39 of 39 items passed, 580 s
   PASS  lvs          11 of 11 items passed, 2184 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_slot_cycles=56712 synth_cells=80094 die_area_um2=5.2538e+06 core_area_um2=5.1521e+06 cell_area_um2=1.9615e+06 wire_length_um=8.3861e+06 power_mw=71.259 period_ns=7.299 setup_slack_ns=0.30869 hold_slack_ns=0.025593 timed_endpoints=58004 exceptions=16 excepted_endpoints=2736 max_delays_ns=82.299
   SIGNOFF PASS camrose_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals r50's baseline row.
The mutant survivors are 13, 23, 98 and 99, as in r50.

The own checks that make signoff runs after it pass:

.. code-block:: text

   RESET X PASS
   clk_jd flops 13156 flop_min_ns 2.080 flop_mean_ns 2.309 flop_max_ns 2.742 flop_skew_ns 0.661
   clk_ctl flops 209 flop_min_ns 0.864 flop_mean_ns 0.934 flop_max_ns 1.014 flop_skew_ns 0.151
   PASS check-clock-tree: insertion delay of every clock within 3.0 ns (slow corner)
   lane buffers: lane 0 1721 in its pocket's trees, 0 outside the pocket
   lane buffers: lane 3 1772 in its pocket's trees, 0 outside the pocket
   port registers: 82 traced, farthest u_regs.reg_rdata\[27\]$_DFF_PN0_ 49.7 um from reg_rdata[27]
   floorplan check: passed
   SCAN SHIFT PASS: 8 chains, 2136 shift cycles

Functional ECO revision
-----------------------

The ECO revision's sign-off (signoff run signoff/camrose_jd_eco.toml from make signoff-eco, -j 10), with r50's ECO baseline row in runs/signoff.csv:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 74 s
           note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        39 of 39 items passed, 528 s
   PASS  frozen       9 of 9 items passed, 738 s
   PASS  drc          3 of 3 items passed, 2735 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 3020 s
           note: not a full proof: 236 of 43531 compare points rest on 20000 random cycles (u_core.g_fac[0].u_port.address[3], ...)
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_slot_cycles=56712 synth_cells=80292 die_area_um2=5.2538e+06 core_area_um2=5.1521e+06 cell_area_um2=1.962e+06 wire_length_um=8.3881e+06 power_mw=71.258 period_ns=7.299 setup_slack_ns=0.30869 hold_slack_ns=0.025593 timed_endpoints=58004 exceptions=16 excepted_endpoints=2736 max_delays_ns=82.299 eco_cells_added_moved=51
   SIGNOFF PASS camrose_jd_eco: 31 passed; not applicable: rebuilt, levels, faults

The four-state reset check and the scan shift through all eight chains of the ECO revision's final netlist (2,136 shift cycles, no mismatch) pass.
make manifest then wrote the stage outputs' sizes and sha256 (runs/r51_manifest.txt, copied from the build folder).
The command ended with no error after 285 min 47 s of its second part (16:03 to 20:49).

What it shows
-------------

One `make signoff THREADS=8` of main from an empty build folder builds both revisions and signs each off, with the record check against r50's rows and the own checks passing, and it reproduces r50's netlists, DEF and databases byte for byte.
It was resumed once, after a session stop in the detailed route; no stage ran twice.

Not run on r51: `--release` on either revision, the hand-off views and the kit's extra DRC rules. r51's streams equal r50's outside the time stamps, and r50's base GDS passed the extra rules; the ECO revision's run of them is still not known.
The bench took 52 s and 59 s of simulation in the two sign-offs, over the 40 s that the command notes.
