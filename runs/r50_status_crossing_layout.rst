r50: layout and sign-off of the status-crossing mend
=====================================================

Question: whether the RTL that mends the status crossing at resets (58da164), on the flow that main carries since release 1.1's recovery work, lays out and signs off in both revisions.

The mend adds two flops in jd_command and one output of the sequencer (ending, the next state of done), and changes two terms of the register file, so the base revision needs a new layout from synthesis, and the functional ECO is made again on that base.

Placement trial
---------------

Before the run, the place stage of the mended RTL ran twice side by side at 4 threads, to judge whether a looser data slew target could bring the cell area under release 1.0's, which release 1.1 had set as a goal (r48c was 43,000 um2 over it):

.. code-block:: text

   DATA_SLEW_TARGET 0.6408 ns: gplace wns -0.86 ns, tns -187.4 ns; place inserted 6869 buffers in 1791 nets, resized 966
   DATA_SLEW_TARGET 1.263 ns:  gplace wns -3.08 ns, tns -582.7 ns; place inserted 4653 buffers in 1135 nets, resized 130

The looser target saves about 2,200 buffers, some 16,000 um2, far short of the 43,000 um2, and leaves global placement 2.2 ns worse, so the run keeps the committed target and release 1.1's goals were taken out of the sign-off configurations while that release is deferred (f3e35eb).
Both trials were stopped in the place stage's repair.

The run
-------

