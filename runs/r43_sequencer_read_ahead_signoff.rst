r43: make signoff with the sequencer's read-ahead
=================================================

Question: whether the sequencer's read-ahead of h32 (merged as d4d59b8), with the flow of r42b, closes the block through one `make signoff`.
`make signoff THREADS=8 SIGNOFF_JOBS=6` ran in a worktree of d4d59b8 from an empty build folder, beside the functional ECO of r42b and CI.
The worktree was moved to main's a434eab before its sign-off started (signoff/pending, records and flow/handoff.mk only; no input of a flow stage differs), so the sign-off read pending rows without the slack and antenna rows, which the ECO stage's own figures showed would have nothing under them.

Flow
----

.. list-table::
   :header-rows: 1

   * - slow corner
     - r42 (91def65)
     - r43 (d4d59b8)
   * - synthesized cells, area
     - 79,835, 2.430 mm2
     - 80,164, 2.434 mm2
   * - placement with repair
     - -0.465 ns, TNS -3.7 ns
     - -0.087 ns, TNS -3.1 ns
   * - clock tree, before repair
     - -0.815 ns
     - -0.676 ns, TNS -70.2 ns
   * - repair
     - -0.752 ns, TNS -14.3 ns
     - -0.145 ns, TNS -3.9 ns
   * - global route (no overflow)
     - -0.559 ns, TNS -15.6 ns
     - -0.137 ns, TNS -4.6 ns
   * - detailed route
     - 0 violations, 8.34 m, 1,607 s
     - 0 violations, 8.43 m, 1,947 s
   * - before the ECO stage, scaled extraction
     - -0.481 ns
     - +0.103 ns, hold -0.112 ns slow and -0.076 ns fast
   * - after the ECO stage
     - -0.481 ns
     - +0.184 ns, hold +0.158 ns slow and +0.030 ns fast, no antenna violation

The ECO stage (1,176 s) added 398 cells, routed 19 nets again whose wires its hold repair had changed, rerouted 1,049 nets in one detailed route and changed 20 of 3,183 clock nets in part.
The stage times add up to 5,148 s (1 h 26 min) from synthesis to the final database at 8 threads, on a machine shared with the functional ECO of r42b and CI.

