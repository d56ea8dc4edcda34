r48: first full run of release 1.1's flow and RTL
=================================================

Question: what release 1.0's recovery steps give together at placement, the clock tree and the global route, and at sign-off, before release 1.1's single run from an empty build folder.

Three builds share one placement.
r48 is `make signoff THREADS=8` from an empty build folder with the RTL of d21c31f (seventeen more clock gates) and the flow of ce38a2f: shared tie cells, port registers at their pins, macro joints 0.96 um apart, the data slew target of 0.6408 ns, the proxies' hand-back with the stop on any cell without a load, tree leaves and group buffers from sg13g2_buf_4, the mirroring session and the clean tool environment.
It was stopped at the global route, because its repair stage ended 0.5 ns short of r45's.
r48b repeats its repair stage from r48's 8_cts.odb with the second setup pass allowed to buffer again, and was stopped in the detailed route.
r48c rebuilds the tree from r48's 6_place.odb with the output stage's entry gates balanced 0.4 ns late (7ee2dd5) and runs on to sign-off, with the base ECO stage of release 1.0 (the ECO stage's new method was not ready).
Every stage ran at 8 threads beside other runs.

Placement and tree
------------------

.. code-block:: text

   gplace: 378 macro pins handed back behind a placement buffer
   gplace: 8320 tie cells merged into their neighbours
   gplace: no cell without a load
   gplace: 63 port registers moved to their pins (over 40 um away)
   place:  [INFO RSZ-0034] Found 2040 slew violations.
           [INFO RSZ-0038] Inserted 7014 buffers in 1870 nets.
   cts:    723 tree buffers sized up (54 in r45)

The global placer's timing-driven mode read -1.82 ns with the slew target, against r45's -2.27 ns.
The place stage's repair then held 1,870 nets to the target with 7,014 buffers and 950 resized cells, so the buffers grew by 7,723 against r45's 9_repair.odb while the ties fell by 8,323 (14,613 to 6,290).
At 9_repair the design area is 2,996,629 um2 with the SRAMs, against r45's 2,958,405 um2.
Of the leaves and group buffers that start at sg13g2_buf_4, 844 were sized back up for the 150 ps slew limit.

.. list-table:: slow corner, ns (TNS in parentheses)
   :header-rows: 1

   * - stage
     - r45 (release 1.0)
     - r48
     - r48b
     - r48c
   * - placed with repair
     - -0.087 (-3.1)
     - -0.189 (-20.3)
     - the same
     - the same
   * - clock tree
     - -0.676 (-70.2)
     - -0.517 (-138.6)
     - the same
     - -0.517 (-68.0)
   * - repair
     - -0.145 (-3.9)
     - -0.641 (-105.2)
     - -0.452 (-62.2)
     - -0.208 (-1.3)
   * - global route, no overflow
     - -0.137 (-4.6)
     - stopped
     - -0.448 (-69.5)
     - -0.193 (-1.4)

In r48 and r48b 240 of the 250 failing endpoints after repair were the output stage's entry registers, on paths from the output scaling's right_shift through about 27 cells: 6.7 ns of logic at slow against r45's 6.2 ns on the same path, with the launch clock 0.30 ns after the capture clock.
In r48's repair the first setup pass reached -0.414 ns, the chain removal took 106 buffers out, and the sizing-only pass ended at -0.670 ns, with a nand2_2 left on 73 fF into the entry registers.
The entry registers' own outputs have 4.6 ns to spare, so r48c clocks their gates 0.4 ns late, and the repair then left 1.3 ns of TNS.
The worst path at r48c's global route is the sequencer's term into pairs_addresses (-0.193 ns).

Routed and signed off (r48c)
----------------------------

The detailed route ended with no violation in 1,632 s, with 40 nets over the antenna rule before the ECO stage's repair.
The ECO stage was release 1.0's (its setup repair off, the clock wires left free), since the stage's new method was not ready when the route ended: it added 748 cells, rerouted 1,910 nets and changed 54 of 3,252 clock nets.
The final stage read -0.243 ns setup at slow and +0.004 ns hold at fast on the flow's own extraction.

The base revision's sign-off ends SIGNOFF FAIL with 26 checks passed; rtl, drc, slack and record fail:

.. code-block:: text

   FAIL  slack        setup/func/slow_1p08V_125C: -0.087251 ns, u_core.u_sequencer.column[3]$_DFFE_PN0P_/Q
                      to u_core.u_sequencer.counts_held[1]$_DFF_P_/D; 7 of 27798 endpoints miss
   FAIL  drc          rule/NBL.c 16, rule/NBL.d 16, rule/NW.b1 8, at x = 795.04 and 2094.56 um (the joints)
   FAIL  rtl          8 of 13600 registers' next states differ from the RTL: u_core.g_fac[0].u_port.address[7],
                      u_core.g_fac[0].u_port.pending_address[7], ... ; 9 registers of the RTL have no
                      partner: u_core.u_result.product_im_sum[3], ...
   PASS  power        71.73 mW on the run test=workload, mode func, corner typ_1p20V_25C
   figures: cell_area_um2=1.9795e+06 power_mw=71.732 setup_slack_ns=-0.087251 hold_slack_ns=0.015919
            timed_endpoints=57992 excepted_endpoints=2724

.. list-table:: base revision, sign-off figures
   :header-rows: 1

   * - figure
     - release 1.0 (r45)
     - r48c
     - release 1.1 goal
   * - power at typical, workload
     - 90.211 mW
     - 71.732 mW (-20.5%)
     - at most 81.2 mW, met
   * - cell area
     - 1,936,590 um2
     - 1,979,500 um2 (+2.2%)
     - at most 1,936,590 um2, missed
   * - setup at slow, func
     - +0.305 ns
     - -0.087 ns (7 endpoints)
     - at least +0.146 ns, missed
   * - hold
     - +0.053 ns
     - +0.016 ns
     - met
   * - clk_jd insertion, flop skew (own check)
     - 2.337 ns, 0.309 ns
     - 2.768 ns, 0.678 ns (the entry registers' 0.4 ns included)
     - insertion within 3.0 ns, met
   * - IR drop, worst rail
     - 0.062%
     - 0.079% (VSS)
     - at most 3%, met
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 18 of 20
     -

Routing, antennas, LVS, IR, power, gatesim, bench (16 of 16), coverage (99.17% of lines, 98.08% of branches), equiv and mutants pass.
The four-state reset check and the clock-tree check pass.
The floorplan check on the final database fails on one lane buffer outside lane 0's pocket (place59573 at (382.3, 1105.7) um, 1.1 um above the pocket's top), and on two reports (the floorplan and the scan chains) that this build folder lacks, because its first stages were copied from r48's; the scan-shift check failed for the second reason and did not run.
The layout picture is runs/r48c_final.png (scripts/layout_picture.py on r48c's final DEF).

Causes and what followed
------------------------

- Power: 18.5 mW less than release 1.0 at the same corner and activity; the run does not split the saving between the seventeen clock gates, the buf_4 tree leaves, the shared ties and the data slew target, and no power breakdown of r48c was made.
- Area: the data slew target's buffers in the place stage (7,014) outweigh the 8,323 ties that were shared; the power recovery that would downsize cells is off (runs/README.rst, base ECO stage), so nothing takes area back.
- Setup: the seven endpoints are the sequencer's counts_held, on release 1.0's ECO stage without setup repair; the stage's new method repairs setup to 0.2 ns (on r45's database +0.190 ns), and has not run on this base.
- DRC: the joints were moved to 3.36 um (f27f0c9), over NBL.c's 3.2 um; not yet routed.
- rtl: not diagnosed. The unmatched and undecided registers (the factor ports' address[7] and pending_address[7], the result path's product sums, the sequencer's before_last_positions) are the registers behind or fed by the new clock gates, so the check's register matching, or synthesis's handling of the gated registers, is where to look first.
- Mutants: 98, 'resume == STEP_ROW_START' inverted in the sequencer's context_written, which opens the new rows gate, survives; 23 (a constant bit of previous_table), proved equivalent in release 1.0, now survives; 13 and 99 (release 1.0's 98) survive as before. The testbench is locked, so no test was added.

ECO revision
------------

The functional ECO stage on r48c's base ran with release 1.0's code (the same as the folded code in its result on r45's base): 53 cells added (51 in the compare), none moved, 105 nets rerouted, 0 of 3,252 clock nets changed, keep term +2.982 ns at slow.
Its sign-off ends SIGNOFF FAIL with 27 checks passed (frozen 9 of 9, goals 4 of 4 with eco_cells_added_moved 51); rtl, drc, slack and record fail as in the base, with the base's setup, hold and power (71.732 mW) and cell area 1,980,000 um2.
Its rtl check ran from a checkout without the [[retimed]] list of dd17b33.
Its four-state reset check passes; its scan-shift check did not run, for want of the scan chain report in this build folder.

Not done: no hand-off views were written, and no power breakdown of r48c was made.
