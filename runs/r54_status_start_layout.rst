r54: layout of the status mend at a slot's start, with the repair stage's lane step
===================================================================================

Question: whether main, with the status crossing's mend at a slot's start (10a7ba9), the sweep that tests it (2ca2e33) and the repair stage's lane step (6df5431, trial h54), lays out and signs off in both revisions, and whether the lane step clears r53's final floorplan miss.

The mend changes jd_command and reg_file. A START accepted on the clk_jd side while the previous slot's end status still waited to be sent set the word's busy bit at once, while the tag, the done bit, the results and the count changed only when the start fired. When rst_ctl_n cut that START write, the register file took such a word as its first status after the reset, STATUS read 0x00810023 (BUSY and DONE) during the new slot, and the new slot's end, under the other tag, was ignored as stale. Now the word's busy bit stays clear while a start waits, a status is queued whenever a slot starts, and the register file, while its tag came from a status and no START has completed since its reset, takes a status with another tag as a newer slot's. sweep_status's new trials fail on the RTL before the mend (8 of 16, first "[rst_ctl_n released 45.77 ns before the last symbol, asserted again 120 ns later] STATUS 00810023, BUSY and DONE together") and pass from 10a7ba9 on.

The design had been laid out before (r53), so the change needed an ECO on r53's routed database or a new layout. A new layout was run, because the repair stage's lane step, which r53's floorplan miss asked for, changes the placement as well, and because `make` then rebuilds the result from the committed RTL and flow. No ECO script or patch was written for this change. runs/h54_repair_lane_step.patch stays as the record of the trial; its change is in main's flow from 6df5431 on.

Flow
----

`make final THREADS=12` of 6df5431 in a worktree with an empty build folder, from 23:36 to 00:53 (1 h 17 min), beside the testbench's development builds at 2 cores and, during detailed routing and the ECO stage, a clean-clone run of CI's test command at nice 19. The worktree moved to 2ca2e33 during the ECO stage; that commit changes the testbench and documents only, and no stage's inputs.

.. code-block:: text

   synth 74 s, floorplan 20 s, pdn 8 s, gplace 259 s, scan 3 s, place 922 s, cts 92 s,
   repair 224 s, grt 340 s, route 1024 s, eco 1441 s, opens 108 s, final 116 s

The synthesized netlist has 80,194 cells (r53 80,079); u_command stays at 175 cells and u_regs has 537. Why the rest of the netlist moved by about 100 cells was not read.

Timing along the flow, slow corner in func:

.. list-table::
   :header-rows: 1

   * - stage
     - r53 setup WNS (ns)
     - r54 setup WNS (ns)
     - r54 TNS (ns)
   * - place, ideal clocks
     - -0.071
     - -0.075
     - -1.3
   * - tree, before repair
     - -0.374
     - -0.412
     - -39.3
   * - repair
     - -0.275
     - -0.230
     - -0.25
   * - global route (no overflow in either)
     - -0.229
     - -0.235
     - -0.53
   * - routed, before the ECO stage
     - -0.021
     - +0.002
     - 0
   * - final (flow's extraction scaled to the sign-off corners)
     - -0.085
     - +0.074
     - 0

The repair stage's lane step moved no buffer at any of its passes (lane 0 0, lane 3 0), and the place stage had moved 4 into each pocket. From global route on the worst path is the sequencer's term[1] into FAC3's port address[6]. The input sym_ready into the sequencer's phase[2], r53's worst path, is no longer the worst. The detailed route ended with no violation in 1,024 s, and its 12th iteration went from 1 to 0. The ECO stage added 662 cells, resized 3, moved none, rerouted 1,615 nets and changed none of the 3,567 clock nets; one new cell needed legalization away from a clock wire, and its antenna round gave diodes to 2 nets. The opens stage found no open net. At the final stage, hold is +0.031 ns at fast and +0.207 ns at slow.

Layout picture: runs/r54_final.png (scripts/layout_picture.py on r54's final.def).

Base revision
-------------

`signoff run signoff/camrose_jd.toml -D build=build/camrose_jd -j 10 --record`, from 00:54 to 01:21, beside `nice make eco-functional synth-eco THREADS=4`:

.. code-block:: text

   SIGNOFF PASS camrose_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   setup/func/slow_1p08V_125C pass 0.23303 ns (at least 0), u_core.u_sequencer.term[1]$_DFFE_PN0P_/Q to u_core.g_fac[3].u_port.address[6]$_DFF_P_/D
   hold/func/fast_1p32V_m40C pass 0.050733 ns (at least 0), u_core.g_wide[3].u_port.wdata[7]$_DFF_P_/Q to u_core.u_mem_cor1.macro/A_DIN[7]
   recovery/func/slow_1p08V_125C pass 2.9212 ns (at least 0), u_rst_sync_jd.stage2$_DFF_PN0_/Q to u_core.u_sequencer.tag_valid$_DFF_PN0_/RESET_B
   slew/func/slow_1p08V_125C pass 0 pins over; worst u_core.u_mem_cor0.macro/A_DIN[33] 0.4527 ns (at most 0.5952)
   parasitics: slow_1p08V_125C pass 0 of 113683 loaded nets have no or partial parasitics (unrouted or open?)
   lvs: top/camrose_jd pass compared 327647 instances, 113835 nets and 174 ports
   total pass 72.46 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drop/VDD pass 0.06 % (at most 3), 0.72 mV at clk_jd_tree_3_2173 (858.48, 484.347)
   all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   bench: note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

.. list-table::
   :header-rows: 1

   * - figure
     - r53 base
     - r54 base
   * - setup at slow, func
     - +0.098 ns (sym_ready into phase[2])
     - +0.233 ns (term[1] into FAC3's address[6])
   * - hold at fast
     - +0.059 ns
     - +0.051 ns
   * - power, workload at typical
     - 71.428 mW
     - 72.460 mW (clock network 17.3 mW)
   * - cell area
     - 1,968,174 um2
     - 1,971,877 um2
   * - synthesized cells
     - 80,079
     - 80,194
   * - wire
     - 8.42 m
     - 8.50 m
   * - static IR drop, worst rail
     - 0.065%
     - 0.060%
   * - mutants, all and control
     - 28 of 30, 18 of 20 (survivors 13, 23, 98, 99)
     - 27 of 30, 18 of 20 (survivors 8, 13, 23, 98, 99)

Survivor 8 (jd_command's reply_delay[1] stuck at 1) was not among r53's survivors; the RTL's change changed the draw. The mutant takes a command one clk_jd cycle earlier after rst_jd_n. The own check `make check-reply-holdoff` (tests/own/reply_holdoff.sby, written after this sign-off) proves with PDR that no command is offered while the hold-off lasts, whenever rst_jd_n lasts at least four clk_ctl edges as specified, with the datapath cut away and every other input free, and covers a command offered after a release. A bounded run with a one-edge reset fails at step 6, and with two or three edges passes to step 60. So no testbench run can show the mutant, and it stays a survivor in the command's draw.

Own checks on the base (`make -k check-reset-x check-clock-tree check-floorplan-final check-scan-shift SCAN_SHIFT_ODB=build/camrose_jd/final.odb`), all pass:

- four-state reset: pass.
- clock tree on the sign-off slow SPEF: clk_jd at most 2.827 ns, flops 2.070 to 2.827 ns (skew 0.757 ns, against r53's 0.638 ns), the SRAMs 0.548 to 0.661 ns ahead of the flops' mean; clk_ctl at most 1.025 ns.
- final floorplan: pass, with no lane buffer outside its pocket (r53: wire80090 outside lane 3's).
- scan shift through all eight chains of the final netlist: 2,136 shift cycles, no mismatch.

.. code-block:: text

   lane buffers: lane 0 1735 in its pocket's trees, 0 outside the pocket
   lane buffers: lane 3 1865 in its pocket's trees, 0 outside the pocket
   floorplan check: passed

Functional ECO revision
-----------------------

`nice make eco-functional synth-eco THREADS=4` on r54's base (00:54 to 01:21) added 50 cells, rewired 1 spare gate, moved none, rerouted 101 nets and changed no clock net; the keep term meets setup at slow by 2.823 ns (2.901 ns before).

`signoff run signoff/camrose_jd_eco.toml -D build=build/camrose_jd_eco -D base=build/camrose_jd -D eco=build/eco -j 12 --out build/camrose_jd_eco/signoff --record`, from 01:27 to 01:53:

.. code-block:: text

   SIGNOFF PASS camrose_jd_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared

Frozen 9 of 9 (no change to ports, pins, pin order, outline, clock tree or the top layers), goals 4 of 4 (50 of 250 cells, 101 of 1,000 nets, slot cycles 56,712), setup +0.233 ns and hold +0.051 ns at the base's endpoints, power 72.460 mW, cell area 1,972,389 um2, synthesized cells 80,305, mutants 27 of 30 and 18 of 20 with the base's survivors. The rtl check passes with 237 of 43,534 compare points resting on 20,000 random cycles. Own checks on the ECO revision (`make -k check-reset-x-eco check-scan-shift SCAN_SHIFT_ODB=build/camrose_jd_eco/final.odb OWN_DIR=build/own_eco`): the four-state reset check and the scan shift through all eight chains (2,136 shift cycles, no mismatch) pass.

Both --record runs wrote their revision's baseline row of runs/signoff.csv, since the new placement moves the figures that the record check holds to 2%.

Release runs and hand-off views
-------------------------------

`signoff run signoff/camrose_jd.toml -D build=build/camrose_jd -j 10 --release --out build/camrose_jd/signoff_release` (01:53 to 02:20), then the ECO revision's with `--release --out build/camrose_jd_eco/signoff_release` (02:20 to 02:46), beside the hand-off views:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS camrose_jd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS camrose_jd_eco: 31 passed; not applicable: rebuilt, levels, faults

The base's release run notes that the bench runs took 42 s in all, over the 40 s that the command asks for.

`make handoff handoff-readback THREADS=2`, then the same with BUILD_DIR=build/camrose_jd_eco: both built and read back (336 s and 307 s), each with an abstract LEF of 2889.6 x 1818.18 um with 174 pins, Liberty at slow, typical and fast with 183 pins each, and a netlist of 113,325 cells (base) and 113,375 cells (ECO revision); the two abstracts are byte-identical. `make manifest` wrote runs/r54_manifest.txt.

The kit's extra DRC rules
-------------------------

`make signoff-extra-rules SIGNOFF_JOBS=6` on r54's base GDS (02:50 to 04:02, beside a clean-clone run of CI's test command at nice 19):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4024 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck pass ran 862 KLayout rules

The same recipe by hand on the ECO revision's GDS (a copy of signoff/camrose_jd_eco.toml with extra_rules = true, `--only drc -j 6`, 04:03 to 05:19) passes as well: 3 of 3 items, 862 rules, no marker, 4,598 s, with the same two notes.

Not run
-------

- A single `make signoff`: r54 is `make final` with both sign-offs by hand, then the own checks and `make manifest` as `make signoff` runs them.
- Why the synthesized netlist moved by about 100 cells and why the clk_jd flop spread grew from 0.638 to 0.757 ns were not read.
