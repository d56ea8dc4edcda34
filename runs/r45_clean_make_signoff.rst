r45: one make signoff of the release commit from an empty build folder
=======================================================================

Question: whether a single `make signoff` of the release commit, from an empty build folder, builds and signs off both revisions, and whether it reproduces the databases of r43 (base) and r44 (functional ECO), on which release 1.0 was first recorded.

`make signoff THREADS=8` ran at be85e51 (design and flow of 0729df0; the later commits change records and documents only) in a worktree whose build folder was empty at 01:09.
It built the base revision, signed it off, ran the base's own checks, ran the functional ECO stage on the base's final database, and had started the ECO revision's sign-off when the session stopped, which ended that sign-off.
In the next session `make signoff-eco THREADS=8` in the same worktree found every stage's inputs unchanged, ran no stage again, and ran the ECO revision's sign-off and own checks from the start.
Nothing else ran in the build folder between the two, and no file of the worktree changed.

Stages
------

Each stage ran once, on a machine with no other flow run beside it (8 threads):

.. code-block:: text

   synth 83 s, floorplan 22 s, pdn 6 s, gplace 267 s, scan 4 s, place 510 s, cts 90 s,
   repair 203 s, grt 336 s, route 1619 s, eco 1057 s, final 105 s
   functional ECO revision: synth 80 s, eco_functional 768 s, final 104 s

The base revision's final GDS was written 71.9 minutes (4,313 s) after the run started; r43 took 5,148 s beside other runs.
Its sign-off took about 20 minutes, its own checks about 4, and the ECO revision's stages to its GDS about 14 minutes more.

The base's ECO stage gave r43's figures: 398 cells added, 19 nets with changed wires routed again, 1,049 nets rerouted, 20 of 3,183 clock nets changed.
The functional ECO stage gave r44's figures:

.. code-block:: text

   scratch: 3183 nets held as special wiring (106539 boxes, 15945 of them patches), 85 nets to route, 111019 routed nets free
   scratch: 85 nets routed, 35 other nets routed again
   eco: scratch route 1, wires spliced for 85 changed nets and 35 nets routed again beside them
   eco: keep term slack at slow 2.067 ns before, 2.025 ns after
   eco: 50 cells added (50 in the compare), 1 spares rewired, 0 resized, 0 moved, 0 removed, 120 nets rerouted, 0 of 3183 clock nets changed

Compared with r43's and r44's build folder:

.. list-table::
   :header-rows: 1

   * - file
     - base revision
     - functional ECO revision
   * - synthesized netlist (1_synth.v)
     - byte-identical to r43's
     - byte-identical to r44's
   * - final netlist (final.v)
     - byte-identical to r43's
     - byte-identical to r44's
   * - final DEF (final.def)
     - byte-identical to r43's
     - byte-identical to r44's
   * - final GDS (final.gds)
     - identical outside the time stamps (scripts/compare_gds.py: 14,084,893 records, 2,144 bytes differ, all inside the 268 BGNLIB and BGNSTR records)
     - identical outside the time stamps (14,092,499 records, 2,144 bytes, all inside the 268 BGNLIB and BGNSTR records)

No layout picture is made for r45: its final DEF are r43's and r44's byte for byte, whose pictures are runs/r43_final.png and runs/r44_final.png.
The final stage's own extracted timing reads r43's figures: +0.184 ns setup and +0.158 ns hold at slow, +0.030 ns hold at fast.

Base revision
-------------

`make signoff`'s own sign-off of the base (signoff run signoff/camrose_jd.toml, -j 8), with r43's baseline row in runs/signoff.csv:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 244 s
   PASS  power        4 of 4 items passed, 772 s
   PASS  routing      6 of 6 items passed, 906 s
   PASS  gatesim      24 of 24 items passed, 1001 s
   PASS  lvs          11 of 11 items passed, 1054 s
   PASS  drc          3 of 3 items passed, 1073 s
   PASS  ir           2 of 2 items passed, 1094 s
   PASS  mutants      2 of 2 items passed, 1128 s
   PASS  rtl          7 of 7 items passed, 1225 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_slot_cycles=56712 synth_cells=80152 die_area_um2=5.2538e+06 core_area_um2=5.1521e+06 cell_area_um2=1.9366e+06 wire_length_um=8.4435e+06 power_mw=90.211 period_ns=7.299 setup_slack_ns=0.30509 hold_slack_ns=0.05332 timed_endpoints=57946 exceptions=16 excepted_endpoints=2730 max_delays_ns=82.299
   SIGNOFF PASS camrose_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that make signoff runs after it pass: the four-state reset check, the clock-tree check (clk_jd 2.337 ns insertion at most, flop skew 0.309 ns; clk_ctl 0.987 ns) and the scan shift through all eight chains of the final netlist (2,135 shift cycles, no mismatch).

Functional ECO revision
-----------------------

The ECO revision's sign-off (signoff run signoff/camrose_jd_eco.toml from make signoff-eco, -j 8), with r44's baseline row in runs/signoff.csv:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 342 s
   PASS  routing      6 of 6 items passed, 659 s
   PASS  power        4 of 4 items passed, 948 s
   PASS  gatesim      24 of 24 items passed, 1029 s
   PASS  drc          3 of 3 items passed, 1118 s
   PASS  rtl          7 of 7 items passed, 1157 s
           note: not a full proof: 34 of 43517 compare points rest on 20000 random cycles (u_core.u_sequencer.before_last_positions[61], ...)
   PASS  ir           2 of 2 items passed, 1194 s
   PASS  lvs          11 of 11 items passed, 1209 s
   PASS  mutants      2 of 2 items passed, 1227 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_slot_cycles=56712 synth_cells=80218 die_area_um2=5.2538e+06 core_area_um2=5.1521e+06 cell_area_um2=1.9371e+06 wire_length_um=8.447e+06 power_mw=90.212 period_ns=7.299 setup_slack_ns=0.30509 hold_slack_ns=0.05332 timed_endpoints=57946 exceptions=16 excepted_endpoints=2730 max_delays_ns=82.299 eco_cells_added_moved=50
   SIGNOFF PASS camrose_jd_eco: 31 passed; not applicable: rebuilt, levels, faults

The mutant survivors are the base's, 13 and 98.
The four-state reset check and the scan shift through all eight chains of the ECO revision's final netlist (2,135 shift cycles) pass.

Release bars
------------

`signoff run ... --release` then ran on each revision's database, one after the other (-j 8, each with its own --out), with the baseline rows of r43 and r44 in runs/signoff.csv:

.. code-block:: text

   signoff run signoff/camrose_jd.toml -D build=build/camrose_jd -j 8 --release
   PASS  mutants      2 of 2 items passed, 1498 s
   PASS  rtl          7 of 7 items passed, 1531 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS camrose_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/camrose_jd_eco.toml -D build=build/camrose_jd_eco -D base=build/camrose_jd -D eco=build/eco -j 8 --release
   PASS  rtl          7 of 7 items passed, 1380 s
   PASS  mutants      2 of 2 items passed, 1446 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS camrose_jd_eco: 31 passed; not applicable: rebuilt, levels, faults

The base's --release run shared the machine with a placement trial at 4 threads, the ECO revision's with the first stages of run r46.

What it shows
-------------

One `make signoff` of the release commit from an empty build folder builds both revisions and signs each off, with the own checks passing, and it reproduces r43's and r44's netlists and DEF byte for byte at 8 threads.
The run was resumed once, after a session stop ended the ECO revision's first sign-off; no stage ran twice.
The kit's extra DRC rules were not run on r45's GDS: its streams equal r43's and r44's outside the time stamps, and those passed them.
