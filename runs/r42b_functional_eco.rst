r42b-eco: the functional ECO on r42b's base
===========================================

`make signoff` of run r42b went on to the functional ECO revision (make signoff-eco): flow/eco_functional.tcl on r42b's final database, the ECO revision's synthesis of the changed RTL, and `signoff run signoff/camrose_jd_eco.toml`.
Its first sign-off failed only on a stale pending row (the ECO revision's antenna row, under which nothing failed), so the row was removed on branch r42b-pending (49b4167, the same flow) and make signoff-eco was started again, which redid only the sign-off.

.. code-block:: text

   eco: keep term slack at slow 2.570 ns before, 2.444 ns after
   eco: 50 cells added (49 in the compare), 2 spares rewired, 0 resized, 0 moved, 0 removed, 110 nets rerouted, 0 of 3172 clock nets changed

The stage took 1,600 s and its final stage 105 s; the new cells stand within 8.3 um of their places.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  electrical   19 of 19 items passed, 281 s
   OPEN  slack        38 of 39 items passed, 286 s
           fail setup/func/slow_1p08V_125C: -0.32737 ns (at least 0), u_core.u_sequencer.term[1]$_DFFE_PN0P_/Q to u_core.g_fac[3].u_port.address[5]$_DFF_P_/D; 11 of 27692 endpoints miss, by 1.929 ns in all
   PASS  frozen       9 of 9 items passed, 349 s
   PASS  drc          3 of 3 items passed, 1284 s
   FAIL  routing      4 of 6 items passed, 1571 s
           fail rules/Short/Metal2: 3 in .../violations.txt: clk_jd_leaf_1260_out and eco_equal_n_6_out at 350.880 1548.517 um, ...
           fail shorts: 1 shorts: clk_jd_leaf_1260_out to eco_equal_n_6_out on Metal2 at 350.880 1548.540 um
   PASS  rtl          7 of 7 items passed, 1641 s
   FAIL  lvs          10 of 11 items passed, 1836 s
           fail shorts: 1 shorts: clk_jd_leaf_1260_out [u_core.g_wide[0].u_port.pending_data[31]$_DFF_P_/CLK (346.32, 1510.11)] with eco_equal_n_6_out [eco_equal_1_2/B (350.40, 1544.13)]
   PASS  gatesim      24 of 24 items passed, 1857 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... synth_cells=79878 ... setup_slack_ns=-0.32737 hold_slack_ns=0.022396 ... eco_cells_added_moved=49
   SIGNOFF FAIL camrose_jd_eco (not signed off): 27 passed; failed: routing, lvs; open: slack, record

The ECO stays within its limits (49 cells added or moved against 250, 110 nets rerouted against 1,000, no clock net changed, the frozen check's nine items), is proved against the changed RTL's synthesis (equiv) and against the changed RTL (rtl), and keeps the keep term at +2.444 ns.
Its timing outside the keep term is the base revision's.

The short is the ECO's own: the stage holds the clock wires with wire type FIXED through its detailed route, and the router routed the new compare net eco_equal_n_6_out on Metal2 across the FIXED wire of clk_jd_leaf_1260_out, reported 0 violations and left the short, which the sign-off routing and lvs checks find.
So the router does not treat a FIXED signal wire as an obstacle, and the wire type alone does not hold the clock wires; r39 passed routing and lvs on r35's base only because no new net crossed a clock wire.
Holding them needs another method, such as routing the changed nets in a session where the held nets are special wires, then splicing their wiring back; this has not been done.

The own checks pass on the ECO netlist: the four-state reset check and the scan shift through all eight chains (2,129 shift cycles, no mismatch).
`make handoff BUILD_DIR=build/camrose_jd_eco HANDOFF_SPEF_DIR=build/camrose_jd_eco/signoff/parasitics` built every view of the ECO revision, and make handoff-readback with the same settings read them back (174 LEF pins, 183 Liberty pins a corner, 113,514 cells in the netlist); without HANDOFF_SPEF_DIR the readback stopped on the missing default SPEF folder, since make signoff-eco writes the sign-off into the ECO build folder; the default now looks there first.
