# Camrose-JD

Camrose-JD is the joint-detection active-code detector of a TD-SCDMA handset modem.
For each downlink timeslot it equalizes up to 16 candidate codes (SF 16, 16-chip channel window) over both 352-chip data fields by zero forcing, drops every code whose output power is too weak against its own output noise, and equalizes the surviving codes again.
It is one flat block in IHP SG13G2 at 137 MHz with four complex multiply-accumulate lanes and 12 single-port SRAMs.
The specification is doc/specification.rst, the port and register behaviour doc/interface.rst, and the chip integration notes doc/integration.rst.

![placement by unit](runs/r24_units_gplace.png)

The picture is the globally placed design of run r24 (runs/r24_fences.rst): the broadcast memories (CB, RSP, COR, SOL) in flush rows on the north and south edges with the register port's and the clock entry's gaps between RSP and COR, the four factor banks turned upright and standing on the south row, lanes 0 and 3 (red, blue) fenced in the pockets between the edge banks and the inner ones, lanes 1 and 2 (orange, green) in the centre with the result path (magenta), and the spine (sequencer purple, ranker dark red, pivot navy, output olive) in the north half. Main's final layout is runs/r55_final.png (run r55c, signed off with --record in both revisions), r54's runs/r54_final.png, and release 1.0's runs/r43_final.png.

## Status

Main's layout is run r55c (runs/r55_sram_diodes.rst, layout picture runs/r55_final.png), the layout of the antenna diodes at the SRAMs: the design of 10a7ba9 and the flow of 00857e0, whose grt stage puts a diode beside every SRAM input and every SRAM-driven gate that has no diode or standard-cell driver within 50 um (flow/macro_diodes.tcl), and whose hold stage repairs hold once more on the routed and extracted database.
Its base revision gives SIGNOFF PASS with 29 checks passed, in a `signoff run ... --record` run that wrote the base's baseline row of runs/signoff.csv (00857e0's row replaces r54's): setup +0.227 ns at slow, hold +0.079 ns at fast, 72.450 mW, cell area 1,980,610 um2.
The strict antenna check (`make check-antenna-strict`, the kit's antenna deck with a diode or driver counted only from the metal that joins it) passes on r55c's base GDS: 24 markers on three standard-cell nets away from the SRAMs, at 200.2 to 200.5 against 200, which stand under its 1.1 allowance, and none at an SRAM (1,992 s at 4 threads, by scripts/check_antenna_strict.sh); r55a's base GDS gave the same 24. The base's own checks pass: final floorplan, clock tree (clk_jd 2.813 ns, flops 2.067 to 2.813 ns, skew 0.746 ns; SRAM lead 0.559 to 0.658 ns; clk_ctl 1.021 ns), four-state reset and scan shift through all eight chains (2,136 cycles).
The functional ECO revision on r55c's base (52 cells added, 50 of them the compare, 1 spare rewired, none moved, 102 nets rerouted, no clock net changed, keep term +2.831 ns) passes the strict antenna check with the same 24 standing markers (2,013 s at 3 threads), its four-state reset check and its scan shift (2,136 cycles); its `signoff run ... --record` gives SIGNOFF PASS with 30 checks passed (frozen 9 of 9, goals 4 of 4, equiv and rtl among them; setup +0.227 ns, hold +0.079 ns, cell area 1,981,100 um2, bench 43 s, over the 40 s asked) and wrote the ECO revision's baseline row of runs/signoff.csv.
r54, the layout before the diodes, signed off both revisions, and its figures stand in the tables below where they name r54; the strict antenna check found four SRAM address nets over the limit in its GDS (222 to 254 against 200).
Release 1.0 (design and flow of 0729df0) was signed off in both revisions on the machine that ran r43 to r45, and its figures are under Release.

Main carries, since release 1.0, release 1.1's power recovery (seventeen clock gates in the sequencer and result path, buf_4 tree leaves, shared ties, port registers at their pins, the data slew target and the ECO stage's setup repair), the mend of the status crossing at resets (58da164), by which the end of a slot survives either reset alone, from the edge at which its last symbol transfers, and STATUS.BUSY clears at the edge that sets ABORTED, the status word's mend (5f1ef08), by which every status word's busy bit, done bit, results and SLOT_CYCLES take the end of a slot at the same clk_jd edge, and the mend at a slot's start (10a7ba9), by which a word describes the previous slot, ended, while an accepted START waits for that slot's end to be sent, a status is sent when every slot starts, and the register file takes a status with a new tag as a newer slot's until a START completes after rst_ctl_n, so that a slot started by a START whose write rst_ctl_n cut reads BUSY and raises DONE at its end. STATUS never reads BUSY and DONE together in any case that the testbench plays. The testbench's sweep_status demands DONE for every rst_jd_n from the end on, checks both resets after a slot's end and STATUS reads into rst_jd_n (dcd3668), releases rst_ctl_n over the clk_jd cycles before a slot's end (3b96766), and writes START at such a release and cuts it with a second rst_ctl_n (2ca2e33); it fails on the RTL before each mend. Release 1.1 itself is deferred, and its goals (power, cell area, setup margin, hold) are out of the sign-off configurations until it is taken up again (f3e35eb); they are listed under Open items.

Run r54 (runs/r54_status_start_layout.rst, layout picture runs/r54_final.png) is `make final THREADS=12` of 6df5431 from an empty build folder, 1 h 17 min to the base's GDS, with both sign-offs, the own checks and the hand-off views run after it by hand. Since 6df5431 the repair stage moves any lane buffer that its repairs put outside its pocket, as the place stage does (trial h54, runs/h54_repair_lane_step.rst and its patch, which stays as the trial's record); r53's final floorplan check had failed on one such buffer. The base ECO stage added 662 cells, moved none, rerouted 1,615 nets and changed none of the 3,567 clock nets, and the opens stage found no open net; the functional ECO stage on r54's base added 50 cells, rewired 1 spare, moved none, rerouted 101 nets and changed no clock net, with the keep term at +2.823 ns.
Run r53 (runs/r52_status_word_layout.rst, runs/r53_final.png), `make final` of d6c9ae2, was the layout of the status word's mend before the mend at a slot's start; it signed off both revisions, with its final floorplan check failing on wire80090.
Runs r50 and r51 were the layouts of 28fcfdd's design, before the status word's mend: r50 signed off both revisions, and r51, one `make signoff THREADS=8` of main from an empty build folder, reproduced r50's netlists, DEF and databases byte for byte (runs/r50_status_crossing_layout.rst, runs/r51_make_signoff.rst).