Sign-off
--------

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 333 s
   PASS  electrical   19 of 19 items passed, 334 s
   PASS  slack        39 of 39 items passed, 337 s
   PASS  routing      6 of 6 items passed, 846 s
   PASS  lvs          11 of 11 items passed, 1072 s
   PASS  power        4 of 4 items passed, 1165 s
   PASS  rtl          7 of 7 items passed, 1419 s
   PASS  mutants      2 of 2 items passed, 1904 s
   PASS  goals        2 of 2 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   figures: bench_slot_cycles=56712 synth_cells=80152 die_area_um2=5.2538e+06 core_area_um2=5.1521e+06 cell_area_um2=1.9366e+06 wire_length_um=8.4435e+06 power_mw=90.211 period_ns=7.299 setup_slack_ns=0.30509 hold_slack_ns=0.05332 timed_endpoints=57946 exceptions=16 excepted_endpoints=2730 max_delays_ns=82.299
   SIGNOFF OPEN camrose_jd (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults

Every check passes except the record, which has no baseline row yet.
Setup is met by 0.305 ns at slow in func (r42b: -0.327 ns), the worst path now lane 0's operand selection, delay_word_select[1] into g_register[6].stored[23]; hold is met by 0.053 ns at fast, recovery and removal by 0.87 ns or more.
IR is 0.062% on VDD (0.74 mV) and 0.040% on VSS, power 90.2 mW at typical, DRC clean without the kit's extra rules (590 rules), and the rtl check rests 33 of 43,517 compare points on 20,000 random cycles, all in the sequencer.
Mutants: 29 of 30 and 19 of 20 in control caught, survivors 13 and 98 (the earlier 99, renumbered by the sequencer's change).
The four-state reset check, the clock-tree check (clk_jd 2.337 ns insertion at most, flops 2.029 to 2.337 ns, a skew of 0.309 ns; clk_ctl 0.987 ns, flop skew 0.089 ns) the final floorplan check and the scan shift through all eight chains of the final netlist (2,135 shift cycles, no mismatch) pass; the functional ECO revision was running when this was written.

Baseline record
---------------

`signoff run signoff/camrose_jd.toml -D build=build/camrose_jd -j 6 --record --out ...` then ran on the same database at commit 6de49ec (the base revision's record row removed from signoff/pending, nothing else changed), and wrote runs/signoff.csv, the sign-off command's own file of 14 figures, committed as it wrote it:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_slot_cycles=56712 synth_cells=80152 ... power_mw=90.211 period_ns=7.299 setup_slack_ns=0.30509 hold_slack_ns=0.05332 ...
   SIGNOFF PASS camrose_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

So the base revision is signed off on r43's database, and a later make signoff compares its figures with that row.
The worst setup path at slow, lane 0's operand selection (its launch clock at 2.253 ns, its capture clock at 1.956 ns after the period):

.. code-block:: text

     6   34.1900    0.1316    0.4578    2.7107 v u_core.u_lanes.delay_word_select[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     4   96.6982    0.6140    0.6117    4.8279 ^ place49967/X (sg13g2_buf_1)
     1   45.9099    0.2717    0.5546    5.6539 v u_core.u_lanes._c778_/X (sg13g2_or4_1)
     3  187.0418    0.4924    0.5599    6.2138 v place47824/X (sg13g2_buf_2)
     1   57.8986    1.1881    0.7935    7.3435 ^ u_core.u_lanes.g_lane[0].u_lane._c4597_/Y (sg13g2_a221oi_1)
                    0.1724    0.0005    8.4030 v u_core.u_lanes.g_lane[0].u_lane.g_register[6].stored[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                        0.3051   slack (MET)
The kit's extra DRC rules have not been run on this GDS.

The picture runs/r43_final.png is r43's final DEF (scripts/layout_picture.py).

Functional ECO on r43's base
----------------------------

make signoff went on to the functional ECO revision: flow/eco_functional.tcl on r43's final database (1,501 s), its final stage (115 s) and the ECO revision's synthesis (102 s).

.. code-block:: text

   keep_slack_slow_before_ns 2.067
   keep_slack_slow_after_ns 2.021
   cells_added 50
   cells_moved 0
   nets_rerouted 126
   clock_nets_changed 0

Its sign-off repeats r42b-eco's fault, with more shorts: routing and lvs fail on Metal2 shorts between the FIXED wire of clk_jd_leaf_1579_out and four of the ECO's new nets and one rewired ranker net (u_core.u_ranker.power_mantissa_max[8]), which the detailed router reported as clean.

.. code-block:: text

   FAIL  routing      4 of 6 items passed, 1045 s
           fail shorts: 5 shorts: clk_jd_leaf_1579_out to u_core.u_ranker.power_mantissa_max[8] on Metal2 at 255.840 1604.820 um, clk_jd_leaf_1579_out to eco_equal_n_9_out on Metal2 at 273.120 1578.150 um, ...
   FAIL  lvs          10 of 11 items passed, 1273 s

Until those reported, 24 checks passed, among them slack (39 of 39), electrical, antenna, frozen (9 of 9), equiv, rtl, ir and power.
The sign-off was then stopped, before gatesim, mutants and goals reported, to free the machine for the base revision's --release run; its own checks (reset and scan shift on the ECO netlist) did not run.
The ECO revision is not signed off: the functional ECO stage must hold the clock wires by a method that the router sees, which has not been built.

Release bars
------------

`signoff run signoff/camrose_jd.toml -D build=build/camrose_jd --release -j 4` on r43's database at commit 6de49ec, with its own --out:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS camrose_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The base revision passes the release bars, and the record check now compares with the baseline row.

The kit's extra DRC rules
-------------------------

The recipe of make signoff-extra-rules (a run-time copy of the configuration with extra_rules = true, --only drc, its own --out) ran by hand on r43's GDS at -j 4:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3818 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

It ran 862 rules and found no marker.
