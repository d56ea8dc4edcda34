r52 and r53: layout of the status word's mend
=============================================

Question: whether main, with the status word's mend (5f1ef08) and the sweep that tests it (3b96766), lays out and signs off in both revisions.

r52 is the first layout of the mend. It found a tie net left open by the detailed route, which made the flow's opens stage (d6c9ae2). Its build folder was lost when its machine was shut down, during its second base sign-off, so its figures below stand only in this record. r53 is `make final THREADS=12` of d6c9ae2 from an empty build folder, and both sign-offs of its databases.

The mend changes jd_command only. Every status word's busy bit, done bit, results and SLOT_CYCLES now take the end of a slot at the same clk_jd edge. Before it, a word sent in the cycle after the end carried the done bit with the busy bit and the count of the cycle before, and the first status after a rst_ctl_n released just before the end read STATUS 0x00810023 and a SLOT_CYCLES one short (sweep_status fails on the RTL before it). Synthesis gives u_command 2 cells more (175 against 173) and the flat netlist 80,079 cells, 15 fewer than r51's 80,094.

The design has been laid out before, so the change needed either an ECO on r51's routed database or a new layout. A new layout was run, because every stage of the flow then runs on the RTL as it is committed and `make` rebuilds the result from it; no ECO script or patch was written for this change.

r52
---

In a worktree of 5f1ef08 with an empty build folder, `make final THREADS=12` built the base revision from 21:58 (the worktree moved to 3b96766 during placement, which changes the testbench and documents only).
Both sign-offs were to be run by hand with `--record`, as in r50, because a new placement moves the figures that the record check holds to 2%.
The base's first sign-off failed one check (below), so the flow got a stage of its own (d6c9ae2), and `make final THREADS=12` in a worktree of d6c9ae2 ran only that stage and the final stage on the kept 12_eco.odb, since no other stage's inputs had changed.

Stages, at 12 threads:

.. code-block:: text

   synth 142 s, floorplan 42 s, pdn 11 s, gplace 452 s, scan 6 s, place 1598 s, cts 187 s,
   repair 424 s, grt 708 s, route 3592 s, eco 3035 s, final 210 s
   then at d6c9ae2: opens 1194 s, final 208 s

Timing along the flow, slow corner in func, against r51 (the same flow at 8 threads on the RTL before the mend):

.. list-table::
   :header-rows: 1

   * - stage
     - r51 setup WNS (ns)
     - r52 setup WNS (ns)
   * - place, ideal clocks
     - -0.114
     - -0.071
   * - tree, before repair
     - -0.381
     - -0.374
   * - repair
     - -0.073
     - -0.275
   * - global route (no overflow in either)
     - -0.067
     - -0.229
   * - routed, before the ECO stage
     - +0.144
     - -0.021
   * - final (flow's extraction scaled to the sign-off corners)
     - +0.160
     - -0.085

From the repair stage on the worst path is the input sym_ready into the sequencer's phase[2] (through symbol_last), whose port budget is taken from the tree's latency at the port register: at the final stage it launches at 2.464 ns of clock latency and is captured at 2.115 ns. The ECO stage's setup repair did not mend it (-0.021 ns before, -0.073 ns after its repairs). The detailed route ended with no violation in 3,592 s.

The ECO stage added 687 cells (hold buffers mostly), resized 15, moved none, rerouted 1,740 nets and changed 2 of 3,332 clock nets, both to give them an antenna diode (clk_jd_group_376_out, clk_jd_group_328_out); its new cells under clock wires needed three rounds of legalization (87, 11, 1).

The open tie net
----------------

The base's first sign-off (`signoff run signoff/camrose_jd.toml -j 10 --record`) failed the parasitics check:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 536 s
           fail slow_1p08V_125C: 1 of 113192 loaded nets have no or partial parasitics (unrouted or open?): spare_low

spare_low is the tie net of the 4 spare flops and 150 spare gates (315 pins), on which the router warns DRT-0120. Six of its pins (spare_flop_0 to spare_flop_2 D, spare_gate_140 A1, A2 and B1) lie in a piece of the extracted resistor network apart from the tie cell. The router had reported no violation, the ECO stage had not touched the net (its wire is the same in 11_route.odb and 12_eco.odb), and the flow's own extraction of both shows the same split; r51's shows none. The same sign-off's lvs check passed on the GDS, and its slack, electrical, routing, antenna, drc, ir, power, gatesim and mutants checks passed too; it was stopped in its rtl check, since the database was to change.

The new opens stage (flow/opens.tcl) extracts the ECO stage's database, lists with flow/open_nets.py every net whose extracted resistor network does not join every pin to its driver, and routes those nets again in the scratch session with the clock nets held, as the ECO stage routes its own; it fails on an open or changed clock net, on antennas left and on any net still open after its route. A trial of the same route on 12_eco.odb rerouted spare_low alone, changed no clock net, and its extraction joins all 315 pins.

In r52, `make final THREADS=12` in a worktree of d6c9ae2 then ran only the opens and final stages on the kept 12_eco.odb, since no other stage's inputs had changed. The stage found spare_low alone and routed it again in 1,194 s, with no clock net changed and the extraction then joining all its pins:

.. code-block:: text

   opens: 1 nets with a pin that their wire does not reach: spare_low
   eco: scratch route 1, wires spliced for 1 changed nets and 0 nets routed again beside them
   opens: 1 nets rerouted, 0 of 3332 clock nets changed

The final stage's extraction of the new final.odb has no net open either. Its timing reads as before the stage (setup -0.085 ns at slow, hold +0.047 ns at fast, on the flow's extraction).