`make signoff THREADS=8` started at f3e35eb (the mended RTL of 58da164, with release 1.1's goals out of the sign-off configurations) in a worktree whose build folder was empty.
The checkout moved to dcd3668 while the place stage ran, which changes the testbench and documents only, so no stage's input hash changed.
After the place stage the run was stopped and continued as `make final THREADS=14` from the clock tree on, since the machine ran the first stages at a third of r45's speed (place 1,704 s against 510 s) and the sign-offs had to end within the session; a `make signoff` at the default of 8 threads would therefore not give r50's databases byte for byte.
Each revision's sign-off is run by hand with `--record` rather than by make signoff's own sign-off, because the record check's baseline is release 1.0's and the figures move by design (power, cell area).

The base ECO stage stopped three times on r50's routed database, and each stop was mended in the flow before the stage ran again from 11_route.odb:

- 3b6c4a9: one of its 90 hold buffers still had a pin under a clock wire after the three rounds of legalization allowed (85, 13, 3 and 1 such cells after the first legalization and each round). Eight rounds are now allowed, and the fourth cleared it.
- 9022ec0: the detailed route left 25 nets over the antenna ratio, one of them the clock net clk_jd_tree_3_2212_out (Metal4 cumulative ratio 214.30 against 200 at clk_jd_pad_730/A, an sg13g2_buf_2 pad buffer), and the stage stopped on the diode that its repair put on that net, since it holds every clock net in the scratch route. Such a net now gets its diode and is routed again, and is reported as a changed clock net.
- 28fcfdd: the splice then refused that net's wire from the scratch session, since it took back signal nets only.

The checks that CI runs (`make check`) were run in parts on the same commit: `signoff run ... --only lock,design,bench,coverage,mutants -j 4` in the main checkout (SIGNOFF PARTIAL, 5 passed: bench 16 of 16 items, coverage 99.33% of lines and 98.27% of branches, mutants 28 of 30 and 18 of 20 in control with survivors 13, 23, 98 and 99), and on r50's 5_scan.odb the early sign-off, the floorplan check and the four-state reset check.

Stages
------

.. code-block:: text

   synth 179 s, floorplan 35 s, pdn 11 s, gplace 570 s, scan 9 s, place 1704 s   (8 threads)
   cts 203 s, repair 344 s, grt 735 s, route 2746 s                          (14 threads)

.. list-table:: slow corner, ns (TNS in parentheses); r49 is the same flow on the RTL before the mend, lost after its repair stage
   :header-rows: 1

   * - stage
     - r45 (release 1.0)
     - r48c
     - r49
     - r50
   * - placed with repair, ideal clocks
     - -0.087 (-3.1)
     - -0.189 (-20.3)
     - -0.055 (-1.0)
     - -0.114 (-6.0)
   * - clock tree
     - -0.676 (-70.2)
     - -0.517 (-68.0)
     - -0.430
     - -0.381 (-53.5)
   * - repair
     - -0.145 (-3.9)
     - -0.208 (-1.3)
     - -0.145 (-0.37)
     - -0.073 (-0.16)
   * - global route, no overflow
     - -0.137 (-4.6)
     - -0.193 (-1.4)
     - not reached
     - -0.067 (-0.50)

r50's placed worst path is a recovery check from the clk_jd reset synchronizer into the sequencer's row masks, through the reset's placement buffers.
Its place stage repaired 1,799 slew violations with 6,840 buffers in 1,758 nets and resized 924 cells (design area 2,915,082 um2 with the SRAMs), and global placement shared 8,294 tie cells, handed 279 macro pins back behind their placement buffers and moved 62 port registers to their pins.
After repair, hold read +0.117 ns at slow and +0.033 ns at fast; at the global route -0.014 ns at fast, which the ECO stage repairs.
The detailed route ended with no violation after 2,746 s, with 25 nets over the antenna ratio for the ECO stage.
The base ECO stage's repairs read +0.143 ns setup and +0.229 ns hold at slow and +0.080 ns hold at fast before its route, with 567 cells added (90 hold buffers among them) and 1,136 nets touched.

Base ECO and final stages
-------------------------

.. code-block:: text

   eco 2951 s, final 223 s   (14 threads, after the three stops)
   eco: 85 new cells with pins under clock wires, legalized again ... (13, 3 and 1 in the next rounds)
   eco: 567 cells added, 1 resized, 0 moved, 0 removed, 1136 nets touched (6 by their pins alone)
   eco: 1 clock nets get an antenna diode and are routed again: clk_jd_tree_3_2212_out
   eco: scratch route 1, wires spliced for 1170 changed nets and 184 nets routed again beside them
   eco: antenna round 1, diodes on 2 nets
   eco: 1356 nets rerouted, 1 of 3331 clock nets changed

The final stage read +0.160 ns setup and +0.120 ns hold at slow and +0.011 ns hold at fast on the flow's own extraction scaled to the sign-off corners.

Base sign-off
-------------

`signoff run signoff/camrose_jd.toml -D build=build/camrose_jd -j 12 --record` on r50's final database, beside the functional ECO stage at 4 threads under nice:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 65 s
           note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        39 of 39 items passed, 616 s
   PASS  drc          3 of 3 items passed, 2566 s
   PASS  rtl          7 of 7 items passed, 2697 s
           note: not a full proof: 239 of 43531 compare points rest on 20000 random cycles
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=80094 cell_area_um2=1.9615e+06 power_mw=71.259 setup_slack_ns=0.30869
            hold_slack_ns=0.025593 timed_endpoints=58004 excepted_endpoints=2736
   SIGNOFF PASS camrose_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

IR drop 0.061% (0.74 mV), clock power 16.4 mW of 71.259 mW, clk_jd arrival 2.178 ns at slow, clock-pin slew 84.9 ps; DRC without the kit's extra rules and without density, the kit's SRAMs not checked inside (DRC and LVS).
The own checks on the final database pass: the four-state reset check, the final floorplan check (no lane buffer outside its pocket, the farthest port register 49.7 um from its pin, the joints 3.36 um) and the scan shift through all eight chains (2,136 shift cycles, no mismatch).
The clock-tree check on the sign-off's slow SPEF passes: clk_jd reaches its flops at 2.080 to 2.742 ns (skew 0.661 ns, the output stage's 0.4 ns of useful skew included), the SRAMs lead the flops' mean by 0.549 to 0.663 ns, and clk_ctl reaches 1.014 ns.

Functional ECO stage
--------------------

`make eco-functional synth-eco THREADS=4` under nice, beside the base sign-off, on r50's final database:

.. code-block:: text

   eco: scratch route 1, wires spliced for 84 changed nets and 17 nets routed again beside them
   eco: keep term slack at slow 3.052 ns before, 2.926 ns after
   eco: 51 cells added (51 in the compare), 0 spares rewired, 0 resized, 0 moved, 0 removed, 101 nets rerouted, 0 of 3331 clock nets changed

The stage is within its limits (at most 250 cells added or moved, no clock net changed, the keep term met), as on r45's base (50 cells, 120 nets, +2.025 ns).

Functional ECO revision's sign-off
----------------------------------