| figure | release 1.0, base (r45) | main, base (r54) | main, functional ECO (r54) |
|---|---|---|---|
| sign-off | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed (record written, not compared) | SIGNOFF PASS, 30 passed (record written, not compared; frozen 9 of 9, goals 4 of 4) |
| setup at slow, func | +0.305 ns | +0.233 ns | +0.233 ns |
| hold (worst corner) | +0.053 ns | +0.051 ns at fast | +0.051 ns at fast |
| power, workload at typical | 90.211 mW | 72.460 mW (clock network 17.3 mW) | 72.460 mW |
| cell area | 1,936,590 um2 | 1,971,877 um2 (+1.8%) | 1,972,389 um2 |
| synthesized cells | 80,152 | 80,194 | 80,305 |
| static IR drop, worst rail | 0.062% | 0.060% | 0.060% |
| DRC, LVS, antennas, routing | clean | clean | clean |
| coverage, lines and branches | 99.17%, 98.07% | 99.33%, 98.27% | 99.33%, 98.27% |
| mutants, all and control | 29 of 30, 19 of 20 | 27 of 30, 18 of 20 (survivors 8, 13, 23, 98, 99) | 27 of 30, 18 of 20 (the same survivors) |
| bench runs together in the sign-off check | 32.3 s | 41 s beside the other checks at -j 10 (a note: over 40 s) | 36.4 s beside the other checks at -j 12 |
| clk_jd insertion at slow, flop skew (own check on the sign-off SPEF) | 2.337 ns, 0.309 ns | 2.827 ns, 0.757 ns (2.070 to 2.827 ns, the output stage's 0.4 ns useful skew included); SRAM lead 0.548 to 0.661 ns; clk_ctl 1.025 ns | not run; the frozen check finds no change to the clock tree |
| own checks | reset, tree, floorplan, scan shift pass | four-state reset, clock tree, final floorplan (no lane buffer outside its pocket, 1,735 and 1,865 inside) and scan shift through all eight chains (2,136 cycles) pass | four-state reset and scan shift through all eight chains (2,136 cycles) pass |
| functional ECO | 50 cells, 0 moved, 120 nets (r44) | | 50 cells added, 1 spare rewired, 0 moved, 101 nets rerouted, 0 clock nets changed, keep term +2.823 ns |

The RTL was frozen at 32589c5; twelve changes have followed the freeze, each with a report or a failing test as its reason (1b01ef4, 114ed03, the enable cut of run r27, the lane copies of run r28, the DR29 fix, the pivot's Booth digits of run r36, the sequencer's decode cut of run r40 and its read-ahead of h32, the clock gates of d21c31f, the status-crossing mend of 58da164, the status word's mend of 5f1ef08 and the mend at a slot's start of 10a7ba9). The outline is fixed from 47078a6 (die 2,889.60 x 1,818.18 um, the locked goal die_area_um2).

| target | limit | measured | run | state |
|---|---|---|---|---|
| slot cycles, worst slot, sym_ready high | 60,000 | 56,712 | r54 sign-off goals (bench_slot_cycles), both revisions | met |
| testbench runs on RTL | all pass, under 40 s together | 12 of 12 runs pass; 41 s (base) and 36.4 s (ECO revision) of simulation in r54's sign-off bench checks beside the other checks, 44 s in the clean-clone run of CI's test command at 2ca2e33 beside r54's flow run, 35.7 s in make bench at 2ca2e33's RTL beside r54's detailed route | r54 sign-off bench checks | runs pass; the 40 s not met in the base's check |
| cycle-exact issue loop against the plain RTL (commit 97aafe6) | every read and symbol, with cycle stamps | match | workload run against the golden trace (make bench, 12 of 12, at 10a7ba9 and 2ca2e33, and the sign-off bench checks of r54) | met |
| clk_jd setup at slow, placed, ideal clocks | WNS at least -0.365 ns (5% of 7.299 ns) | -0.075 ns, TNS -1.3 ns | r54 | met with the fitted RC |
| setup, every mode and corner, routed | 0 | +0.233 ns at slow in func, worst the sequencer's term[1] into FAC3's port address[6] | r54 sign-off slack checks (39 of 39 items), both revisions | met |
| hold, recovery and removal, every mode and corner | 0 | hold +0.051 ns at fast (a write data bit of COR1 from its port register), recovery +2.921 ns at slow, removal +0.278 ns at fast | r54 sign-off slack checks | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over in either mode at any corner (19 of 19 items); worst slew 0.453 ns at slow against 0.595 ns (COR0's A_DIN[33]) | r54 sign-off electrical checks | met |
| clock insertion delay | 3.0 ns | clk_jd 2.827 ns at slow, flops 2.070 to 2.827 ns (skew 0.757 ns with the output stage's 0.4 ns of useful skew), the SRAMs 0.548 to 0.661 ns ahead of the flops' mean by design; clk_ctl 1.025 ns | scripts/check_clock_tree.tcl on r54's base sign-off slow SPEF | met |
| clock-pin slew at typical | 150 ps | 90.6 ps at worst, no pin over in either mode (16 items) | r54 sign-off clocks checks | met |
| synthesized cells | about 31,000 (statement of work); the lock's planned size 62,000 is a ceiling that the size check allows 1.5 times | 80,194 cells (ECO revision 80,305) | r54 sign-off size checks | planned size corrected to about 81,000 (r04) |
| core outline | about 1.6:1 at 52% | 2,869.44 x 1,795.50 um (1.60:1) at 51.9% | r12 | fixed |
| global-route overflow | 0 | 0 | r54 | met |
| detailed-route violations | 0 | 0 after the route stage (1,024 s at 12 threads) and after the ECO and opens stages; 8.50 m of wire | r54 | met by the router; r52's route of an earlier design left spare_low open without a violation, which the opens stage routes again (none open in r54) |
| routing check | clean | clean (6 of 6 items) | r54 sign-off routing checks | met |
| antennas | clean | clean (1 of 1 items) | r54 sign-off antenna checks | met |
| antennas as the kit's deck reads them with a diode or driver counted from the metal that joins it | the technology's limit (200 on metal); up to 1.1 times it stands | 24 markers on three standard-cell nets at 200.2 to 200.5, standing; none at an SRAM (r54: four SRAM address nets at 222 to 254) | `make check-antenna-strict` on r55c's base and ECO revision's GDS | met, with the markers listed |
| LVS | clean | clean (11 of 11 items, 327,647 instances; the kit's SRAMs are black boxes) | r54 sign-off lvs checks | met |
| DRC | clean | clean without the kit's extra rules, as at a release over 10,000 cells (3 of 3 items, 590 rules); density not checked, the kit's SRAMs not checked inside; with the kit's extra rules on r54's base GDS: clean (862 rules, 4,024 s at -j 6); and on its ECO revision's: clean (862 rules, 4,598 s at -j 6) | r54 sign-off drc checks, and the recipe of make signoff-extra-rules | met |
| static IR drop | 3% per rail | 0.060% (0.72 mV on VDD), 0.039% on VSS, fed at the 48 TopMetal1 pin shapes of each net, with no package or pad model | r54 sign-off ir checks | met as the command measures it |
| gate simulation, synthesized and routed netlists | all runs pass | 24 of 24 items | r54 sign-off gatesim checks | met |
| equivalence, synthesized to routed netlist | proved | 6 of 6 items | r54 sign-off equiv checks | met |
| equivalence, RTL to routed netlist | proved | passes (7 of 7 items; 238 of 43,534 compare points, 237 in the ECO revision, rest on 20,000 random cycles; scan_en and test_mode at 0) | r54 sign-off rtl checks | passes, not a full proof on those points |
| clock-domain crossings | every crossing listed with its structure | 8 of 8 items | r54 sign-off crossings checks | met |
| coverage | 90% lines and branches | 99.33% and 98.27% | r54 sign-off coverage checks | met |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 in control; survivors 8, 13, 23, 98 and 99 | r54 sign-off mutants checks | met, survivors listed under Open items |
| power, workload run at typical | reported | 72.46 mW (clock network 17.3 mW, SRAMs 4.5 mW) | r54 sign-off power checks | reported |
| CI time | 20 minutes aimed at | 670 s on a clean clone here with an empty HOME at 2d6336a, with check-antenna-cases, at nice 19 beside the ECO revision's sign-off (bench 65 s, mutants 440 s); 912 s at ceeb0dd, with no other run beside it (596 s at f59b9e0 at nice 19 beside the kit's extra DRC rules at -j 6; 478 s at 2ca2e33 at nice 19 beside r54's flow run in detailed route and ECO; 645 s at 337b09d at nice 19 beside r53's flow run in placement; 1,134 s at 4dc85f7 beside the kit's extra DRC rules at -j 4; 914 s in CI's run at the landing of 1e2d9dd) | .ci/run | met, with 288 s to spare alone |
| sign-off verdict | SIGNOFF PASS | r55c: base SIGNOFF PASS with 29 passed, ECO revision SIGNOFF PASS with 30 passed, each a --record run (no --release run on r55c). r54: base SIGNOFF PASS with 29 passed, ECO revision SIGNOFF PASS with 30 passed, each a --record run on r54's databases; --release on each: SIGNOFF PASS with 30 and 31 passed, the record check among them | r54 | met |
| functional ECO | proved and signed off | on r54's base: 50 cells added, 1 spare rewired, 0 moved, 101 nets rerouted, 0 clock nets changed, keep term +2.823 ns; frozen 9 of 9, equiv and rtl pass, goals 4 of 4 (50 of 250 cells, 101 of 1,000 nets) | r54 | met |

Every row names the run that gave its figure; runs/README.rst lists every run with its record.

### Acceptance

| item | base revision | ECO revision |
|---|---|---|
| database with GDS | final.odb and final.gds of r55c; not committed (`make signoff` rebuilds them; no single `make signoff` of main has run) | final.odb and final.gds of r55c's functional ECO; not committed |
| netlists, constraints, timing and IR reports | not built for r55c; `make handoff` builds GDS, abstract LEF, Liberty at slow, typical and fast, netlist, SPEF of each corner and SDC of each mode; built for r54 in 336 s at 2 threads beside a sign-off and read back by `make handoff-readback` (174 LEF pins, 183 Liberty pins a corner, 113,325 cells in the netlist) | `make handoff BUILD_DIR=build/camrose_jd_eco` built and read back for r54 in 307 s (the same abstract, byte for byte, and 113,375 cells) |
| every target met | SIGNOFF PASS (r55c), every own check passes, the strict antenna check among them; the kit's extra DRC rules not run on r55c (clean on r54) | SIGNOFF PASS (r55c), reset, scan-shift and strict antenna checks pass; the kit's extra DRC rules not run on r55c (clean on r54) |
| cycle-exact match | recorded: the sustained workload against the golden trace, in make bench and in the sign-off bench check | the ECO bench (make bench-eco, 12 of 12) against the model |
| ECO proved equivalent to the changed RTL | | equiv (against its synthesis) and rtl (against the RTL) pass (r55c, and r54) |
| signed off again | SIGNOFF PASS (r55c, --record run; --release not run on r55c; r54: --release with 30 passed) | SIGNOFF PASS (r55c, --record run; --release not run on r55c; r54: --release with 31 passed) |

## Release

Release 1.0 is made, with both revisions signed off. Its design and flow are those of commit 0729df0, and run r45 built it at be85e51, whose later commits add records and documents only. After the release, the two ECO stages stop with an error on an antenna violation that their repair rounds leave, where they had ended on check_antennas without failing; r45's ECO stages left none (their antenna reports are empty), so the guards change none of release 1.0's results, but the release runs did not run them.

| revision | run | sign-off | release bars |
|---|---|---|---|
| base | r43: `make signoff` from an empty build folder at d4d59b8 (sign-off at a434eab) | SIGNOFF PASS, 29 passed, --record run at 6de49ec | `signoff run signoff/camrose_jd.toml --release`: SIGNOFF PASS, 30 passed (6de49ec) |
| functional ECO | r44: `make signoff-eco` of 0729df0 in r43's build folder, which redid only the ECO stages | SIGNOFF PASS, 30 passed, --record run | `signoff run signoff/camrose_jd_eco.toml --release`: SIGNOFF PASS, 31 passed, the record check among them |
| base | r45: `make signoff THREADS=8` of be85e51 from an empty build folder | SIGNOFF PASS, 30 passed, the record check against r43's row among them | `signoff run signoff/camrose_jd.toml --release`: SIGNOFF PASS, 30 passed |
| functional ECO | r45, the same `make signoff`, on r45's base | SIGNOFF PASS, 31 passed, the record check against r44's row among them | `signoff run signoff/camrose_jd_eco.toml --release`: SIGNOFF PASS, 31 passed |

The two runs make up one `make signoff` of the flow at 0729df0 continued from kept stages: every base stage's input hash in r43's build folder is unchanged at 0729df0, whose flow differs from d4d59b8 only in the functional ECO stage (flow/eco_functional.tcl, flow/eco_scratch_route.tcl, flow/eco_patches.tcl) and in flow/handoff.mk, so make redid the ECO stage, its final stage and the ECO revision's synthesis, and nothing of the base.
Run r45 is the single `make signoff` of the release commit (be85e51) from an empty build folder: it built the base's final GDS in 4,313 s at 8 threads, signed off both revisions, and reproduced r43's and r44's netlists and DEF byte for byte (GDS equal outside the time stamps, scripts/compare_gds.py). Its ECO revision's sign-off was ended by a session stop once and ran again from the kept stages; no stage ran twice.
The kit's extra DRC rules pass on the base revision's GDS (862 rules, no marker) and on the ECO revision's (r44: no marker, 3,940 s), where a first run of them had been ended by the out-of-memory killer.
A clean build of release 1.0 on another machine of this kind ended SIGNOFF FAIL on the record check in both revisions.
That run, `make signoff THREADS=8` of 2ee4ab8 from a fresh clone with an empty build folder, took 5 h 21 min on the slower machine (place 939 s, route 4,200 s, eco 2,803 s, the base's sign-off about 57 min).
Its databases carry r45's sha256 up to 8_cts.odb and differ from 9_repair.odb on, where its repair stage's optimize_mirroring flipped one flop (u_core.u_sequencer.g_previous[2].stored[11]) the other way; the same stage does so here in 2 of 13 runs on r45's 8_cts.odb.
Before its ECO stage setup read +0.160 ns (r43 +0.103 ns); its ECO stage added 421 cells, rerouted 1,091 nets and changed 20 of 3,183 clock nets, and its final stage read +0.186 ns, hold +0.197 ns at slow and +0.045 ns at fast.
Its base sign-off ended SIGNOFF FAIL with 29 checks passed and only the record failing, on excepted_endpoints 2,728 against 2,730, with timed_endpoints 57,945 against 57,946, setup +0.330 ns, hold +0.055 ns, power 90.218 mW and the four-state reset check passing.
Its functional ECO added 50 cells, moved none, rerouted 117 nets and changed none of the clock nets (keep term +2.010 ns), and the ECO revision's sign-off ended SIGNOFF FAIL with 30 passed on the same record item; its reset and scan-shift checks passed.
The two endpoints are one antenna diode fewer on a reset net (6 against r45's 7), whose pin both of the shift mode's reset exceptions count, and the diodes follow the routed wires.
Run r47 reproduced that build byte for byte, final netlist and DEF included, from the other repair outcome here, and the sign-off exceptions check on it reads 2,728 (runs/r47_repair_stage_repeatability.rst).
Release 1.0 is therefore signed off on r45's machine only. Since ce38a2f the flow runs optimize_mirroring in a session of its own, and every tool with only the flow's variables.
Every item still open is listed under Open items, with its figure and cause.

### Release 1.0's sign-off runs

Both revisions are signed off: SIGNOFF PASS on run r43's database (base revision) and on run r44's (functional ECO revision on r43's base).
Run r43, one `make signoff` from an empty build folder at commit d4d59b8 (sign-off at a434eab, whose flow inputs are the same), ends SIGNOFF OPEN with 29 checks passed and only the record open, since runs/signoff.csv has no baseline row yet (runs/r43_sequencer_read_ahead_signoff.rst, layout picture runs/r43_final.png).
Setup is met by 0.305 ns at slow in func and hold by 0.053 ns at fast; no pin is over a slew or capacitance limit, and antennas, routing, parasitics, DRC (without the kit's extra rules, as at a release over 10,000 cells, and with them in a run of their own: 862 rules, no marker), LVS, the rtl check on the routed netlist, gatesim, mutants, IR (0.062%) and power (90.2 mW) pass.
Its own checks pass: the four-state reset check, the clock-tree check (clk_jd 2.337 ns insertion at most, flop skew 0.309 ns), the final floorplan check and the scan shift through all eight chains of the final netlist (2,135 shift cycles, no mismatch). `signoff run signoff/camrose_jd.toml --record` on r43's database then gave SIGNOFF PASS with 29 checks passed and wrote the baseline row, runs/signoff.csv. `signoff run ... --release` on the same database gives SIGNOFF PASS with 30 checks passed.

Run r44 is the functional ECO stage of commit 0729df0 on r43's final database, with the ECO revision's final stage, synthesis and sign-off (make signoff-eco, runs/r44_functional_eco_scratch_route.rst, layout picture runs/r44_final.png).
The stage adds 50 cells and rewires one spare gate, moves no cell, reroutes 120 nets and changes none of the 3,183 clock nets, and the keep bits meet setup by 2.025 ns; it routes the changed nets in a scratch session with every clock net held as special wiring, since the detailed router did not treat FIXED clock wires as obstacles (r42b's and r43's first ECO revisions failed routing and lvs on Metal2 shorts at clock wires).
Its sign-off ends SIGNOFF OPEN with 30 checks passed and only the record open (frozen, equiv, rtl, routing, lvs, drc, slack, electrical, antenna, gatesim, mutants and goals among them), with the base's setup and hold figures; its four-state reset check and its scan shift through all eight chains (2,135 shift cycles) pass.
`signoff run signoff/camrose_jd_eco.toml --record` on r44's database then gave SIGNOFF PASS with 30 checks passed and wrote the ECO revision's baseline row.
`signoff run signoff/camrose_jd_eco.toml --release` on the same database gives SIGNOFF PASS with 31 checks passed, the record check (17 of 17 items) among them.

Run r45 is one `make signoff THREADS=8` of the release commit be85e51 from an empty build folder (runs/r45_clean_make_signoff.rst). It built and signed off both revisions again: SIGNOFF PASS with 30 checks passed on the base and 31 on the ECO revision, the record check against r43's and r44's baseline rows among them, with every own check passing. Its synthesized and final netlists and final DEF of each revision are byte-identical to r43's and r44's, and its GDS are identical outside their time stamps. `signoff run ... --release` on each of its revisions gives SIGNOFF PASS (30 and 31 checks passed).

The run before it, r42b (r42's base with the ECO stage of 1c4e463), ended SIGNOFF OPEN with 27 checks passed and setup -0.327 ns and one antenna net open (runs/r42b_eco_rewired_nets.rst); its own checks passed, its hand-off views were built and read back, and its functional ECO revision ended SIGNOFF FAIL on one Metal2 short between a FIXED clock wire and a new ECO net (runs/r42b_functional_eco.rst).

Since run r36e (SIGNOFF OPEN at -1.352 ns of setup with 2 slew and 3 capacitance pins), each change with its cause recorded:

- The lane buffers (fded07b, run r38): every global-placement buffer of lane 0's and lane 3's own nets is moved into its pocket.
- The sequencer's read decode cut (ddd260e, run r40): placed -0.428 ns against -0.741 ns, bench 12 of 12 with assertions on.
- Synthesis flattens combinational units into their parents before mapping (91def65): the write-backs of the result path had been mapped as full barrel shifters although their shift is the constant 30 (run r41's worst path at the global route).
- The ECO stage starts its extraction from placement estimates (91def65), so that its repairs size new nets on an estimated wire: in r41 its buffers sized on wire-load models took setup from -0.222 to -1.000 ns and missed the capacitance limit (fanout64580/X 407.2 fF), and in r38 they failed recovery by 1.024 ns; in r42 the stage costs no setup.
- The ECO stage routes again every net whose wire its repairs changed, not only those whose pins changed (1c4e463, run r42b; r42's hold repair had left two port nets open).
- The testbench's twelve runs take 32.3 s instead of 38.1 s in the sign-off bench check, with the same coverage and mutant result (see Testbench run time).
- The sequencer registers its load and pair steps' read lanes and factor addresses a cycle ahead from the step's own registers, and decodes the last symbol's acceptance after the phase case (h32-sequencer, merged as d4d59b8, runs/h32_sequencer_read_ahead.rst), with every read, write and symbol in the same cycle (bench 12 of 12 with the golden trace and assertions on): r43 placed at -0.087 ns and globally routed at -0.137 ns, against r42's -0.465 and -0.559 ns.
- The functional ECO stage routes its changed nets in a scratch session in which every clock net is held as special wiring, patches included, with every other net's guides, and splices the new wiring back; its new cells are legalized away from clock wires over their pins (d420cc7, 0729df0, run r44 and its trials r44a to r44e). r42b's and r43's first ECO revisions had failed routing and lvs on Metal2 shorts at FIXED clock wires.

Release 1.0's targets, with r43's figures:

| target | limit | measured | run | state |
|---|---|---|---|---|
| slot cycles, worst slot, sym_ready high | 60,000 | 56,712 | r43 sign-off goals (bench_slot_cycles) | met |
| testbench runs on RTL | all pass, under 40 s together | 12 of 12 runs; 32.3 s of simulation in the sign-off bench check beside other jobs (38.1 s at fb37047); r43's bench check passed with no note of run time | sign-off bench checks of r43 and of the commit after fb37047 | met |
| cycle-exact issue loop against the plain RTL (commit 97aafe6) | every read and symbol, with cycle stamps | match | workload run against the golden trace (make bench, 12 of 12, at d4d59b8) | met |
| clk_jd setup at slow, placed, ideal clocks | WNS at least -0.365 ns (5% of 7.299 ns) | -0.087 ns, TNS -3.1 ns | r43 | met with the fitted RC |
| setup, every mode and corner, routed | 0 | +0.305 ns at slow in func, worst lane 0's delay_word_select[1] into g_register[6].stored[23] (r42b: -0.327 ns) | r43 sign-off slack check (39 of 39 items) | met |
| hold, recovery and removal, every mode and corner | 0 | hold +0.053 ns at fast, recovery and removal +0.87 ns or more | r43 sign-off slack check | met |
| slew, capacitance, fanout | Liberty and SDC limits | none over in either mode at any corner (19 of 19 items) | r43 sign-off electrical check | met |
| clock insertion delay | 3.0 ns | clk_jd 2.337 ns at slow, clk_ctl 0.987 ns; clk_jd flops 2.029 to 2.337 ns (skew 0.309 ns), the SRAMs ahead of the flops' mean by design; clk_ctl flop skew 0.089 ns | scripts/check_clock_tree.tcl on r43's sign-off slow SPEF | met |
| clock-pin slew at typical | 150 ps | every clock pin within the limit in both modes (16 items) | r43 sign-off clocks check | met |
| synthesized cells | about 31,000 (statement of work); the lock's planned size 62,000 is a ceiling that the size check allows 1.5 times | 80,152 cells | r43 sign-off size check | planned size corrected to about 81,000 (r04) |
| core outline | about 1.6:1 at 52% | 2,869.44 x 1,795.50 um (1.60:1) at 51.9% | r12 | fixed |
| global-route overflow | 0 | 0 | r43 | met |
| detailed-route violations | 0 | 0 after the route stage (8.43 m, 1,947 s at 8 threads) and after the ECO stage | r43 | met by the router |
| routing check | clean | clean (6 of 6 items) | r43 sign-off routing check | met |
| antennas | clean | clean (1 of 1 items) | r43 sign-off antenna check | met |
| LVS | clean | clean (11 of 11 items; the kit's SRAMs are black boxes) | r43 sign-off lvs check | met |
| DRC | clean | clean without the kit's extra rules, as at a release over 10,000 cells (3 of 3 items, 590 rules), and clean with them (862 rules, 3,818 s); density not checked, the kit's SRAMs not checked inside | r43 sign-off drc check; the recipe of make signoff-extra-rules on r43's GDS | met |
| static IR drop | 3% per rail | 0.062% (0.74 mV on VDD), 0.040% on VSS, fed at the 48 TopMetal1 pin shapes of each net, with no package or pad model | r43 sign-off ir check | met as the command measures it |
| gate simulation, synthesized and routed netlists | all runs pass | 24 of 24 items | r43 sign-off gatesim check | met |
| equivalence, synthesized to routed netlist | proved | 6 of 6 items | r43 sign-off equiv check | met |
| equivalence, RTL to routed netlist | proved | passes (7 of 7 items; 33 of 43,517 compare points on 20,000 random cycles, all in the sequencer; scan_en and test_mode at 0) | r43 sign-off rtl check | met |
| clock-domain crossings | every crossing listed with its structure | 8 of 8 items | r43 sign-off crossings check | met |
| coverage | 90% lines and branches | 99.17% and 98.07% (h32 build of 86cdfda); passes in r43 (3 of 3 items) | r43 sign-off coverage check | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control; survivors 13 and 98 | r43 sign-off mutants check | met |
| power, workload run at typical | reported | 90.2 mW | r43 sign-off power check | reported |
| CI time | 20 minutes aimed at | 711 s on a clean clone here with an empty HOME at commit f27f0c9, beside a sign-off and a flow run (499 s at b30f9e8 with no other run beside it) | .ci/run | met on this machine |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, baseline row written (--record run on r43's database); make signoff's own run: SIGNOFF OPEN with only the record open, before the row existed; r45, one make signoff of the release commit from an empty build folder: SIGNOFF PASS with 30 passed (31 on the ECO revision), the record check among them, and --release SIGNOFF PASS on each | r43, r45 | met |
| functional ECO | proved and signed off | on r43's base: 50 new cells and one spare gate, 0 moved, 120 nets rerouted, 0 of 3,183 clock nets changed, keep term +2.025 ns; sign-off SIGNOFF OPEN with 30 passed and only the record open (frozen 9 of 9, equiv, rtl, routing, lvs, drc among them), then SIGNOFF PASS with 30 passed in the --record run, which wrote the baseline row; r42b's and r43's first ECO revisions failed routing and lvs on Metal2 shorts at FIXED clock wires | r44 | met |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, OpenROAD-flow-scripts' KLayout utilities under `$FLOW_HOME`, the IHP SG13G2 kit under `$PDK_ROOT` and Python 3.

The test command, which CI runs through `.ci/run`, is:

    make check

It runs `signoff run signoff/camrose_jd.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement, scan stitching and the spare set (synthesis, floorplan, power grid, global placement, scan), then `signoff run --early` on that database, `scripts/check_floorplan.py`, which holds it to the floorplan and scan targets, `scripts/check_reset_x.sh`, a four-state simulation of the synthesized netlist in which no control output may be unknown after reset, and the reply hold-off proof (`make check-reply-holdoff`, a few seconds).
On a clean clone here with an empty HOME it passed in 912 s at commit ceeb0dd with no other run beside it; its bench check took 55 s of simulation there, and mutants 406 s (1,134 s at 4dc85f7 beside a DRC run of four KLayout processes, with 60 s and 522 s). At 337b09d, with 3b96766's longer sweep_status, it passed in 645 s at nice 19 beside r53's flow run in placement, with 48 s and 418 s, and at 2ca2e33, with the START trials in sweep_status, in 478 s at nice 19 beside r54's flow run, with 44 s and 314 s, and at f59b9e0, with the reply hold-off proof, in 596 s at nice 19 beside the kit's extra DRC rules, with 54 s and 346 s.

`make signoff` (sign-off cores: SIGNOFF_JOBS, default 10) builds the design through placement with setup repair (`place`), the clock tree (`cts`), repair at both corners (`repair`), global route with the diodes at the SRAMs, antennas and fill (`grt`), detailed route (`route`), an ECO on the routed database (`eco`), a route again of any net whose extracted wire leaves a pin unreached (`opens`), a hold repair on that routed and extracted database (`hold`, the ECO stage's script without setup repair and repair_design) and the final database, netlist and GDS (`final`), then runs `signoff run signoff/camrose_jd.toml` in both modes and the own checks below.
The global route must end without overflow; it runs up to TopMetal1 with no capacity there, since this OpenROAD's global router treats Metal5 over the macros as blocked while Metal5 is its top layer, and the detailed router stops at Metal5. The ECO stage repairs hold, slew and capacitance on the flow's extraction scaled to the sign-off corners, with placement estimates for the nets that it adds, and reroutes only the nets whose cells, pins or wires it changed (finding DR21).
Every stage reads flow/layer_rc.tcl, the per-layer resistance and capacitance that `scripts/derive_layer_rc.tcl` fitted on run r17 pass D's routed database, and the final stage scales its extraction to the sign-off command's corner factors.

Own checks, for the targets that the sign-off command does not measure:

- `make check-scan-shift` shifts a pattern through all eight chains in Icarus (placed netlist by default, `SCAN_SHIFT_ODB` for another).
- `make check-reset-x`, the four-state reset simulation above.
- `make check-reply-holdoff` proves (SymbiYosys, PDR) that jd_command's reply hold-off never gates a command when rst_jd_n lasts the specified four clk_ctl edges, with the datapath cut away and every other input free, and covers a command offered after a release.
- `make check-clock-tree` measures the insertion delay and skew of each clock at the slow corner, the skew among flops apart from the SRAMs and the SRAMs' lead, and fails over 3.0 ns of insertion.
- `make check-antenna-strict` runs the kit's antenna deck on the final GDS with a diode or driver counted only from the metal that joins it, from a run-time copy of the deck, and fails on a marker over 1.1 times its limit; `make check-antenna-cases` (in `make check`) shows it failing on a layout made to fail. The deck takes about 40 minutes on the block.
- `make check-floorplan` and `make check-floorplan-final` hold the placed and the routed database to utilization, keep-outs, macro places, orientations and pin sides, bank straps, pin edges, scan chains and routing layers.

Other targets: `make bench`, `make units`, `make cases`, `make groute` (global route of the placed design and the congestion map), `make eco-rtl`, `make bench-eco` and `make synth-eco` (the functional ECO revision, built from rtl/ with eco/keep_12db.patch applied to a copy), and `make handoff` (GDS, abstract LEF, Liberty models at slow, typical and fast, netlist, SPEF of each corner and SDC of each mode from a routed database).
`make` keeps each stage's database under build/camrose_jd and redoes a stage when the content of its inputs changes.
A clean `make signoff` of 28fcfdd's design took about 3 h 28 min to the base's GDS and about 6 h 04 min in all on this machine (r51, 8 threads), `make final THREADS=12` of d6c9ae2 2 h 10 min (r53) and of 6df5431 1 h 17 min (r54), and the two sign-offs by hand after it 27 and 26 minutes in r54, and release 1.0's took 2 h 15 min in all on r45's machine, so it is started with six hours in hand; a stop leaves the finished stages in the build folder, and the same command resumes from them. It ends with `make manifest`, which writes build/camrose_jd/manifest.txt, the size and sha256 of every stage output of both revisions; runs/r54_manifest.txt is main's (r54), runs/r53_manifest.txt r53's, runs/r51_manifest.txt that of 28fcfdd's design (r51) and runs/r45_manifest.txt release 1.0's.

### Testbench run time

The sign-off command asks for all bench runs together under 40 s, because gatesim and mutants repeat them.
The table gives each run's simulated clk_jd cycles and Verilator wall time in the sign-off bench check, before dcd3668 (`signoff run ... --only bench,coverage -j 2`, load average 12 to 13) and at dcd3668 (`signoff run ... --only lock,design,bench,coverage,mutants -j 4` beside a flow run at 8 threads), so the times carry 20% of noise or more and the cycles are exact.
dcd3668 plays a two-code slot in sweep_status for every rst_jd_n from three cycles before its last symbol to past the DONE interrupt, and after the sweeps both resets alone after a slot's end and STATUS reads into rst_jd_n (Camrose-JD interface, Resets).
Coverage at dcd3668 is 99.33% of lines and 98.27% of branches.

| run | clk_jd cycles, before | clk_jd cycles, dcd3668 | s, before | s, dcd3668 |
|---|---|---|---|---|
| workload | 230,277 | 230,277 | 7.8 | 9.5 |
| codes | 112,946 | 112,946 | 3.5 | 4.1 |
| pivots | 153,294 | 153,294 | 5.1 | 6.1 |
| moved_column | 66,404 | 66,404 | 2.2 | 2.4 |
| stalls, seed 1 | 40,726 | 40,726 | 1.4 | 1.6 |
| registers | 35,423 | 35,423 | 1.4 | 1.4 |
| reset_jd | 57,145 | 57,145 | 2.0 | 2.1 |
| reset_ctl | 48,590 | 48,590 | 1.9 | 1.8 |
| reset_both, seed 1 | 39,040 | 39,040 | 2.1 | 1.2 |
| sweep_start | 41,365 | 41,365 | 1.3 | 1.4 |
| sweep_response | 16,060 | 16,060 | 1.0 | 0.8 |
| sweep_status | 59,493 | 171,976 | 2.5 | 6.6 |
| all runs | 900,763 | 1,013,246 | 32.3 | 39.1 |

At 3b96766 sweep_status also releases rst_ctl_n over the clk_jd cycles before the two-code slot's last symbol (Camrose-JD design review, R3) and takes 336,772 cycles, so the twelve runs take 1,178,042. In the sign-off bench check they took 52.2 s in all at 3b96766 (`signoff run ... --only lock,design,bench,coverage,mutants -j 3` beside a flow run at 12 threads) and 64 s in r52's first base sign-off at -j 10.
At 2ca2e33 sweep_status also writes START at a rst_ctl_n release 20 to 110 ns before the two-code slot's last symbol and cuts it with a second rst_ctl_n (16 trials, each with a new slot where the START takes effect), and takes 648,345 cycles, so the twelve runs take 1,489,615. They took 41 s in r54's base sign-off at -j 10 and 36.4 s in its ECO revision's at -j 12, and sweep_status alone takes about 15 s in make bench.

The simulation runs at about 28,000 clk_jd cycles a second in the sign-off check on this machine (900,763 cycles in 32.3 s), whether the datapath is busy or idle, with three evaluations a cycle (both clk_jd edges and one clk_ctl edge on average).
A profile of the sign-off check's own build (perf, run reset_ctl) puts 57% of the time in Verilator's active region, where the clock gates' latches, the gated clocks and the logic of their enables are evaluated at every clock edge, 30% in the registers and the logic behind them, 6% in trigger evaluation and about 1% in the testbench's own processes.
The sign-off check simulates the kit's clock gate from its Liberty function and allows its own models only for delay lines, oscillators and the project's own cells, so the clock gate keeps that model in its runs.
`make bench` compiles a functional view of the same cell (tb/clock_gate_cell.v) instead of the kit's table primitive, which takes 45% off its run time (reset_ctl in 3.1 s instead of 5.6 s), and -O1, which shortens its build from about 150 s to 115 s.

Most directed cases give responses to three to eight codes and take 11,600 to 19,900 cycles a slot.
noise_dead has seven responses at a chip SNR of 8 dB, where its dead code's noise-enhanced power still ends 18 dB above the strongest live code, as the ECO revision's P_max rule needs.
drop_middle, base_wrap, noise_below and noise_above have four responses each, and reset_both draws its reset points over drop_middle's shorter computation.
The codes run takes its drop at the last code from out_saturate, whose noise-only code is code 15, and the pivots run takes its exactly zero responses from the twelve codes of weak_45db that have none, so drop_last and zero_response are not played.
In sweep_status the watch for the DONE interrupt ends when the reset is asserted, since a later interrupt never counts as delivered.
The two-code slot of sweep_status (codes 0 and 7, one path, 30 dB, THRESHOLD 0) is built in the testbench, which predicts its status word (0x00810022) and its symbols' codes but not their data, so the data of that slot alone is not compared.
death_backward has seven responses at a chip SNR of 0 dB, and its THRESHOLD and symbol powers place each active code within 0.1 dB of its keep boundary, so that every misread of B or B' that moves G, which with few codes moves it by 0.8 dB at most, still flips a keep bit.
Like the full-load case that it replaces, it fails on the RTL before the DR23 fix (114ed03's parent) at its first symbol, while drop_first passes there.
The workload's four slots at full load take 230,000 cycles and stay as they are, because they measure the slot time and give the activity for power.
Two cases stay at full load because their behaviour needs it, which together take about 97,000 more cycles: death_last_row, whose code must pass the floor between the last two forward rows, which with fewer than 16 responses converge to within 0.01 dB of each other, and m_max, which fills 245 words of each factor bank and is the only played slot that keeps all 16 codes.

## Open items

Status crossing at resets (58da164, dcd3668, 5f1ef08, 3b96766, 10a7ba9, 2ca2e33):

- The end of a slot is held by two flops, one cleared by each synchronized reset. The one that rst_jd_n does not clear takes ending from the sequencer, which rst_jd_n clears asynchronously, so a reset that asserts just before a clk_jd edge can leave that flop metastable at that edge. Either value is an allowed outcome there, since the end and the reset meet in one cycle, and the flop is read only by the status sent after the release, at least eight clk_jd cycles later. The sign-off command does not judge reset-domain crossings, and the testbench's zero-delay runs cannot show this case.
- A slot that ended before a rst_jd_n may be reported DONE and ABORTED together (r50's RTL does so for a reset in the cycles before its end status reaches clk_ctl), as Camrose-JD interface allows; after such a reset SURVIVORS, KEEP, UNSETTLED and SLOT_CYCLES are not defined.
- The two-code slot of sweep_status has its symbols' data unchecked, since the testbench does not predict it.
- The release sweep of rst_ctl_n (3b96766) covers every whole clk_jd cycle from 6 to 12 before the last symbol in one series, but quarter steps only near the offset at which the end moves from the first status after the release to a later one (7 offsets, four clk_ctl leads), so not every phase of clk_ctl is swept. Which trial's status left in the cycle after the end is inferred from IRQ_STATUS.DONE between neighbouring offsets, since the ports do not show it: at seed 1, 4 of 14 trials. The inference holds at the nominal clock periods, at which the two clocks nearly repeat every 65 clk_ctl cycles. A rst_jd_n in that cycle is not checked, because SLOT_CYCLES is not defined after it.
- The START trials of sweep_status (2ca2e33) give each first-release lead one second-assertion delay and one clk_ctl phase (16 trials). The old RTL fails between about 44 and 77 ns before the last symbol, and only the window's ends, about 44 to 48 and 71 to 77 ns, depend on the clk_ctl phase, so a single trial there can miss; a 530-trial sweep with the phase uncontrolled, run once while the test was written, failed only inside that window on the old RTL and passed on the mend (309 trials starting a slot). The 70 ns delay is played only outside the window. A START whose slot begins more than about 1,000 clk_jd cycles after the second release would be taken as one with no effect. SURVIVORS, KEEP and IRQ_STATUS during the new slot, and the cut write's own completion, are not checked.
- While an accepted START waits for the previous slot's end to be sent after rst_ctl_n, STATUS can read the previous slot's end (BUSY 0, DONE 1) until the new slot's start status arrives; the trials allow it within the status lag from the second release and the new slot's first chip read.

Layout of the diodes at the SRAMs (r55):

- r55a (908666a) put 1,448 diodes at the SRAMs in its grt stage and 2 in its ECO stage; its base sign-off failed on hold alone (-0.0125 ns at fast, FAC0's A_DIN[17] from its port register, 5 endpoints), where the ECO stage had read +0.025 ns on placement estimates. r55b's hold stage ran repair_design, which counts an antenna diode as fanout where the sign-off counts it as capacitance, split place70033's loads behind an sg13g2_buf_1 and left setup at -0.957 ns; it was not signed off. r55c's hold stage repairs hold alone (41 cells, 99 nets rerouted, no clock net changed).
- r55c's ECO stage ran with 908666a's flow/eco.tcl, which 525231d and 00857e0 changed only in ways that leave that stage's defaults as they ran; the hold and final stages ran with `make final -o` on the kept 12_eco.odb and 13_opens.odb. A `make` of main now redoes the ECO stage, since its input changed, so no single `make signoff` of main has run.
- A diode or driver counts as beside a pin within 50 um: at 40 um, 8 pins in front of CB1 and RSP0 stood 40 to 46 um off, since the rows there are full. A driver counts because the deck reads its diffusion as a diode's. Whether 50 um is close enough is judged only by the strict antenna check.
- The resizer counts a diode as fanout: three nets of r55a (two clock tree nets and place70033's) carry nine loads with a diode, which the flow's own reports list as fanout misses and the sign-off's electrical check passes with the note that antenna diodes count as capacitance.
- The base sign-off's bench check took 68 s, beside the functional ECO stage and a base ECO stage that `make check-antenna-strict` started by mistake (a make target whose GDS prerequisite was older than the changed ECO script; it was stopped before it wrote anything but its scratch files). The strict check was then run by its script, which rebuilds nothing.
- Not run on r55c: --release on either revision, the hand-off views and the kit's extra DRC rules. The own checks were run by their scripts, since their make targets would rebuild the ECO stage.
- The strict check's 24 standing markers (three nets, two gates each, Metal4 to TopMetal2, at (404, 1532), (1506, 353) and (1877, 1162) um) were not traced to their net names.

Layout of the mend at a slot's start (r54), and of the status word's mend before it (r52, r53):

- Setup is met by +0.233 ns at sign-off in both revisions (r53 +0.098 ns, r50 +0.309 ns). The worst path is the sequencer's term[1] into FAC3's port address[6], as in r42b. r53's worst path, the input sym_ready into the sequencer's phase[2] through symbol_last, whose port budget is taken from the tree's latency at the port register, is no longer the worst, though nothing was changed for it; the flow's own extraction reads r54 at +0.074 ns at the final stage.
- The clk_jd flops spread 0.757 ns on r54's sign-off SPEF (r53 0.638 ns, release 1.0 0.309 ns), the output stage's 0.4 ns of useful skew included. The earliest flops are the result path's tag fields behind g_tag[8]'s clock gate, whose 79 flops spread 0.637 ns among themselves (the own check's report); no limit holds the spread, and why that group spreads so was not read.
- The opens stage (d6c9ae2) routes again any net whose extracted wire leaves a pin unreached, after r52's detailed route had left spare_low, the spares' 315-pin tie net, with six pins apart and no marker from the router. Why the router left it so was not read. The stage found that net in r52 and r53 and none in r54, and fails on an open or changed clock net, on antennas left, and on any net still open after its route.
- The kit's extra DRC rules pass on r54's base GDS (`make signoff-extra-rules SIGNOFF_JOBS=6`: 862 rules, no marker, 4,024 s); they pass on the ECO revision's GDS as well (the same recipe by hand with signoff/camrose_jd_eco.toml: 862 rules, no marker, 4,598 s). Density and the kit's SRAMs inside are not checked.
- Not run on r54's databases: a single `make signoff`. r54 is `make final` with both sign-offs by hand with `--record`; a `make signoff` now compares against the rows that r54 wrote.
- r52's build folder was lost with its machine, so its figures stand only in its record.

Release 1.1, deferred (figures from r54's base sign-off, and from r50's and r48c's, runs/r48_release_1_1_trial.rst, where named):

- Its goals are out of both sign-off configurations while it is deferred (f3e35eb). Against them r54's base reads: power at most 81.2 mW (72.460 mW, met), cell area at most release 1.0's 1,936,590 um2 (1,971,877 um2, 1.8% over; r53 1.6%, r50 1.3%, r48c 2.2% over), setup at least +0.146 ns at slow (+0.233 ns, met; r53 +0.098 ns) and hold met (+0.051 ns). The ECO revision's area goal (at most 1,937,100 um2) is missed the same way (1,972,389 um2 in r54's ECO sign-off). The area is over because the data slew target's buffers in the place stage (7,014 in r48, 6,840 in r50) outweigh the 8,300 shared ties, and the ECO stage's power recovery, which would downsize, is off (below). A looser target (1.263 ns) saved only about 2,200 of those buffers in a placement trial of r50's RTL, with global placement 2.2 ns worse.
- rtl check: 9 registers of the RTL behind the new clock gates are tied to constants by synthesis and hold X in the RTL until their first load; both configurations list them under [[retimed]], and the rtl check then passes (7 of 7 items), though not as a full proof: 238 of 43,534 compare points rest on 20,000 random cycles in r54.
- DRC at the SRAM joints: r48c had NBL.c, NBL.d and NW.b1 at its 0.96 um joints; with the joints at 3.36 um (f27f0c9) r50's base sign-off drc check passes (3 of 3 items, without the kit's extra rules and density, the SRAMs not checked inside), and so does the ECO revision's, so this is closed.
- Mutants: 27 of 30 caught and 18 of 20 in control in r54 (r53 28 and 18; release 1.0 29 and 19). 98 ('resume == STEP_ROW_START' inverted in the sequencer's context_written, which opens a new clock gate) and 23 (a constant bit of previous_table, proved equivalent in release 1.0) survive, beside 13 and 99, and have no better test yet. 8 (jd_command's reply_delay[1] stuck at 1), new in the draw since 10a7ba9's change, would take a command one clk_jd cycle earlier after rst_jd_n. `make check-reply-holdoff` proves that no command is offered while the hold-off lasts, whenever rst_jd_n lasts at least four clk_ctl edges as specified, at any clock rates and with rst_ctl_n free, so no run of the testbench can show the mutant; the command receiver's acknowledge leaves rst_jd_n high, and the register file sends no command until it has seen clk_jd leave reset. With a reset of one clk_ctl edge the same check fails at step 6 (bounded run, by hand), and with two or three edges a bounded run of 60 steps passes. The sign-off command's own equivalence step does not prove it, so it stays a survivor in the draw.
- Lane buffers: closed in r54. Since 6df5431 the repair stage moves the buffers that its repairs put on a lane's nets into that lane's pocket, as the place stage does (trial h54, runs/h54_repair_lane_step.rst), and r54's final floorplan check finds none outside either pocket (1,735 and 1,865 inside). r53's had failed on wire80090, an sg13g2_buf_8 that the repair stage's repair_design put west of FAC2 on a lane 3 net; r48c had one outside lane 0's pocket (place59573).
- No power breakdown of r48c, r50, r53 or r54 is made, so the saving is not split among its causes.

Release 1.0:

- Setup: met by 0.305 ns in r43 after the sequencer's read-ahead; r42b missed by 0.327 ns on the sequencer's term into a factor port's address, through an sg13g2_o21ai_1 on 74 fF of wire that the flow's repair did not upsize, and with the port's capture clock 0.31 ns ahead of term's. The output stage's right_shift into entry (about 30 cells) was the worst path at r43's global route, and sym_ready still reaches the sequencer's phase and result registers through symbol_last without a register.
- The base revision's ECO stage routes its touched nets in the scratch session with every clock net held as special wiring, as the functional ECO stage does, and fails on any changed clock net; its setup repair is on again, to a 0.2 ns margin (both since 344958e). Since 9022ec0 a clock net that the detailed route leaves over the antenna ratio gets its diode and is routed again in the scratch session, and is reported as a changed clock net: in r50, clk_jd_tree_3_2212_out (Metal4 ratio 214.30 at a pad buffer's input). Since 3b6c4a9 new cells with a pin under a clock wire get up to eight rounds of legalization, where r50's 90 hold buffers needed four. On r45's routed database it changed 0 of 3,183 clock nets, where release 1.0's stage changed 20, every scratch route ended with no violation, and it read +0.190 ns setup at slow and +0.030 ns hold at fast in 1,910 s, against 1,057 s. Why r36's route stopped converging was not read from its markers; with the clock nets held the routes converged in every run. It ran in r50's `make final` (567 cells added, 1,356 nets rerouted, 1 of 3,331 clock nets changed, that net being the antenna diode's); r48c had used release 1.0's stage and changed 54 of 3,252 clock nets.
- Power recovery in that stage (a sizing loop that keeps 0.3 ns of setup through every downsized cell, skips every cell with a pin on a clock net and every cell that the repairs added) is off: on r45's routed database 1,125 downsized buffers (18,846 um2) left setup at -0.176 ns after the route, since the downsized cells' nets were routed again longer than the extraction that the tries read. Only the removal of buffers without a load runs.
- Antenna: r42 and r42b left net60047 over the rule at fanout60042/A (ratio 227.8 against 200 on Metal2) after two diodes beside the pin, whose connections did not reach the Metal2 piece; r43 has no antenna violation, and both ECO stages now stop on one that their repair leaves (after release 1.0). The kit's antenna deck read strictly (a diode or driver counts only from the metal that joins it) found four SRAM address nets over the limit in r54's GDS; since 908666a the flow puts diodes at the SRAMs and `make check-antenna-strict` runs that reading (Layout of the diodes at the SRAMs, above).
- The functional ECO's scratch route (r44) holds the clock nets as special boxes written from odb's path iterator and from the wire encoding's rectangle patches, which it decodes itself; a wire step that neither reads would be missing from the held shapes without an error, as the patches were in r44e. Its check for new cells' pins under clock wires reads pin bounding boxes with a 0.2 um margin, which is conservative, and it moved 8 of the 50 cells (12.6 um at most). Each scratch route writes and reads the whole design as DEF; r44's stage took 757 s in all.
- The kit's extra DRC rules pass on the base revision's GDS (r43: 862 rules, no marker, 3,818 s at -j 4, the recipe of make signoff-extra-rules run by hand). On the ECO revision's GDS (r44) they pass as well (no marker, 3,940 s at -j 4), in a second run, after the first was ended by the out-of-memory killer beside the ECO revision's --release run. Density and the kit's SRAMs inside are not checked in either. On r50's base GDS they pass (862 rules, no marker, 9,962 s at -j 4, beside the CI run and part of the ECO revision's run); the ECO revision's run of them was stopped unfinished after 90 minutes, with four of its six extra parts ended without a marker, because it could not end within the session.
- Clock tree: the flops spread 0.309 ns on r43's sign-off SPEF (2.029 to 2.337 ns) against about 0.3 ns aimed at; the tree is balanced on placement parasitics, and the routed spread between branches reached 0.31 ns on single paths (r42b).
- Metal5 over the inner banks: with the derate at 0.05, run r26's detailed route converged slowly, with all its late violations Metal5 shorts over the edges of FAC1 and FAC2, but ended clean; r42 routed clean in 1,607 s.
- The bank grid of r31: the sign-off ir check passes on it (0.062% worst rail in r43); OpenROAD's own estimate at default activity read 6.12% on r24's database, and no package or pad model is in either figure.
- The lane buffers are moved into the pockets by a geometric step; since ce38a2f the floorplan check fails on any lane buffer outside its pocket (none in r45).
- The global placer of this OpenROAD reads a macro's pins as if the macro were unturned (r21), so the flow hands each macro pin's net to a fixed proxy cell during global placement.
- Measured on r45 (runs/r45_floorplan_review.rst): FR2 answered (123 nets cross the north gap against 237 usable tracks), FR11 met (no net over 200 um beyond its pins' box), FR8 open (TopMetal1 13.13% against the kit's 25%, no fill made; the chip must fill it, doc/integration.rst), FR9 found 101 M1.b markers at each of the four abutting SRAM joints of release 1.0, which the sign-off drc check, blind inside the kit's SRAMs, passed; the flow placed the pairs 0.96 um apart from ce38a2f and 3.36 um apart since f27f0c9, and r50's sign-off drc checks pass at the 3.36 um joints in both revisions, the kit's SRAMs again not checked inside. FR1, FR3, FR7 and FR10 are fixed and FR4 to FR6 answered (doc/design_review.rst).
- The testbench's runs took 39.1 s of simulation in the sign-off bench check at dcd3668 beside a flow run, 56.0 s and 60.7 s in r50's two full sign-offs beside their other checks at -j 12, and 52 s and 59 s in r51's at -j 10, where the command notes that over 40 s makes gatesim and mutants slow (both passed): the restored sweep_status plays eleven slots of about 10,800 cycles with symbols (1,013,246 cycles in all, against 900,763 before). The --release runs read 51 s and 60 s, and the clean-clone CI runs 60 s at 4dc85f7 (mutants 522 s of its 1,134 s, beside a DRC run) and 55 s at ceeb0dd (mutants 406 s of its 912 s, alone), so CI is within 288 s of the 20 minutes aimed at when it runs alone. The workload, death_last_row and m_max keep their full load and take 327,000 of the 1,013,000 cycles (see Testbench run time). death_backward now sits 0.01 dB from its keep boundaries, so a legitimate change to the arithmetic will need the case generated again.
- Mutant survivors (numbered 98 and 13 in r43's and r44's sign-off, 99 and 13 before): 98 (the result path's tile starts at any capture step, rtl/jd_result.sv's capture_step == 4'd7 stuck at 1) writes an unfinished copy of a tile's first word that the original then overwrites before any read; a module-level proof shows it differs only in those writes, and a whole-design proof did not converge, so it stays a survivor. 13 (a lane register group's clock gate inverted) cannot show in zero-delay simulation.
- The DR29 fix masks the moved column in the noise phase; the copy stays in the factor memory, and the M = 2 form of the death is not covered by a case.
- On the channel of two equal paths 15 chips apart, the settled factor at five rows understates the noise by 3.6 dB (doc/model_results.rst); STATUS.UNSETTLED reports it.
- The flow's own extraction includes via resistance (about 20 ohm a via in the fit).
- Release 1.0 carries 73 placement buffers without a load (sg13g2_buf_1, on SRAM address and data nets), which no sign-off check flags: global placement hands each macro pin's net to a proxy cell, the timing-driven placer buffered 73 of those nets, and the pins were handed back to their first nets. Since ce38a2f each pin takes the net its proxy holds and gplace and final stop on any cell without a load (r48: 378 pins behind their placement buffers, none without a load). r46 had found this hand-back to cost setup at sign-off (+0.144 ns against +0.305 ns) through weak sg13g2_buf_1 placement buffers at up to 0.94 ns slew, which the data slew target of 0.6408 ns in gplace, place and repair now repairs; that target cost 7,014 buffers in r48's place stage. The hand-off views' flat timing read +0.184 ns at slow on r43 against the sign-off's +0.305 ns, because the flow and the models read the kit's standard-cell Liberty (revision 0.1.4) and the sign-off command the OpenROAD platform's copy (revision 0.1.3); with that copy the same views give +0.305 ns (doc/integration.rst, Hand-off views). bb_addr's registers stood 786 to 940 um from their pins in r45, with up to 197 fF of wire inside the block on their nets (r43); since ce38a2f they are moved to their pins after global placement.
- Repeated code in the flow: of the 9 pairs that `duplicates` listed in flow/ at release 1.0, the ECO stages' held-box loop, splice encoder, snapshots and routes, the corner loading and extraction, and the place stage's buffer nets are folded into procs, and the corner Liberty lists into one function; the one pair left is a run of settings lines of the same shape in flow/settings.mk, which name different settings.
- Sign-off runs go one at a time: four OpenROAD sessions of about 9.5 GB each beside the sign-off command (9.1 GB resident) did not fit in 48 GB (r35), nor did the extra DRC rules' four KLayout processes (about 7 GB each) beside a sign-off (r44).
