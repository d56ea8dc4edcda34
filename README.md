# Camrose-JD

Camrose-JD is the joint-detection active-code detector of a TD-SCDMA handset modem.
For each downlink timeslot it equalizes up to 16 candidate codes (SF 16, 16-chip channel window) over both 352-chip data fields by zero forcing, drops every code whose output power is too weak against its own output noise, and equalizes the surviving codes again.
It is one flat block in IHP SG13G2 at 137 MHz with four complex multiply-accumulate lanes and 12 single-port SRAMs.
The specification is doc/specification.rst, the port and register behaviour doc/interface.rst, and the chip integration notes doc/integration.rst.

![placement by unit](runs/r24_units_gplace.png)

The picture is the globally placed design of run r24 (runs/r24_fences.rst): the broadcast memories (CB, RSP, COR, SOL) in flush rows on the north and south edges with the register port's and the clock entry's gaps between RSP and COR, the four factor banks turned upright and standing on the south row, lanes 0 and 3 (red, blue) fenced in the pockets between the edge banks and the inner ones, lanes 1 and 2 (orange, green) in the centre with the result path (magenta), and the spine (sequencer purple, ranker dark red, pivot navy, output olive) in the north half. The new floorplan's final layout is runs/r36e_final.png (run r36e, whose sign-off leaves only slack, electrical and the record open); no layout is signed off.

## Status

The design is not signed off.
The last complete sign-off is run r17 pass D (commit cd4d11e, the first floorplan): routing, DRC and LVS clean, setup -4.674 ns at slow, hold -0.026 ns, slew, capacitance, antennas, clock insertion and the RTL check open.
The floorplan has since been redesigned (finding DR18): broadcast memories in the edge rows, the factor banks turned upright on the south row, the outer lanes fenced in the pockets during global placement, the global route given a zero-capacity TopMetal1 so that Metal5 over the banks stays usable (runs r22 to r24), and the bank straps placed on the SRAMs' own supply bands (commit 78178a5, run r31, review FR3).
Run r26, the first `make signoff` of the new floorplan whose routed netlist the command could read, ended SIGNOFF FAIL with 26 checks passed, setup -1.682 ns at slow and 47 slew and 17 capacitance misses (runs/r26_clean_run.rst).

The machine that held the build folders of r26 and r34 was replaced, so run r35 rebuilt r34's content (commit f2d52a2) from an empty build folder: synthesis to the final database took 1 h 50 min at 8 threads, and every stage repeated r34's figures (runs/r35_clean_run.rst).
Its sign-off was ended by the kernel's OOM killer after 728 s, with 18 checks passed and two open: setup -1.137 ns at slow in func (233 endpoints, 51.3 ns; worst the sequencer's read decode, phase[3] to column[1]) and 14 slew and 3 capacitance misses at slow (worst one lane 3 net at 3.19 ns against 2.507).
Routing, DRC, LVS, IR, power, gatesim, mutants and the rtl check did not run on r35, so r35 has no verdict.
Run r36e (the pivot fix, with the ECO stage of branch eco-scaled) signs off at -1.352 ns of setup at slow in func (109 endpoints, 42.6 ns; worst u_core.u_result.broadcast_data[1] into lane 3), with 2 slew and 3 capacitance pins over and hold met; the verdict is SIGNOFF OPEN with 27 checks passed (DRC without the extra rules, LVS, IR, power 92.0 mW, the rtl check, gatesim and mutants among them) and only slack, electrical and the record open, the nearest of the new floorplan (runs/r36_pivot_and_eco_stage.rst, picture runs/r36e_final.png). Its own checks pass: the reset check, the clock-tree check (clk_jd 2.416 ns at slow), the final floorplan check and the scan shift through all eight chains of the final netlist (2,128 shift cycles, no mismatch); make signoff then went on to the functional ECO on r36e's base, which was running when this was written.

The changes since r26, each from a recorded cause:

- The clock gates of the memory ports and the row and forward masks open on registered conditions (run r27), and the lanes' operand controls have a second stage per lane inside the lane's block (run r28); together they moved the routed worst path off lane 3's operand selection (r35: -1.137 ns against r26's -1.682 ns).
- The repair stage removes repair_timing's series buffer chains (81e521d), and the antenna repair holds every placed cell while diodes go in (d795b73, run r32).
- The noise phase read a moved B column for a code that died in row M - 2 (finding DR29); the fix (49cb090) makes every gain match the reference model.
- The pivot unit holds its multiplier as Booth digits encoded a step ahead from a register, and forms the Newton update in one step (521ebb2): the pivot's placed worst slack went from -1.079 to -0.086 ns with every output in the same cycle (unit bench 71,915 vectors, bench 12 of 12 with the golden trace); placed -0.741 ns, TNS -77.2 ns (run r36).
- The clock-tree check reports the flops apart from the SRAM clock pins, whose 0.6 ns lead is by design: the flops spread 0.190 ns on r35's tree, not 0.829 ns (run r37).
- The hand-off views are read back (make handoff-readback), and make signoff goes on to the functional ECO revision (make signoff-eco).
- The ECO stage (d7e8e30, from branch eco-scaled) repairs on the extraction scaled to the sign-off corners, counts changed clock nets, compares every net's pins, and reruns a detailed route stopped by DRT-1231 or DRT-0206 after removing the named wires. Its setup repair (resizes and pin swaps) took r36's slow corner from -1.387 to -0.820 ns on the stage's extraction, but the detailed route after it stuck at 203 violations, so it is off; with the clock wires FIXED and no setup repair the route stuck at 32 Metal2 shorts (r36d); without either (r36e, the default since 288ecc4) it routed clean with 21 of 3,151 clock nets partly rerouted.

Merged into main at this landing, measured at the global route and, for the lane buffers, through sign-off, but not yet through one make signoff together:

- The lane buffers (branch h28-fences, fded07b): every global-placement buffer whose net lies in lane 0's or lane 3's pocket is moved into it (404 and 406 outside in r35, none after), and in run r38 (pivot fix, lane buffers and the ECO stage) the global route reads -0.852 ns, TNS -42.9 ns, against r36's -1.054 ns and -74.9 ns; r38 read -0.822 ns on the ECO stage's extraction before its repairs (r36e: -1.387 ns) and -1.124 ns after them, since the ECO stage's hold buffers and its buffers sized on wire-load models cost it 0.30 ns (runs/r38_lane_buffers.rst). r38's sign-off reads -0.707 ns of setup at slow (43 endpoints, 12.8 ns in all, worst the sequencer's context_key[16] to a port's address), the best of the new floorplan, but recovery fails for the first time (-1.024 ns, 83 of 1,106 endpoints, the synchronized clk_jd reset into the result path), which r36e meets, so the buffer move is the first suspect.
- The sequencer's read decode cut (commit ddd260e of branch h30-sequencer, record r40; the branch's later commits placed worse and are not taken): places at -0.428 ns, TNS -10.5 ns, against r36's -0.741 ns, bench 12 of 12 with assertions on; with the lane buffers as well, run r41 placed at -0.438 ns, TNS -6.3 ns, read -0.752 ns after the clock tree and -0.721 ns, TNS -58.4 ns after repair and -0.514 ns, TNS -45.4 ns at the global route (r38: -1.122, -1.118 and -0.852 ns; r36: -1.123, -0.969 and -1.054 ns; runs/r41_decode_and_lane_buffers.rst).

The functional ECO ran on r35's routed base of the current RTL (run r39): 51 new cells, none moved, 103 nets rerouted, no clock net changed, keep bits +2.466 ns at slow; the ECO configuration's frozen, equiv, structure, antenna, routing, rtl and lvs checks pass.
The RTL was frozen at 32589c5; seven changes have followed the freeze, each with a report or a failing test as its reason (1b01ef4, 114ed03, the enable cut of run r27, the lane copies of run r28, the DR29 fix, the pivot's Booth digits of run r36 and the sequencer's decode cut of run r40). The outline is fixed from 47078a6 (die 2,889.60 x 1,818.18 um, the locked goal die_area_um2).

