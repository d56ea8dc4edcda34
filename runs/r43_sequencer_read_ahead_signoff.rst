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
The four-state reset check, the clock-tree check (clk_jd 2.337 ns insertion at most, flops 2.029 to 2.337 ns, a skew of 0.309 ns; clk_ctl 0.987 ns, flop skew 0.089 ns) the final floorplan check and the scan shift through all eight chains of the final netlist (2,135 shift cycles, no mismatch) pass; the functional ECO revision was running when this was written, and `signoff run signoff/camrose_jd.toml --record` on the same database had been started with its own --out to write the baseline row.
The kit's extra DRC rules have not been run on this GDS.

The picture runs/r43_final.png is r43's final DEF (scripts/layout_picture.py).
