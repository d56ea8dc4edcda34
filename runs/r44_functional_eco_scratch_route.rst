r44: the functional ECO routed with the clock wires held as special wiring
=========================================================================

Run r44 is the functional ECO stage of 0729df0 (flow/eco_functional.tcl with flow/eco_scratch_route.tcl and flow/eco_patches.tcl) on run r43's signed-off base, followed by the ECO revision's final stage, GDS, synthesis of the changed RTL and `signoff run signoff/camrose_jd_eco.toml` (make signoff-eco at 8 threads in r43's build folder, whose base stages were kept; only the ECO stages ran).

Cause
-----

r42b's and r43's ECO revisions failed routing and lvs on Metal2 shorts between a clock wire and the ECO's nets (one short on r42b's base, five on r43's, all on clk_jd_leaf_1260_out and clk_jd_leaf_1579_out).
The stage held the clock wires by setting their wire type to FIXED, and the detailed router in that session neither treated the FIXED wires as obstacles nor reported the shorts.

Fix
---

The changed nets lose their wires and are routed in a scratch session of their own (flow/eco_scratch_route.tcl).
That session reads the ECO session's database as DEF, makes each clock net special with its wire's shapes as special boxes, reads the global-route guides of every other net, and runs the detailed router.
The router then treats the clock wires as fixed shapes, routes the changed nets, and may move other signal nets beside them.
The wires of the changed nets and of every net whose wire the router changed are written out by name and encoded again on the ECO session's database.
The stage still compares every clock net's wire with the base's at the end and fails on any change.

Five trials on r43's base, each stopped or read before the next, gave the rest of the fix:

.. list-table::
   :header-rows: 1

   * - trial
     - held in the scratch session
     - result
     - change taken
   * - r44a
     - every routed net (114,202 nets, 1,534,055 boxes)
     - stuck at 57 violations on Metal2 (40 shorts, 17 spacing) after 17 iterations, stopped
     - hold the clock nets only, and let other nets move
   * - r44b
     - the 3,183 clock nets (90,594 boxes), boxes of shape type NONE
     - 6,085 violations in the first iteration (4,339 Metal2 spacing), against 463 with nothing held on the same DEF; the router reads a NONE box as a path and extends its ends by half the width, so the clock wires came out 0.1 um longer at each end
     - write the boxes as COREWIRE, whose ends the router truncates (348 violations in the first iteration)
   * - r44c
     - the clock nets, COREWIRE boxes
     - at 20 violations after about 50 iterations, stopped; a six-iteration run on the same DEF showed 8 of its 55 markers between clk_jd_leaf_1579_out and new nets at x = 273.02 to 273.22 um, where the pins eco_equal_n_2_0/Y, eco_greater_1_1/A1 and eco_greater_n_2_1/A2 lay under that net's Metal2 stub
     - legalize a new cell again, away from a placement blockage over the clock piece, while any of its pins lies within 0.2 um of a clock shape on Metal1 or Metal2 (8 cells, then 1, then none; 11.0 um at most from their places)
   * - r44d
     - the clock nets; guides of the changed nets only
     - 5 violations after 64 iterations and 21 minutes, with 470 other nets moved outside any guide of theirs; the antenna round's route (2 diodes on one net) then ended at 23 violations, stopped before the final stage
     - give the router every unheld net's guides, and give the new cells a free site on each side
   * - r44e (d420cc7)
     - the clock nets, with every guide
     - the scratch route ended clean after five iterations with 35 other nets moved, and the ECO revision's sign-off ended SIGNOFF FAIL with 28 checks passed (lvs, slack, electrical, antenna, frozen, equiv, rtl, gatesim, mutants and goals among them), failing drc and routing on one Metal2 spacing of 0.18 um between power_mantissa_a[15] and a rectangle patch of clk_jd_leaf_1587_out at (327.36, 1584.85) um; odb's path iterator, which wrote the held boxes, leaves a wire's patches out (187,140 patches in the design)
     - add every held wire's patches as boxes, decoded from the wire's encoding (flow/eco_patches.tcl), and read them in the check for pins under clock wires

r44 itself (0729df0), with all of it:

.. code-block:: text

   eco: 8 new cells with pins under clock wires, legalized again (eco_greater_n_11 eco_greater_n_10 eco_greater_n_3 eco_greater_n_1 eco_equal_n_1 eco_greater_1_1 eco_greater_1_4 eco_greater_n_2_1)
   eco: new cells legalized, at most 12.6 um from their places
   scratch: 3183 nets held as special wiring (106539 boxes, 15945 of them patches), 85 nets to route, 111019 routed nets free
   [INFO DRT-0199]   Number of violations = 272.
   [INFO DRT-0199]   Number of violations = 117.
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   scratch: 85 nets routed, 35 other nets routed again
   eco: keep term slack at slow 2.067 ns before, 2.025 ns after
   eco: 50 cells added (50 in the compare), 1 spares rewired, 0 resized, 0 moved, 0 removed, 120 nets rerouted, 0 of 3183 clock nets changed

The antenna check after the route found no violation, so no antenna round ran, and the hold repair added no cell (14 endpoints at the SRAM data pins lie within the stage's 0.08 ns margin, at +0.030 ns).
The stage took 757 s, against 1,501 s for r43's first ECO revision, and its final stage 97 s.
The scratch session read 106,539 boxes for the 3,183 clock nets, 15,945 of them patches, and its route ended clean after five iterations.

.. list-table::
   :header-rows: 1

   * - figure
     - r43's first ECO revision (FIXED clock wires)
     - r44
   * - new cells, moved cells
     - 50, 0
     - 50, 0
   * - nets rerouted
     - 126
     - 120
   * - clock nets changed
     - 0 of 3,183
     - 0 of 3,183
   * - keep term at slow
     - +2.021 ns
     - +2.025 ns
   * - sign-off routing and lvs
     - fail, 5 Metal2 shorts on clk_jd_leaf_1579_out
     - pass, with drc (M2.b) and lvs

Sign-off
--------

The ECO revision's sign-off (signoff run signoff/camrose_jd_eco.toml from make signoff-eco, -j 10) ended SIGNOFF OPEN with 30 checks passed and only the record open, since runs/signoff.csv had no row for camrose_jd_eco yet:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  electrical   19 of 19 items passed, 255 s
   PASS  slack        39 of 39 items passed, 263 s
   PASS  frozen       9 of 9 items passed, 314 s
   PASS  routing      6 of 6 items passed, 544 s
   PASS  lvs          11 of 11 items passed, 978 s
   PASS  gatesim      24 of 24 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 1019 s
   PASS  ir           2 of 2 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 1149 s
   PASS  rtl          7 of 7 items passed, 1250 s
           note: not a full proof: 34 of 43517 compare points rest on 20000 random cycles (u_core.u_sequencer.before_last_positions[61], ...)
   PASS  goals        4 of 4 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN camrose_jd_eco (not signed off): 30 passed; open: record; not applicable: rebuilt, levels, faults

Its figures are the base revision's outside the keep term: setup +0.305 ns at slow in func (the same endpoint as r43's), hold +0.053 ns at fast, IR 0.062% (0.74 mV), power 90.2 mW, 80,218 synthesized and 114,212 placed cells, 50 cells added and none moved, resized or removed.
The mutant survivors are the base's, 13 and 98.
The four-state reset check passed on the ECO revision's netlist.

With the ECO revision's record row removed from signoff/pending, `signoff run signoff/camrose_jd_eco.toml --record` on the same database (-j 8, its own --out) gave SIGNOFF PASS with 30 checks passed and wrote camrose_jd_eco's baseline rows into runs/signoff.csv:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1050 s
   PASS  drc          3 of 3 items passed, 1187 s
   PASS  gatesim      24 of 24 items passed, 1192 s
   PASS  mutants      2 of 2 items passed, 1342 s
   PASS  rtl          7 of 7 items passed, 1377 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS camrose_jd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The scan shift through all eight chains of the ECO revision's final netlist passed (2,135 shift cycles), and `make handoff BUILD_DIR=build/camrose_jd_eco` built every view, which make handoff-readback read back (174 LEF pins, 183 Liberty pins a corner, 114,224 cells in the netlist; the abstract is the base's, byte for byte).

`signoff run signoff/camrose_jd_eco.toml --release` on the same database, with the baseline row in place, gave SIGNOFF PASS with 31 checks passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1389 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS camrose_jd_eco: 31 passed; not applicable: rebuilt, levels, faults

Its first attempt was ended by the out-of-memory killer after 969 s, while the kit's extra DRC rules ran beside it with four KLayout processes of about 7 GB each; the extra rules' KLayout was killed first (its score had been raised), and the sign-off's own process (11.6 GB) then as well.
Both were run again, one after the other.

The kit's extra DRC rules (the recipe of make signoff-extra-rules on the ECO configuration, --only drc, -j 4, its own --out) pass on r44's GDS in their second run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3940 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
