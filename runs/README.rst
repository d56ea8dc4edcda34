Runs
====

Each row is one run of the flow that decided something; its record is the file named in the first column.
Timing is at the slow corner (1.08 V, 125 C) with 5% derate and 0.22 ns setup uncertainty, with ideal clocks before the tree and propagated clocks after it; r09's and r12's routed timing is the sign-off command's.
Overflow is the global router's total; DRC is the router's count after detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
   * - r01_first_synthesis
     - 55c8000
     - synthesis
     -
     -
     -
     -
     -
     - 2.57 (201,665 cells)
   * - r02_first_placement
     - 55c8000
     - placement
     - -12.659
     - -26,182
     - -0.612
     -
     -
     - 1.94 at floorplan
   * - r03_global_route_corridors
     - ad0b7b0
     - global route
     - -14.405
     - -7,264
     -
     - 3,423
     -
     - 1.77 at floorplan
   * - r04_area_mapped_synthesis
     - 2525db9
     - placement
     - -3.695
     - -4,964
     - -0.691
     -
     -
     - 1.57 at floorplan (80,756 cells)
   * - r05_placement
     - a3bcdea
     - placement, early check, floorplan check
     - -2.491
     - -2,219
     - -0.680
     -
     -
     - 1.60 at floorplan (83,527 cells)
   * - r06_timing_round_two
     - d18ff5f
     - placement
     - -1.828
     - -1,288
     - -0.690
     -
     -
     - 1.62 at floorplan (84,554 cells)
   * - r07_clock_tree
     - 3bcacfa
     - clock tree (placement parasitics)
     - -2.216
     - -1,742
     - -0.216
     -
     -
     - 3.06 after repair
   * - r08_groute_placed
     - 3bcacfa
     - global route of the placed design
     - -3.717
     - -2,845
     -
     - 1,588
     -
     -
   * - r09_first_full_pass
     - 82a7878
     - detailed route, GDS, sign-off
     - -3.864
     - -1,443
     - -0.699
     - 299
     - 2
     - 3.06 (60% of the core)
   * - r10_timing_round_three
     - 32589c5
     - placement
     - -0.704
     - -139.3
     - -0.695
     -
     -
     - 1.39 synthesized (79,100 cells)
   * - r11_tree_round_three
     - 32589c5
     - clock tree, repair, global route
     - -1.507
     - -348.2
     - 0.029
     - 596
     -
     -
   * - r12_release_pass (pass A)
     - 47078a6
     - detailed route, GDS by hand, full sign-off
     - -6.124
     - -1,305
     - -1.342
     - 0
     - 0
     - 3.02 (59% of the core)
   * - r12_release_pass (pass B)
     - b79584f
     - global and detailed route, stopped in the ECO stage (DRT-1010)
     - -1.646 (global route)
     - -495.7 (global route)
     - -0.106 (global route)
     - 0
     - 0
     -
   * - r13_rtl_candidate
     - 1ce4289 (branch rtl4)
     - placement
     - -1.109 (-0.447 with the sequencer part alone)
     - -110.2 (-13.9)
     - -0.696
     -
     -
     - 78,672 cells synthesized
   * - r14_release_pass_c (pass C)
     - 88ee591
     - ECO stage, GDS, full sign-off (make signoff; stages to detailed route taken over from r12 pass B by content)
     - -5.409
     - -1,503
     - met
     - 0 (route stage)
     - 0 (router); 18,742 minimum-area misses in the sign-off routing check
     - 3.03 (59% of the core)
   * - r15_macro_row_detours (branch chan)
     - c031fe1
     - global route with channels partly blocked for the global placer
     - -1.423 (global route)
     - -500.0 (global route)
     - -0.059 (global route)
     - 0
     -
     -
   * - r16_repair_chains
     - 495f314
     - placement (frozen RTL, on r12 pass B's scan database)
     - -0.488
     - -49.9
     - -0.701
     -
     -
     -
   * - r17_release_pass_d (pass D)
     - cd4d11e
     - synthesis to GDS from an empty build folder, full sign-off (make signoff)
     - -4.674
     - -1,257
     - -0.026
     - 0
     - 0 (router); routing check clean
     - 3.03 (59% of the core)
   * - r18_placement_trials
     - cd4d11e (scripts of the session)
     - placement and global route on pass D's databases
     - -0.466 best placed; -1.527 (global route, channel blockages)
     - -45.1 placed; -489.0 (global route)
     - -0.047 (global route)
     - 59 with capture flops at the pins, 0 otherwise
     -
     -
   * - r19_sequencer_row_path
     - 1b01ef4
     - placement (RTL changed after freeze)
     - -0.337
     - -8.6
     -
     -
     -
     -
   * - r20 (record in r21_floorplan_trials)
     - 02036c1
     - placement on the old floorplan, then the groute stage (the run was stopped at the clock tree, since pass D's routed database served instead)
     - -1.190 (global route, ideal clocks)
     - -500 (global route)
     -
     - 0
     -
     -
   * - r21_floorplan_trials
     - 865331d (branch floorplan, trial scripts of the session)
     - placement and a global route of three iterations, six arrangements; best fp6
     - -0.309 placed; -1.047 (global route, fp6)
     - -8.6 placed; -446 (global route, fp6)
     - -0.690 placed
     - 2,304 after three iterations (fp6)
     -
     -
   * - r22_new_floorplan
     - 90b96a6
     - synthesis to global route on the new floorplan (stopped by 6 overflows under the inner banks)
     - -0.789 placed (new layer RC); -1.323 after the tree and repair
     - -62.5 placed; -218.5 after repair
     - +0.160 slow, +0.027 fast after repair
     - 6
     -
     -
   * - r23_wide_channel
     - 6f95d6f
     - synthesis to detailed route on the new floorplan with a 190 um channel, then the flow's extraction of the route stage's database (no ECO stage, no sign-off)
     - -1.109 placed; -2.159 after repair; -6.420 after global route (fitted RC); -6.581 extracted after detailed route
     - -349 placed; -1,289 after global route; -1,127 extracted
     - -0.171 slow, -0.101 fast extracted
     - 0
     - 0 (detailed router)
     -
   * - r24_fences
     - 4a62a13 to global placement (a first try with all four lanes fenced, 6acd8c8, stopped there); 5502979 from the global route, route stage script of 9a56afb
     - synthesis to detailed route with the pocket fences and the global route up to TopMetal1, the flow's extraction of the route stage's database, the incremental ECO stage and the final stage (session script), and a sign-off recorded in part (runs/r24_fences.rst: setup -1.6 ns at slow with clock-net parasitics missing, routed netlist unreadable in Yosys)
     - -0.983 placed; -1.484 after repair; -1.460 and -2.116 at global route before and after antenna repair; -2.519 extracted after detailed route; -1.097 after the ECO stage (nominal extraction); -1.695 in the final stage (extraction scaled to the sign-off corners)
     - -120.6 placed; -496.9 after repair; -1,138.5 after global route; -970.7 extracted; -242.1 after the ECO stage (nominal); -421.4 final stage
     - -0.211 slow, -0.112 fast extracted; +0.150 slow, +0.060 fast after the ECO stage (nominal); +0.159 slow, +0.019 fast final stage
     - 0
     - 0 (detailed router)
     - 1.403 synthesized
   * - r25_sequencer_mapping
     - 48043f9, restarted on 3b5ec1c before the global route
     - synthesis to global route with the sequencer mapped for depth and Metal5 derated by 0.05; detailed route started
     - -0.784 placed; -1.821 after repair (a 48-buffer repair chain); -1.549 and -2.323 at global route before and after antenna repair
     - -64.7 placed; -371.4 after repair; -591.5 after global route
     - +0.097 slow, -0.014 fast at global route
     - 0
     -
     - 1.410 synthesized
   * - r27_sequencer_enable_cut
     - d938325
     - synthesis to repair with the port and mask clock gates on registered conditions (RTL changed after freeze, cycle-exact); no clock-gate enable fails after repair
     - -1.260 placed (pivot unit); -1.496 after the tree; -1.502 after repair
     - -164.0 placed; -359.4 after the tree; -214.9 after repair
     - +0.149 slow, +0.036 fast after repair
     -
     -
     - 1.411 synthesized
   * - r31_bank_straps
     - 78178a5 on r24's synthesized netlist
     - floorplan, power grid with the bank straps on the SRAMs' own bands, global placement and scan; scratch global routes of the scan database with the old and the new bank straps, IR estimate, sign-off grid and macros checks
     - -3.24 at global placement
     - -799.7 at global placement
     -
     - 0 (scratch global route, both grids)
     -
     - 1.403 synthesized (r24's netlist)
   * - r32_antenna_repair
     - d795b73 (stage script in a scratch copy that compares cells and guides across the antenna repair)
     - the global-route stage alone, on copies of r24's and r25's repair databases with the fix, and on r25's without it
     - -1.549 and -1.631 at global route before and after antenna repair (r25's database; -2.323 after as run); -1.455 and -1.464 (r24's database, Metal5 derated by 0.05)
     - -417.7 and -426.7 (r25's database); -514.6 and -518.4 (r24's database)
     - +0.094 slow, -0.002 fast (r25's database)
     - 0
     -
     -
   * - r30_functional_eco_trial
     - f41bb15 (ECO stage), on a copy of r24's final.odb with its clock-tree nets renamed
     - functional ECO stage on the routed base (36 spare gates, 85 nets rerouted, stopped by its clock-net check on 3 clock nets), the final stage of its database, the sign-off command's equiv, rtl, frozen, goals and structure checks
     - -1.773 before and after (keep bits +2.646 before, -1.065 after)
     - -504.8 before, -518.6 after
     - +0.166 slow, +0.011 fast, before and after (fast corner at 0.786 of nominal capacitance)
     -
     - 0 (detailed router)
     -
   * - r28_lane_operand_copies
     - 59385cf
     - synthesis to placement with the operand controls' second stage copied into each lane (make place THREADS=2)
     - -3.24 global placement; -0.984 placed (pivot unit)
     - -1,118.7 global placement; -137.8 placed
     - -0.696 placed
     -
     -
     - 1.410 synthesized (80,226 cells)
   * - r26_clean_run
     - fd65894, global route onwards with flow/grt.tcl of d795b73
     - make signoff from an empty build folder: sign-off, partly reported when recorded (setup -1.682 ns at slow, 225 endpoints, 87.5 ns; hold met)
     - -1.403 after repair; -1.141 and -1.463 at global route before and after antenna repair; -1.801 final (scaled extraction)
     - -124.8 final (scaled extraction)
     - +0.197 slow, +0.025 fast final (fast at 0.786 of nominal)
     - 0
     - 0 (router), 52 antenna nets before the ECO stage, 0 after it
     - 2.44 (80,223 cells)
   * - r33_functional_eco_round_two
     - 1ee0396 (ECO stage), on the same renamed copy of r24's final.odb
     - functional ECO stage on the routed base (51 new compare cells and one diode, no spare, 107 nets rerouted, no clock net changed), the final stage of its database, the sign-off command's checks listed in its record, scan shift
     - -1.773 before and after (keep bits +2.646 before, +2.441 after)
     - -504.8 before and after
     - +0.166 slow, +0.022 fast, before and after
     -
     - 0 (detailed router, both routes)
     -
   * - r34_all_fixes
     - 8eee33d
     - make signoff from an empty build folder; detailed route (0 violations, 8.80 m), stopped in the ECO stage by the end of the session; its build folder was lost with the machine, and run r35 repeats it
     - -1.079 placed; -1.334 after repair; -1.228 at global route before and after antenna repair
     - -123.0 placed; -185.8 after repair; -143.7 at global route
     - +0.160 slow, +0.037 fast after repair
     - 0
     -
     -
   * - r35_clean_run
     - f2d52a2 (flow and RTL of 8eee33d)
     - make signoff from an empty build folder; sign-off ended by the OOM killer after 728 s (setup -1.137 ns at slow, 233 endpoints, 51.3 ns; 14 slew and 3 capacitance misses)
     - -1.079 placed; -1.334 after repair; -1.228 at global route; -1.288 final (scaled extraction)
     - -123.0 placed; -185.8 after repair; -143.7 at global route; -98.4 final
     - +0.188 slow, +0.020 fast final
     - 0
     - 0 (router), 60 antenna nets before the ECO stage, 0 after it
     - 2.44 (80,684 cells)
   * - r37_flop_skew
     - a2c0df2 with flow/cts.tcl of branch h29-skew, on r35's placement
     - clock tree and repair (make cts, make repair THREADS=3); the clock-tree check's flop figure without the SRAM pins
     - -1.328 clock tree; -1.326 after repair (unchanged tree: -1.269, -1.334)
     - -334.9 clock tree; -181.9 after repair (unchanged: -326.6, -185.8)
     - +0.131 slow, +0.035 fast after repair (unchanged: +0.160, +0.037)
     -
     -
     -
   * - r39_functional_eco_r35_base
     - branch r35b-eco (f2d52a2 with the ECO commits), on r35's final.odb
     - functional ECO stage on the routed base (51 new compare cells, no spare, 0 moved, 103 nets rerouted, 0 of 3,201 clock nets changed), its final stage, ECO synthesis, sign-off frozen, equiv, structure, antenna, routing, rtl and lvs (all pass); drc stopped
     - -1.288 before and after (keep bits +2.503 before, +2.466 after)
     - -98.4 before and after
     - +0.188 slow, +0.020 fast
     -
     - 0 (detailed router)
     -
   * - r36_pivot_and_eco_stage
     - branch eco-scaled (main with 521ebb2 and the ECO commits); placement of the trial build of 521ebb2
     - clock tree to detailed route, then the ECO stage with setup repair and FIXED clock wires (r36), rerouted clock wires (r36c), without setup repair (r36d) and without both (r36e); r36 to r36d stopped in their detailed routes; r36e to sign-off: SIGNOFF OPEN, 27 passed, slack (setup -1.352 ns at slow, 109 endpoints, 42.6 ns) and electrical (2 slew, 3 capacitance pins) open
     - -0.741 placed; -0.969 after repair; -1.054 at global route; -1.387 ECO stage before repair, -0.820 after its setup repair (not routed); -1.477 final (r36e, scaled extraction)
     - -77.2 placed; -63.0 after repair; -74.9 at global route
     - +0.143 slow, +0.035 fast after repair
     - 0
     - 0 (route stage); ECO routes stuck at 203 (r36) and 32 (r36d); 0 (r36e, 21 clock nets changed)
     - 2.45 (80,576 cells)
   * - r40_sequencer_decode
     - branch h30-sequencer (ddd260e best, head 8832619), from bf6ee84
     - synthesis to placement of each commit (make place THREADS=3); bench 12 of 12 on each, with assertions on
     - -0.428 placed (ddd260e); -0.589 (head); r36 -0.741
     - -10.5 placed (ddd260e); -58.7 (head); r36 -77.2
     -
     -
     -
     -
   * - r38_lane_buffers
     - branch r38 (eco-scaled with h28-fences), ECO stage as r36e
     - make signoff; sign-off partly reported when recorded: setup -0.707 ns at slow (43 endpoints, 12.8 ns), recovery -1.024 ns (83 endpoints), 9 slew and 2 capacitance pins
     - -0.733 placed; -1.118 after repair; -0.852 at global route; -0.822 before the ECO stage, -1.124 final (scaled extraction)
     - -36.7 placed; -71.1 after repair; -42.9 at global route; -62.4 final
     - +0.234 slow, +0.070 fast final
     - 0
     - 0 (router and ECO stage), 13 clock nets changed by the ECO
     - 2.45 synthesized (r36's netlist)
   * - r41_decode_and_lane_buffers
     - branch r41 (ac30a43 with h28-fences and ddd260e)
     - synthesis to global route from an empty build folder (make grt THREADS=4)
     - -0.438 placed; -0.752 clock tree; -0.721 after repair; -0.514 at global route
     - -6.3 placed; -100.7 clock tree; -58.4 after repair; -45.4 at global route
     - +0.104 slow, +0.002 fast at global route
     - 0
     -
     - 2.45 synthesized
   * - r42_flat_write_back_and_eco_estimates
     - branch r42 (91def65 on fb37047), empty build folder
     - make signoff (8 threads): SIGNOFF FAIL, 23 passed; routing, lvs and parasitics on two port nets left open by the ECO stage, antenna on one net, stale electrical row; slack open (setup -0.327 ns, 11 endpoints, 1.93 ns); no slew or capacitance miss
     - -0.465 placed; -0.815 clock tree; -0.752 after repair; -0.559 at global route; -0.481 before and after the ECO stage (scaled extraction)
     - -3.7 placed; -82.2 clock tree; -14.3 after repair; -15.6 at global route; -3.7 final
     - +0.108 slow, +0.008 fast final; sign-off +0.023 fast
     - 0
     - 0 (router and ECO stage), 38 clock nets changed by the ECO
     - 2.43 synthesized (79,835 cells)
   * - r42b_eco_rewired_nets
     - 1c4e463 (sign-off at 8bd2188), on r42's stages up to the detailed route
     - ECO stage, final stage and make signoff: SIGNOFF OPEN, 27 passed; antenna (one net), slack (setup -0.327 ns, 11 endpoints, 1.93 ns) and record open; routing, lvs and parasitics pass
     - -0.481 before and after the ECO stage (scaled extraction); sign-off -0.327
     - -3.7 final
     - +0.105 slow, +0.007 fast final; sign-off +0.022 fast
     - 0
     - 0 (ECO stage), 22 clock nets changed by the ECO
     - 2.43 synthesized (79,823 cells)
   * - r43_sequencer_read_ahead_signoff
     - d4d59b8 (sign-off at a434eab), empty build folder
     - make signoff (8 threads): SIGNOFF OPEN, 29 passed, only the record open; then --record: SIGNOFF PASS, baseline row written; --release: SIGNOFF PASS, 30 passed; extra DRC rules clean; setup +0.305 ns, hold +0.053 ns; functional ECO revision fails routing and lvs (5 shorts at a FIXED clock wire)
     - -0.087 placed; -0.676 clock tree; -0.145 after repair; -0.137 at global route; +0.103 before and +0.184 after the ECO stage (scaled extraction); sign-off +0.305
     - -3.1 placed; -70.2 clock tree; -3.9 after repair; -4.6 at global route; 0 final
     - +0.158 slow, +0.030 fast final; sign-off +0.053 fast
     - 0
     - 0 (router and ECO stage), 20 clock nets changed by the ECO
     - 2.43 synthesized (80,164 cells)
   * - r42b_functional_eco
     - 49b4167 (the flow of 1c4e463), on r42b's final.odb
     - functional ECO stage (50 cells, 0 moved, 110 nets rerouted, 0 of 3,172 clock nets changed), ECO synthesis and the ECO revision's sign-off: SIGNOFF FAIL, 27 passed; routing and lvs fail on one Metal2 short between a FIXED clock wire and a new ECO net; slack open
     - keep term +2.570 before, +2.444 after; sign-off -0.327 (the base's paths)
     -
     - sign-off +0.022 fast
     -
     - 0 (router); 1 short at sign-off
     - 1.930 placed and routed
   * - r44_functional_eco_scratch_route
     - 0729df0 (trials r44a to r44e at d420cc7 and before), on r43's final.odb
     - functional ECO stage (50 cells and one spare, 0 moved, 120 nets rerouted, 0 of 3,183 clock nets changed, scratch route clean after five iterations), ECO synthesis and the ECO revision's sign-off: SIGNOFF OPEN, 30 passed, only the record open; then --record: SIGNOFF PASS, 30 passed, baseline row written; --release: SIGNOFF PASS, 31 passed; extra DRC rules clean
     - keep term +2.067 before, +2.025 after; sign-off +0.305 (the base's endpoint)
     -
     - sign-off +0.053 fast
     -
     - 0 (scratch route and sign-off routing check)
     - 1.937 placed and routed (sign-off cell_area_um2; r43 1.937 as well, 512 um2 less)
   * - r45_clean_make_signoff
     - be85e51 (design and flow of 0729df0)
     - make signoff THREADS=8 from an empty build folder: both revisions built and signed off (base SIGNOFF PASS, 30 passed; ECO SIGNOFF PASS, 31 passed, each with the record check), own checks pass; --release on each: SIGNOFF PASS, 30 and 31 passed; netlists and DEF byte-identical to r43's and r44's
     - +0.184 final stage; sign-off +0.305 (r43's endpoint); keep term +2.025
     -
     - sign-off +0.053 fast
     - 0
     - 0
     - 1.937 (sign-off cell_area_um2, both revisions)
   * - r46_proxy_hand_back
     - 452e4bc (branch h35-proxy-nets, not merged; its antenna guards merged as ea646a3)
     - make signoff THREADS=8 from an empty build folder, macro pins handed back behind their placement buffers (0 buffers without a load, against 73): base SIGNOFF FAIL, 29 passed, only the record failed (setup 0.144 against the baseline's 0.305, outside 0.146); ECO revision SIGNOFF FAIL, 30 passed, only the record failed (0 of 3,184 clock nets changed, keep term +1.916); own checks pass
     - -0.153 after repair, -0.115 at global route, +0.048 final stage; sign-off +0.144
     -
     - sign-off +0.052 fast
     - 0
     - 0
     - 1.937 (sign-off cell_area_um2 1.9369e+06 base, 1.9374e+06 ECO)
   * - r48_release_1_1_trial (r48)
     - d21c31f RTL, ce38a2f flow
     - make signoff from an empty build folder, stopped at the global route: repair 0.5 ns short of r45's on the output stage's entry registers
     - -0.189 placed, -0.517 tree, -0.641 repair
     - -20.3 placed, -105.2 repair
     - +0.038 fast after repair
     -
     -
     - design area 2.931 placed (with SRAMs)
   * - r48_release_1_1_trial (r48b)
     - r48 with the second setup pass buffering again
     - repair from r48's 8_cts.odb, stopped in the detailed route
     - -0.452 repair, -0.448 global route
     - -62.2 repair, -69.5 global route
     - -0.010 fast at global route
     - 0
     -
     -
   * - r48_release_1_1_trial (r48c)
     - r48b with the entry registers clocked 0.4 ns late (7ee2dd5)
     - tree from r48's 6_place.odb to sign-off, with release 1.0's ECO stage: SIGNOFF FAIL, 26 passed (rtl, drc at the joints, slack and record failed); power 71.732 mW against 90.211
     - -0.208 repair, -0.193 global route, -0.243 final stage; sign-off -0.087
     - -1.3 repair, -1.4 global route
     - sign-off +0.016
     - 0
     - 0
     - 1.980 (sign-off cell_area_um2 1.9795e+06)
   * - r47_repair_stage_repeatability
     - 2ee4ab8
     - 13 runs of the repair stage on r45's 8_cts.odb (2 gave another machine's 9_repair.odb, one flop mirrored the other way), then grt, route, eco and final on that one: every output equal to that machine's clean build; sign-off exceptions check 2,728 excepted endpoints against r45's 2,730 (one antenna diode fewer on a reset net)
     - final stage +0.186
     -
     - +0.197 slow, +0.045 fast (final stage)
     - 0
     -
     -
   * - r50_status_crossing_layout
     - 58da164 RTL, f3e35eb to 28fcfdd flow
     - make signoff from an empty build folder (8 threads to placement, 14 after), the base ECO stage mended three times (3b6c4a9, 9022ec0, 28fcfdd); base sign-off with --record: SIGNOFF PASS, 29 passed, power 71.259 mW; functional ECO on that base (51 cells, 0 moved, 101 nets, keep term +2.926 ns), its sign-off with --record: SIGNOFF PASS, 30 passed
     - -0.114 placed, -0.381 tree, -0.073 repair, -0.067 global route, +0.160 final stage; sign-off +0.309
     - -6.0 placed, -53.5 tree, -0.16 repair, -0.50 global route
     - +0.033 fast after repair, -0.014 fast at global route; sign-off +0.026 fast
     - 0
     - 0
     - 1.961 (sign-off cell_area_um2 1.9615e+06)
   * - r51_make_signoff
     - e4ebabc (resumed at ceeb0dd; design and flow of 28fcfdd)
     - one make signoff THREADS=8 from an empty build folder, resumed once at the detailed route: both revisions built and signed off, SIGNOFF PASS with 30 (base) and 31 (ECO revision) passed, record check against r50's rows 16 of 16 and 17 of 17; netlists, DEF and databases byte-identical to r50's, GDS identical outside the time stamps
     - sign-off +0.309
     -
     - sign-off +0.026 fast
     - 0
     - 0
     - 1.961 (sign-off cell_area_um2 1.9615e+06)
   * - r52_status_word_layout (r52)
     - 5f1ef08 (opens and final stages at d6c9ae2)
     - make final THREADS=12 from an empty build folder; first base sign-off with --record stopped in its rtl check after parasitics FAIL on spare_low (six of its 315 pins apart in the extraction), 26 other checks passed; the opens stage (d6c9ae2) rerouted that net; the second sign-off and the functional ECO were cut off by a machine shutdown, and the build folder was lost
     - -0.071 placed, -0.374 tree, -0.275 repair, -0.229 global route, -0.021 routed, -0.085 final stage
     -
     - +0.047 fast (final stage)
     - 0
     - 0
     -
   * - r52_status_word_layout (r53)
     - d6c9ae2
     - make final THREADS=12 from an empty build folder, every flow figure equal to r52's, the opens stage rerouting spare_low alone; base sign-off with --record: SIGNOFF PASS, 29 passed, power 71.428 mW; own checks: reset, clock tree and scan shift pass, final floorplan FAIL (wire80090 outside lane 3's pocket); functional ECO on that base (45 cells, 6 spares rewired, 0 moved, 112 nets, keep term +2.982 ns), its sign-off with --record: SIGNOFF PASS, 30 passed; --release on each revision: SIGNOFF PASS, 30 and 31 passed, record 16 of 16 and 17 of 17; hand-off views built and read back for both
     - -0.071 placed, -0.374 tree, -0.275 repair, -0.229 global route, -0.021 routed, -0.085 final stage; sign-off +0.098
     - -2.0 placed, -37.8 tree, -1.4 repair, -5.0 global route, -0.26 final stage
     - +0.047 fast (final stage); sign-off +0.059 fast
     - 0
     - 0
     - 1.968 (sign-off cell_area_um2 1.9682e+06)
   * - h54_repair_lane_step
     - d6c9ae2 with runs/h54_repair_lane_step.patch
     - repair and global route on r53's 8_cts.odb with the place stage's lane step in the repair stage (THREADS=3): no lane buffer outside its pocket at 9_repair.odb, against r53's one (wire80090); detailed route at 4 threads with no violation, the ECO stage unfinished at the record
     - -0.275 after repair, -0.206 at global route, +0.006 routed
     - -1.4 after repair, -4.9 at global route
     - +0.037 fast after repair, -0.000 fast at global route
     - 0
     -
     -
   * - r54_status_start_layout
     - 6df5431 (sign-offs at 2ca2e33, testbench and documents only)
     - make final THREADS=12 from an empty build folder in 1 h 17 min, the repair stage's lane step moving no buffer, no route violation, no open net; base sign-off with --record: SIGNOFF PASS, 29 passed, power 72.460 mW; own checks: reset, clock tree, final floorplan (no lane buffer outside its pocket) and scan shift pass; functional ECO on that base (50 cells, 1 spare rewired, 0 moved, 101 nets, keep term +2.823 ns), its sign-off with --record: SIGNOFF PASS, 30 passed; --release on each revision: SIGNOFF PASS, 30 and 31 passed, record 16 of 16 and 17 of 17; hand-off views built and read back for both; the kit's extra DRC rules clean on both GDS (862 rules)
     - -0.075 placed, -0.412 tree, -0.230 repair, -0.235 global route, +0.002 routed, +0.074 final stage; sign-off +0.233
     - -1.3 placed, -39.3 tree, -0.25 repair, -0.53 global route, 0 final stage
     - +0.031 fast (final stage); sign-off +0.051 fast
     - 0
     - 0
     - 1.972 (sign-off cell_area_um2 1.9719e+06)
   * - r55_sram_diodes
     - 908666a (r55a); 525231d (r55b, hold stage); 00857e0 (r55c, hold and final stages on r55a's 13_opens.odb)
     - make cts and make final THREADS=12 from an empty build folder, diodes at the SRAMs (1,448 at grt, 2 at the ECO stage); r55a's base sign-off failed on hold alone (-0.0125 ns, 5 endpoints), its strict antenna check passed (24 markers at 200.2 to 200.5 stand, none at an SRAM); r55b's hold stage with repair_design left setup at -0.957 ns, not signed off; r55c's base sign-off with --record: SIGNOFF PASS, 29 passed, power 72.450 mW
     - -0.412 tree, -0.230 repair, -0.243 global route, +0.033 final stage (r55a and r55c); sign-off +0.227 (r55c)
     - 0 final stage
     - -0.032 fast (r55a final stage), +0.059 fast (r55c final stage); sign-off -0.0125 (r55a), +0.079 (r55c)
     - 0
     - 0
     - 1.981 (sign-off cell_area_um2 1.9806e+06)
   * - h32_sequencer_read_ahead
     - branch h32-sequencer (17ff399, 86cdfda), from 91def65
     - synthesis to global route of each commit from an empty build folder (make place, make grt, THREADS=4); bench 12 of 12 with assertions on, coverage and mutants pass
     - -0.087 placed, -0.145 after repair, -0.137 at global route (86cdfda); -0.186, -0.483, -0.599 (17ff399)
     - -3.1 placed, -3.9 after repair, -4.6 at global route (86cdfda)
     - -0.010 fast at global route (86cdfda)
     - 0
     -
     -
   * - h28_lane_buffers
     - fded07b
     - global placement to global route with the outer lanes' own buffers moved into their pockets (make place and make grt, THREADS=3, on r35's synthesis, floorplan and grid)
     - -2.74 global placement; -1.079 placed (pivot unit); -1.469 after repair (sequencer); -1.224 at global route
     - -709.2 global placement; -123.5 placed; -195.5 after repair; -150.5 at global route
     - +0.160 slow, +0.037 fast after repair
     - 0
     -
     - 2.906 placed