r52's second base sign-off and the functional ECO stage on its base were running when its machine was shut down: they left no result, and the build folder was lost with the machine.

r53
---

`make final THREADS=12` of d6c9ae2 in a worktree with an empty build folder, from 02:51 to 05:01 (2 h 10 min wall clock, 8.5 GB peak resident), with nothing else running beside it but a clean-clone run of CI's test command at nice 19 during placement. Stages:

.. code-block:: text

   synth 117 s, floorplan 28 s, pdn 12 s, gplace 447 s, scan 3 s, place 1415 s, cts 148 s,
   repair 308 s, grt 448 s, route 1946 s, eco 1991 s, opens 767 s, final 156 s

Every figure that r52 read along the flow comes out the same: setup WNS -0.071 ns placed, -0.374 ns at the tree, -0.275 ns after repair, -0.229 ns at global route (no overflow), -0.021 ns before the ECO stage and -0.085 ns after it and at the final stage (TNS -0.255 ns), hold +0.047 ns at fast; the detailed route ends with no violation; the ECO stage adds 687 cells, resizes 15, moves none, reroutes 1,740 nets and changes 2 of 3,332 clock nets (the same two antenna diodes), with legalization rounds of 87, 11 and 1 cells. The opens stage finds spare_low alone, reroutes it and changes no clock net. The stage times are shorter than r52's; r52 shared the machine with other runs (the sign-off source checks among them) for part of its time, and no more was read into the difference. The layout picture runs/r53_final.png (scripts/layout_picture.py on r53's final.def) is byte-identical to the one made of r52's final.def before its opens stage.

Both sign-offs were run by hand with `--record`, as in r50, because the new placement moves the figures that the record check holds to 2%: the base's beside `nice make eco-functional synth-eco THREADS=4`, then the ECO revision's beside trial h54.

Base revision (r53)
-------------------

`signoff run signoff/camrose_jd.toml -D build=build/camrose_jd -j 10 --record` on r53's base, from 05:01 to 05:37, beside the functional ECO stage at 4 threads:

.. code-block:: text

   SIGNOFF PASS camrose_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   setup/func/slow_1p08V_125C pass 0.097638 ns (at least 0), sym_ready to u_core.u_sequencer.phase[2]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C pass 0.058606 ns (at least 0), u_core.u_port_rsp0.wdata[0]$_DFF_P_/Q to u_core.u_mem_rsp0.macro/A_DIN[0]
   recovery/func/slow_1p08V_125C pass 3.0004 ns (at least 0), u_rst_sync_jd.stage2$_DFF_PN0_/Q to u_core.g_wide[4].u_port.read_expected$_DFF_PN0_/RESET_B
   slew/func/slow_1p08V_125C pass 0 pins over; worst u_core.u_mem_cor0.macro/A_DIN[15] 0.4936 ns (at most 0.5952)
   parasitics: slow_1p08V_125C pass 0 of 113192 loaded nets have no or partial parasitics (unrouted or open?)
   lvs: top/camrose_jd pass compared 327075 instances, 113344 nets and 174 ports
   total pass 71.43 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drop/VSS pass 0.064917 % (at most 3), 0.779 mV at clk_jd_group_2085 (2031.12, 911.369)
   mutants: survivors 13, 23, 98 and 99; 28 of 30 caught, 18 of 20 in control
   bench: note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow

Against r50's base: setup +0.098 ns against +0.309 ns, hold +0.059 ns against +0.026 ns, power 71.428 mW against 71.259 mW, cell area 1,968,174 um2 against 1,961,492 um2, synthesized cells 80,079 against 80,094, wire 8.42 m against 8.39 m. The worst setup path is the one that the flow's own extraction had put at -0.085 ns, the input sym_ready into the sequencer's phase[2], with its port budget taken from the tree's latency at the port register; the sign-off command reads it 0.183 ns better than the flow does.

The own checks on the base, `make -k check-reset-x check-clock-tree check-floorplan-final check-scan-shift SCAN_SHIFT_ODB=build/camrose_jd/final.odb`:

- four-state reset: pass.
- clock tree (on the sign-off slow SPEF): pass; clk_jd at most 2.825 ns, flops 2.187 to 2.825 ns (skew 0.638 ns), the SRAMs 0.519 to 0.664 ns ahead of the flops' mean; clk_ctl at most 1.031 ns.
- scan shift through all eight chains of the final netlist: pass, 2,136 shift cycles, no mismatch.
- final floorplan: FAIL, on one lane buffer.

.. code-block:: text

   lane buffers: lane 0 1720 in its pocket's trees, 0 outside the pocket
   lane buffers: lane 3 1762 in its pocket's trees, 1 outside the pocket
   port registers: 82 traced, farthest u_core.u_output.sym_data\[12\]$_DFF_P_ 53.2 um from sym_data[12]
   FAIL lane buffers: lane 3 has 1 of its pocket's 1762 buffers outside the pocket, such as wire80090 at (1962.5, 822.1)
   floorplan check: 1 failures

scripts/lane_pockets.py on the stage databases finds it first in 9_repair.odb, and in every later one; 6_place.odb has none outside. wire80090 is an sg13g2_buf_8 that the repair stage's repair_design put on net67161, driven by place67161 at (1720, 809) um in the centre, to drive two of lane 3's cells at x 2,242 and 2,318 um, east of FAC2 (x 2,043 to 2,162 um). It stands west of FAC2. The place stage moves such buffers into their pocket (place_lane_buffers in flow/lane_fences.tcl), and the repair stage does not run that step, so its new buffers stay where the legalizer puts them; r50's repair stage happened to put none outside. The sign-off checks pass with it. The repair stage was not changed in r53.

Functional ECO revision (r53)
-----------------------------

`nice make eco-functional synth-eco THREADS=4` on r53's base, beside the base's sign-off (05:01 to 05:39): the functional ECO stage, its opens and final stages, and the ECO revision's synthesis.

.. code-block:: text

   eco: keep term slack at slow 3.076 ns before, 2.982 ns after
   eco: 45 cells added (45 in the compare), 6 spares rewired, 0 resized, 0 moved, 0 removed, 112 nets rerouted, 0 of 3332 clock nets changed

`signoff run signoff/camrose_jd_eco.toml -D build=build/camrose_jd_eco -D base=build/camrose_jd -D eco=build/eco -j 12 --out build/camrose_jd_eco/signoff --record`, from 05:45 to 06:21, beside trial h54's stages at 3 and 4 threads (runs/h54_repair_lane_step.rst):

.. code-block:: text

   SIGNOFF PASS camrose_jd_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   frozen: ports, pins, pin_order, outline, clock_tree and the four top layers, 0 changes each
   goals: eco_cells_added_moved pass 45 (at most 250); nets_rerouted pass 112 (at most 1000)
   rtl: not a full proof: 238 of 43531 compare points rest on 20000 random cycles
   setup/func/slow_1p08V_125C pass 0.097637 ns (at least 0), sym_ready to u_core.u_sequencer.phase[2]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C pass 0.058605 ns (at least 0), u_core.u_port_rsp0.wdata[0]$_DFF_P_/Q to u_core.u_mem_rsp0.macro/A_DIN[0]
   lvs: top/camrose_jd pass compared 327137 instances, 113389 nets and 174 ports
   bench: note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow

Power 71.430 mW, cell area 1,968,640 um2, synthesized cells 80,135, mutants 28 of 30 and 18 of 20 in control with the same four survivors.

Own checks on the ECO revision (`make -k check-reset-x-eco check-scan-shift SCAN_SHIFT_ODB=build/camrose_jd_eco/final.odb OWN_DIR=build/own_eco`): the four-state reset check and the scan shift through all eight chains of the final netlist (2,136 shift cycles, no mismatch) pass.

The baseline rows that both --record runs wrote are runs/signoff.csv; `make manifest` wrote runs/r53_manifest.txt.

Not run
-------

- A single `make signoff` of d6c9ae2: r53 is `make final` with both sign-offs by hand with `--record`, then the own checks and `make manifest` as `make signoff` runs them.
- The kit's extra DRC rules, on either revision of r53.

Hand-off views
--------------

`make handoff handoff-readback THREADS=2`, then the same with BUILD_DIR=build/camrose_jd_eco, beside the --release runs below: both built and read back (357 s and 398 s), each with an abstract LEF of 2889.6 x 1818.18 um with 174 pins, Liberty at slow, typical and fast with 183 pins each, and a netlist of 112,860 cells (base) and 112,905 cells (ECO revision); the two abstracts are byte-identical.

Release bars
------------

`signoff run signoff/camrose_jd.toml -D build=build/camrose_jd -j 10 --release --out build/camrose_jd/signoff_release` (06:28 to 07:00), then the ECO revision's with `--release --out build/camrose_jd_eco/signoff_release` (07:00 to 07:41), beside the hand-off views and trial h54:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS camrose_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS camrose_jd_eco: 31 passed; not applicable: rebuilt, levels, faults
- The clock-tree check on the ECO revision (the frozen check finds no change to its clock tree).
