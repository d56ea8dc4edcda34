r42b: r42's base with every rewired net routed again
====================================================

Question: whether the ECO stage of commit 1c4e463, which routes again every net whose wire its repairs changed, closes r42's two open port nets without other cost.
r42's stages up to the detailed route were copied into a new build folder (the same inputs by content hash), and `make signoff THREADS=8 SIGNOFF_JOBS=6` ran in a worktree of 1c4e463, which redid the ECO stage, the final stage and everything after them.
The worktree was moved to commit 8bd2188 (signoff/pending and records only; the flow is 1c4e463's) before its sign-off started, so the sign-off read the updated pending rows.

The ECO stage took 1,388 s and found 14 nets whose pins it kept and whose wires its hold repair changed, all data nets into the factor ports and the wide ports and the two reg_wdata inputs; it removed their wires and routed them again with the rest.

.. code-block:: text

   eco: 438 cells added, 0 resized, 0 moved, 0 removed, 866 nets touched (0 by their pins alone)
   eco: 14 nets with their pins kept and their wires changed, routed again: {u_core.g_fac\[0\].wdata\[13\]} ...
   eco: 1169 nets rerouted, 22 of 3172 clock nets changed

On the flow's extraction scaled to the sign-off corners it reads -0.481 ns, TNS -3.745 ns, with hold +0.105 ns at slow and +0.007 ns at fast, as r42 did.

Sign-off
--------

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 137 s
   PASS  parasitics   3 of 3 items passed, 334 s
   PASS  electrical   19 of 19 items passed, 335 s
   OPEN  slack        38 of 39 items passed, 337 s
           fail setup/func/slow_1p08V_125C: -0.32737 ns (at least 0), u_core.u_sequencer.term[1]$_DFFE_PN0P_/Q to u_core.g_fac[3].u_port.address[5]$_DFF_P_/D; 11 of 27692 endpoints miss, by 1.929 ns in all
   PASS  routing      6 of 6 items passed, 1245 s
   PASS  lvs          11 of 11 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1689 s
   PASS  rtl          7 of 7 items passed, 1696 s
   PASS  ir           2 of 2 items passed, 1734 s
   PASS  gatesim      24 of 24 items passed, 1774 s
   PASS  mutants      2 of 2 items passed, 1941 s
   figures: bench_slot_cycles=56712 synth_cells=79823 ... wire_length_um=8.3496e+06 power_mw=89.8 period_ns=7.299 setup_slack_ns=-0.32737 hold_slack_ns=0.022396
   SIGNOFF OPEN camrose_jd (not signed off): 27 passed; open: antenna, slack, record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - sign-off
     - r42 (ECO of 91def65)
     - r42b (ECO of 1c4e463)
   * - verdict
     - SIGNOFF FAIL, 23 passed
     - SIGNOFF OPEN, 27 passed
   * - routing, lvs, parasitics
     - fail, reg_wdata[11] and reg_wdata[18] open
     - pass
   * - setup at slow
     - -0.327 ns, 11 endpoints, 1.93 ns
     - -0.327 ns, 11 endpoints, 1.93 ns
   * - hold at fast
     - +0.023 ns
     - +0.022 ns
   * - slew, capacitance
     - none over
     - none over
   * - antenna
     - net60047, 227.8 against 200
     - net60047, 227.8 against 200 (pending row)

The bench check ran the shorter cases of the merged h31-bench (32.3 s of simulation in its own measurement) and printed no run-time note; r42's check, with the earlier cases, noted 43 s.
IR is 0.070% on VDD (0.844 mV) and 0.066% on VSS, power 89.8 mW at typical (internal 60.9, switching 28.9, leakage 0.03 mW), and the rtl check rests 34 of 43,394 compare points on 20,000 random cycles, all in the sequencer.
The own checks pass: the reset check, the clock-tree check (clk_jd 2.323 ns insertion at most, flops 2.021 to 2.323 ns, a skew of 0.302 ns; clk_ctl 0.941 ns) and the final floorplan check; the scan shift was running when this was written.
`make handoff` built every view from the final database and the sign-off SPEF, and `make handoff-readback` read them back (174 LEF pins, 183 Liberty pins a corner, 113,464 cells in the netlist).

Not run or not closed: the kit's extra DRC rules on this GDS, the antenna net and the setup paths (README, Open items), and the functional ECO revision, which make signoff builds next on this base.
The hand-off views' flat timing in OpenSTA (netlist, slow SPEF, func SDC) reads -0.481 ns, as the flow's extraction does, against the sign-off's -0.327 ns on the same worst endpoint; the difference has not been traced.
65 placement buffers (sg13g2_buf_1, for example place50835 on u_core.rsp1_address[7]) drive no load in the final netlist, mostly on port address and data nets; no sign-off check flags them, and their cause has not been read.

The picture runs/r42b_final.png is r42b's final DEF (scripts/layout_picture.py).