`signoff run signoff/camrose_jd_eco.toml -D build=build/camrose_jd_eco -D base=build/camrose_jd -D eco=build/eco -j 12 --out build/camrose_jd_eco/signoff --record` in a checkout of 28fcfdd, in the session after the stage, with nothing else running but the own checks below:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 83 s
           note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       9 of 9 items passed, 899 s
   PASS  lvs          11 of 11 items passed, 2524 s
   PASS  drc          3 of 3 items passed, 2758 s
   PASS  rtl          7 of 7 items passed, 2866 s
           note: not a full proof: 236 of 43531 compare points rest on 20000 random cycles
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=80292 cell_area_um2=1.962e+06 power_mw=71.258 setup_slack_ns=0.30869
            hold_slack_ns=0.025593 timed_endpoints=58004 excepted_endpoints=2736 eco_cells_added_moved=51
   SIGNOFF PASS camrose_jd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check finds no change to ports, pins, pin order, outline, clock tree or the top layers, and the goals are 51 of 250 cells added or moved and 101 of 1,000 nets rerouted.
Setup, hold and the clock arrivals equal the base's to the picosecond, since no path of the keep term is the worst and the tree is unchanged.
The mutant survivors are the base's (13, 23, 98 and 99).
The four-state reset check on the ECO revision's synthesized netlist and the scan shift through all eight chains of its final netlist (2,136 shift cycles, no mismatch) pass; they ran the recipes of `make check-reset-x-eco` and `make check-scan-shift` directly, so that make would not look at the ECO stage's inputs while the sign-off read its outputs.

Release bars
------------

`signoff run ... --release` on each revision's database, with the rows of the `--record` runs committed (d2a6376), each into a folder of its own (--out), the base first:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 68 s
           note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS camrose_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  bench        16 of 16 items passed, 80 s
           note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS camrose_jd_eco: 31 passed; not applicable: rebuilt, levels, faults

Both give the figures of their `--record` runs, so the record check compares each database with itself and shows only that the sign-off repeats.
Memory peaked at about 21 GB in the base's run.

Hand-off views
--------------

`make handoff THREADS=4` and `make handoff-readback THREADS=4`, then the same with BUILD_DIR=build/camrose_jd_eco, under nice beside the `--release` runs, from each revision's final database and the SPEF of its `--record` sign-off:

.. code-block:: text

   lef: camrose_jd 2889.6 x 1818.18 um, 174 pins
   liberty: slow_1p08V_125C 183 pins
   liberty: typ_1p20V_25C 183 pins
   liberty: fast_1p32V_m40C 183 pins
   PASS handoff-readback
      112421 cells          (ECO revision: 112472 cells)

Each revision took about 570 s, and the two abstracts are byte-identical.
scripts/model_port_timing.tcl on the base's three models, one OpenSTA session a corner, gave the port table of Camrose-JD integration notes (section Port timing), for example bb_addr's clock-to-output 2.939 ns at slow against r43's 3.332 ns, since the port registers stand at their pins.
Its usage line named make run-tcl, which since the flow's tools run with only the flow's variables drops MODEL_LIB and TECH_LEF, so it failed with 'no Liberty model' and was run by openroad directly; the usage line now says so.

The kit's extra DRC rules
-------------------------

The recipe of `make signoff-extra-rules`, run by hand on each revision's final GDS (a run-time copy of the configuration with extra_rules = true, `signoff run ... --only drc -j 4` into a folder of its own), since make would first look at every flow stage's inputs:

.. code-block:: text

   base:  PASS  drc  3 of 3 items passed, 9962 s   (ran 862 KLayout rules, no marker)

The base's run took 9,962 s, against 3,818 s for r43's GDS on the earlier machine; its longest part (the deck's front-end well, active and poly rules) ran for about 2.5 h in one KLayout process.
The ECO revision's run was started beside it, once the base's memory use (17 GB) left room, and was stopped after 90 minutes because it could not end within the session: four of its six extra parts (extra1 to extra4) had ended with no marker, and extra0, extra5 and the deck's main rules were still running. Its result is therefore not known.

Not done in this run
--------------------

- r50 used 8 threads to placement and 14 after. Run r51, `make signoff THREADS=8` of e4ebabc from an empty build folder, gave r50's 1_synth.v and every database up to 10_grt.odb byte for byte (sha256), the clock tree, repair and global route included. Resumed in the next session, r51 gave r50's later databases, netlists and DEF byte for byte too (runs/r51_make_signoff.rst).
- No single `make signoff` ran both revisions end to end on r50: each sign-off was started by hand with `--record`. r51 is that run.
- The kit's extra DRC rules on the ECO revision's GDS (stopped unfinished, above), and flat timing of the hand-off views in OpenSTA.