| target | limit | measured | run | state |
|---|---|---|---|---|
| slot cycles, worst slot, sym_ready high | 60,000 | 56,712 | r12 (sign-off bench check) | met |
| testbench runs on RTL | all pass | 12 of 12 runs, including moved_column (DR29) and the DR23 cases; 32.3 s of simulation in the sign-off bench check beside other jobs, against the 40 s asked for (38.1 s for fb37047 in the same conditions, 52 s in r36e's check) | sign-off bench check (`--only bench,coverage -j 2`) and make bench on the commit after fb37047 | met |
| cycle-exact issue loop against the plain RTL (commit 97aafe6) | every read and symbol, with cycle stamps | match | workload run against the golden trace on the RTL of 114ed03 (make bench, 11 of 11) | met |
| clk_jd setup at slow, placed, ideal clocks | WNS at least -0.365 ns (5% of 7.299 ns) | -0.733 ns, TNS -36.7 ns with the lane buffers (r38); -0.741 ns, TNS -77.2 ns with the pivot fix, worst the sequencer's context_key[16] to a port's address (r36); -1.079 ns, TNS -123.0 ns before it (r35, r34) | r38, r36, r35 | missed with the fitted RC |
| setup, every mode and corner, routed | 0 | -0.707 ns at slow in func (43 of 27,675 endpoints, 12.8 ns, worst the sequencer's context_key[16] to a port's address) with a recovery miss of -1.024 ns (83 endpoints) in r38; -1.352 ns (109 endpoints, 42.6 ns, worst into lane 3) with recovery met in r36e; -1.137 ns in r35; -1.682 ns in r26 | r38, r36e, r35 and r26 sign-off slack checks | open |
| hold, every mode and corner, routed | 0 | met in both modes at every corner (the slack check's other 38 items pass) | r35 and r26 sign-off slack checks | met |
| slew, capacitance | Liberty and SDC limits | 2 slew pins (lane 3's _c4777_/Y at 2.956 ns against 2.507) and 3, 2 capacitance pins at slow and typical (fanout64182/X 364.2 fF, a buffer of the ECO stage's own repair) in r36e; r38: 9 slew, 2 capacitance (fanout65258/X 534.5 fF); r35: 14 and 3 | r36e, r38, r35 sign-off electrical checks | open |
| clock insertion delay | 3.0 ns | clk_jd 2.408 ns at slow, clk_ctl 0.977 ns; flops alone spread 0.190 ns at the clock-tree stage (r37), the SRAMs lead them by 0.55 to 0.64 ns by design; 235 gated groups at 0.411 to 0.878 ns from gate to flops | r35, scripts/check_clock_tree.tcl on the sign-off slow SPEF; r37 at the clock-tree stage | met; flop skew on a SPEF not measured apart from the SRAMs |
| clock-pin slew at typical | 150 ps | every clock pin within the limit in both modes (16 items) | r35 sign-off clocks check | met |
| synthesized cells | about 31,000 (statement of work); the lock's planned size 62,000 is a ceiling that the size check allows 1.5 times | 80,211 cells, 13,233 flops (79,088 in r17 pass D) | r25 synthesis (script of 48043f9); r17 pass D, sign-off size check | planned size corrected to about 81,000 (r04) |
| core outline | about 1.6:1 at 52% | 2,869.44 x 1,795.50 um (1.60:1) at 51.9% | r12 | fixed |
| global-route overflow | 0 | 0 (r38, r36, r35, r26, r24, r23); 6 with a 150 um channel (r22) | r38, r36, r35, r26 | met |
| detailed-route violations | 0 | 0 (router) after 17 iterations, 8.80 m of wire, 60 antenna nets before the ECO stage, in 1,990 s at 8 threads (r35); r36: 0, 8.92 m; r26: 0 after 17 iterations | r35, r36 route stages | met by the router |
| routing check | clean | clean (6 of 6 items) | r36e and r26 sign-off routing checks | met |
| antennas | clean | clean (1 of 1 items) | r35 and r26 sign-off antenna checks | met |
| LVS | clean | clean (11 of 11 items; the kit's SRAMs are black boxes) | r36e and r26 sign-off lvs checks; r39 (ECO revision) | met |
| DRC | clean | clean without the kit's extra rules, as at a release over 10,000 cells (3 of 3 items, 2,175 s); the extra rules not run on this GDS (make signoff-extra-rules); density not checked, the kit's SRAMs not checked inside | r36e sign-off drc check; r26 | met without the extra rules |
| static IR drop | 3% per rail | 0.08% (0.934 mV on VSS, 0.908 mV on VDD) on the bank grid of r31, fed at the 48 TopMetal1 pin shapes of each net, with no package or pad model; r26 (r24's bank straps): 0.068% | r36e sign-off ir check (2 of 2 items) | met as the command measures it |
| gate simulation, synthesized and routed netlists | all runs pass | 24 of 24 items | r36e sign-off gatesim check | met |
| equivalence, synthesized to routed netlist | proved | 6 of 6 items | r26 sign-off equiv check | met |
| equivalence, RTL to routed netlist | proved | passes on the routed netlist (7 of 7 items, part of the compare points on 20,000 random cycles, all in the sequencer; scan_en and test_mode at 0) | r36e and r26 sign-off rtl checks | met |
| clock-domain crossings | every crossing listed with its structure | 8 of 8 items | r26 sign-off crossings check | met |
| coverage | 90% lines and branches | 99.16% and 98.06% at fb37047 and with the shorter cases after it; 99.14% and 97.97% (a2ada98); 99.13% and 97.97% (r12) | sign-off coverage check at fb37047 and the commit after it, and at a2ada98; passes in r17 pass D, r19, and CI at 90b96a6 (3 of 3 items) | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control; survivors 13 and 100 (99 since the pivot change, the same mutant; make check on a clean clone at b999cd0) | r26 sign-off mutants check; CI at 8eee33d; sign-off mutants check with the shorter cases after fb37047 (the same result) | met |
| power, workload run at typical | reported | 92.0 mW (r36e); 90.5 mW (r26; clock 22.1 mW, macros 4.4 mW, leakage 0.03 mW) | r36e and r26 sign-off power checks | reported |
| CI time | 20 minutes aimed at | 1,133 s on a clean clone here with an empty HOME at commit cf08116 (the lane buffers and the sequencer's decode cut merged), beside two sign-offs and a detailed route; 906 s at b999cd0; 1,171 s in the project's CI at commit e93fa25 | .ci/run | met on this machine |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed, slack, electrical and record open (r36e); r38: slack (setup -0.707 ns and recovery -1.024 ns) and electrical open, 24 further checks passed (drc, lvs, ir, rtl among them) and gatesim, mutants and goals not yet reported when this was written; r35: ended by the OOM killer; r26: SIGNOFF FAIL with 26 passed | r36e, r38, r35, r26 | open |
| functional ECO | proved and signed off | r39 on r35's routed base of the current RTL: 51 new cells, 0 moved, 103 nets rerouted, 0 of 3,201 clock nets changed, keep bits +2.466 ns at slow; frozen, equiv, structure, antenna, routing, rtl (36 of 43,259 points on random cycles) and lvs pass; its base is not signed off | r39 (runs/r39_functional_eco_r35_base.rst) | open |

Every row names the run or commit that gave its figure; r26 is the first `make signoff` of the new floorplan whose sign-off read the routed netlist (runs/r26_clean_run.rst), and r17 pass D the last of the first floorplan.

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, OpenROAD-flow-scripts' KLayout utilities under `$FLOW_HOME`, the IHP SG13G2 kit under `$PDK_ROOT` and Python 3.

The test command, which CI runs through `.ci/run`, is:

    make check

It runs `signoff run signoff/camrose_jd.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement, scan stitching and the spare set (synthesis, floorplan, power grid, global placement, scan), then `signoff run --early` on that database, `scripts/check_floorplan.py`, which holds it to the floorplan and scan targets, and `scripts/check_reset_x.sh`, a four-state simulation of the synthesized netlist in which no control output may be unknown after reset.
On a clean clone here with an empty HOME it passed in 906 s at commit b999cd0, beside the sign-offs of r36e and r38 and the global route of r41 (bench 66 s, coverage 88 s, mutants 421 s); the project's CI passed it in 1,171 s at commit e93fa25.

`make signoff` (sign-off cores: SIGNOFF_JOBS, default 10) builds the design through placement with setup repair (`place`), the clock tree (`cts`), repair at both corners (`repair`), global route with antennas and fill (`grt`), detailed route (`route`), an ECO on the routed database (`eco`) and the final database, netlist and GDS (`final`), then runs `signoff run signoff/camrose_jd.toml` in both modes and the own checks below.
The global route must end without overflow; it runs up to TopMetal1 with no capacity there, since this OpenROAD's global router treats Metal5 over the macros as blocked while Metal5 is its top layer, and the detailed router stops at Metal5. The ECO stage repairs hold, slew and capacitance on the flow's extraction and reroutes only the nets that it touches (finding DR21).
Every stage reads flow/layer_rc.tcl, the per-layer resistance and capacitance that `scripts/derive_layer_rc.tcl` fitted on run r17 pass D's routed database, and the final stage scales its extraction to the sign-off command's corner factors.

Own checks, for the targets that the sign-off command does not measure:

- `make check-scan-shift` shifts a pattern through all eight chains in Icarus (placed netlist by default, `SCAN_SHIFT_ODB` for another).
- `make check-reset-x`, the four-state reset simulation above.
- `make check-clock-tree` measures the insertion delay and skew of each clock at the slow corner, the skew among flops apart from the SRAMs and the SRAMs' lead, and fails over 3.0 ns of insertion.
- `make check-floorplan` and `make check-floorplan-final` hold the placed and the routed database to utilization, keep-outs, macro places, orientations and pin sides, bank straps, pin edges, scan chains and routing layers.

Other targets: `make bench`, `make units`, `make cases`, `make groute` (global route of the placed design and the congestion map), `make eco-rtl`, `make bench-eco` and `make synth-eco` (the functional ECO revision, built from rtl/ with eco/keep_12db.patch applied to a copy), and `make handoff` (GDS, abstract LEF, Liberty models at slow, typical and fast, netlist, SPEF of each corner and SDC of each mode from a routed database).
`make` keeps each stage's database under build/camrose_jd and redoes a stage when the content of its inputs changes.

### Testbench run time

The sign-off command asks for all bench runs together under 40 s, because gatesim and mutants repeat them.
The table gives each run's simulated clk_jd cycles and Verilator wall time in the sign-off bench check (`signoff run ... --only bench,coverage -j 2`), at commit fb37047 and now, both measured on this machine beside other jobs (load average 9 to 11 and 12 to 13), so the times carry 20% of noise or more (registers and sweep_response took longer with the same cycles) and the cycles are exact.
Coverage is the same in both, 99.16% of lines and 98.06% of branches.

| run | clk_jd cycles, fb37047 | clk_jd cycles, now | s, fb37047 | s, now |
|---|---|---|---|---|
| workload | 230,277 | 230,277 | 7.7 | 7.8 |
| codes | 170,119 | 112,946 | 5.5 | 3.5 |
| pivots | 208,842 | 153,294 | 7.4 | 5.1 |
| moved_column | 66,404 | 66,404 | 2.5 | 2.2 |
| stalls, seed 1 | 49,617 | 40,726 | 1.6 | 1.4 |
| registers | 35,423 | 35,423 | 1.1 | 1.4 |
| reset_jd | 57,145 | 57,145 | 2.5 | 2.0 |
| reset_ctl | 48,590 | 48,590 | 1.7 | 1.9 |
| reset_both, seed 1 | 50,748 | 39,040 | 2.5 | 2.1 |
| sweep_start | 41,365 | 41,365 | 1.4 | 1.3 |
| sweep_response | 16,060 | 16,060 | 0.5 | 1.0 |
| sweep_status | 68,251 | 59,493 | 3.7 | 2.5 |
| all runs | 1,042,841 | 900,763 | 38.1 | 32.3 |

The simulation runs at about 28,000 clk_jd cycles a second in the sign-off check on this machine (900,763 cycles in 32.3 s), whether the datapath is busy or idle, with three evaluations a cycle (both clk_jd edges and one clk_ctl edge on average).
A profile of the sign-off check's own build (perf, run reset_ctl) puts 57% of the time in Verilator's active region, where the clock gates' latches, the gated clocks and the logic of their enables are evaluated at every clock edge, 30% in the registers and the logic behind them, 6% in trigger evaluation and about 1% in the testbench's own processes.
The sign-off check simulates the kit's clock gate from its Liberty function and allows its own models only for delay lines, oscillators and the project's own cells, so the clock gate keeps that model in its runs.
`make bench` compiles a functional view of the same cell (tb/clock_gate_cell.v) instead of the kit's table primitive, which takes 45% off its run time (reset_ctl in 3.1 s instead of 5.6 s), and -O1, which shortens its build from about 150 s to 115 s.

Most directed cases give responses to three to eight codes and take 11,600 to 19,900 cycles a slot.
noise_dead has seven responses at a chip SNR of 8 dB, where its dead code's noise-enhanced power still ends 18 dB above the strongest live code, as the ECO revision's P_max rule needs.
drop_middle, base_wrap, noise_below and noise_above have four responses each, and reset_both draws its reset points over drop_middle's shorter computation.
The codes run takes its drop at the last code from out_saturate, whose noise-only code is code 15, and the pivots run takes its exactly zero responses from the twelve codes of weak_45db that have none, so drop_last and zero_response are not played.
In sweep_status the watch for the DONE interrupt ends when the reset is asserted, since a later interrupt never counts as delivered.
death_backward has seven responses at a chip SNR of 0 dB, and its THRESHOLD and symbol powers place each active code within 0.1 dB of its keep boundary, so that every misread of B or B' that moves G, which with few codes moves it by 0.8 dB at most, still flips a keep bit.
Like the full-load case that it replaces, it fails on the RTL before the DR23 fix (114ed03's parent) at its first symbol, while drop_first passes there.
The workload's four slots at full load take 230,000 cycles and stay as they are, because they measure the slot time and give the activity for power.
Two cases stay at full load because their behaviour needs it, which together take about 97,000 more cycles: death_last_row, whose code must pass the floor between the last two forward rows, which with fewer than 16 responses converge to within 0.01 dB of each other, and m_max, which fills 245 words of each factor bank and is the only played slot that keeps all 16 codes.

## Open items

- No run of the new floorplan is signed off. r26's sign-off is the last complete one (SIGNOFF FAIL, 26 checks passed); r35's was ended by the OOM killer beside two ECO stages and a route, because four OpenROAD sessions of about 9.5 GB each and the sign-off command (9.1 GB resident) did not fit in 48 GB; sign-off runs now go one at a time.
- Setup at slow. With the pivot fix the worst placed and routed paths were the sequencer's read decode into the column counter and the ports' address registers (r35 sign-off: phase[3] to column[1], 33 cells; r38 sign-off: context_key[16] to a port's address, -0.707 ns). The decode cut of ddd260e, now in main, places at -0.438 ns and globally routes at -0.514 ns with the lane buffers (r41), but no run with it has been routed or signed off; r41's make signoff was in its detailed route when this was written, with its stages kept in its build folder. The placed bar (-0.365 ns) is missed in every run of the new floorplan (best -0.428 ns, r40).
- Global-placement buffers joined no fence: in r35, 404 and 406 buffers whose nets lie in lane 0's and lane 3's pockets stood outside them, created there by the global placer's timing-driven buffering. The move into the pockets (fded07b, now in main) leaves none outside and gave r38 its -0.707 ns, but r38 is the first run of the new floorplan to miss recovery (-1.024 ns, 83 endpoints of the synchronized clk_jd reset, worst into the result path), which r36e without the move meets; the reset paths have not been read, and the flow does not stop on a buffer left outside (scripts/lane_pockets.py is run by hand).
- Metal5 over the inner banks: with the derate at 0.05, run r26's detailed route converged slowly, with all its late violations Metal5 shorts over the edges of FAC1 and FAC2 (258 after 12 iterations against r24's 26 after 5 with a 0.15 derate), but ended clean; run r34, with the straps of r31, routed clean in 5,754 s against r26's 6,200 s.
- The ECO stage (in main since d7e8e30): its setup repair by resizes and pin swaps leaves a detailed route that stops converging (r36: 203 violations from the eleventh iteration on), and with the clock wires FIXED the route without setup repair still stopped at 32 Metal2 shorts (r36d), so both are off; without them (r36e) it routes clean but partly reroutes 21 of 3,151 clock nets, so the base revision's ECO does not keep every clock wire, and its repair_design sizes its new nets on wire-load models (EST-0027), two of whose buffers miss the capacitance limit after routing (fanout64182/X 364.2 fF). The functional ECO stage keeps the clock wires FIXED (0 changed in r39).
- The functional ECO (run r39, on r35's base): not signed off, since its base is not; goals, drc, gatesim, slack, electrical, the scan-shift and reset checks on its netlist, and the hand-off views of the ECO revision were not run or had not reported at this landing. make signoff-eco, which runs it all after the base, is on branch eco-scaled.
- The bank grid of r31: the sign-off ir check passes on it in r36e (0.08% worst rail); OpenROAD's own estimate at default activity read 6.12% on r24's database, and no package or pad model is in either figure.
- Clock tree: on r26's sign-off SPEF the insertion delay is met (clk_jd 2.399 ns). Its 0.829 ns of flop skew counted the SRAM clock pins and their 0.6 ns lead; the check now reports the flops apart, 0.190 ns on r35's tree with placement parasitics against the 0.3 ns aimed at (runs/r37_flop_skew.rst). A finer balancing (branch h29-skew, 0.182 ns) is not in the flow, since it costs hold margin and has not been routed.
- The global placer of this OpenROAD reads a macro's pins as if the macro were unturned (r21), so the flow hands each macro pin's net to a fixed proxy cell during global placement.
- FR2 (north gap net count), FR8 (TopMetal1 density) and FR9 (DRC at the abutting macro pairs) wait on a routed sign-off of the new floorplan; FR11 is missed (273 nets over 200 um beyond their box in r24 against about 75). FR1, FR3, FR7 and FR10 are fixed and FR4 to FR6 answered (doc/design_review.rst).
- The testbench's runs take 32.3 s of simulation in the sign-off bench check (38.1 s for fb37047 in the same conditions), under the 40 s asked for with 7.7 s of margin for a more heavily loaded machine. The workload, death_last_row and m_max keep their full load and take 327,000 of the 901,000 cycles (see Testbench run time).
- Mutant survivors: 99 (numbered 100 before the pivot change; the result path's tile starts at any capture step, rtl/jd_result.sv's capture_step == 4'd7 stuck at 1) writes an unfinished copy of a tile's first word that the original then overwrites before any read; a module-level proof shows it differs only in those writes, and a whole-design proof did not converge, so it stays a survivor. 13 (a lane register group's clock gate inverted) cannot show in zero-delay simulation.
- The DR29 fix masks the moved column in the noise phase; the copy stays in the factor memory, and the M = 2 form of the death is not covered by a case.
- On the channel of two equal paths 15 chips apart, the settled factor at five rows understates the noise by 3.6 dB (doc/model_results.rst); STATUS.UNSETTLED reports it.
- The kit's stricter antenna check at the SRAM edges is not in the flow and was not run.
- The flow's own extraction includes via resistance (about 20 ohm a via in the fit).
