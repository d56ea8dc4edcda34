# Camrose-JD

Camrose-JD is the joint-detection active-code detector of a TD-SCDMA handset modem.
For each downlink timeslot it equalizes up to 16 candidate codes (SF 16, 16-chip channel window) over both 352-chip data fields by zero forcing, drops every code whose output power is too weak against its own output noise, and equalizes the surviving codes again.
It is one flat block in IHP SG13G2 at 137 MHz with four complex multiply-accumulate lanes and 12 single-port SRAMs.
The specification is doc/specification.rst, the port and register behaviour doc/interface.rst, and the chip integration notes doc/integration.rst.

![routed layout](runs/r12_routed.png)

The picture is the routed design of run r12 pass A (runs/r12_release_pass.rst): macro rows A (COR0, RSP0, COR1) and E (CB0, RSP1, CB1) on the north and south edges, SOL and FAC rows back to back above the spine with channel N (160 um) between them and row A, FAC2 and FAC3 below the spine, corridors at mid-width; the logic area is filled with cells and filler.

## Status

The design is not signed off.
The RTL is frozen at commit 32589c5 (rtl/ unchanged since), and the outline is fixed from commit 47078a6 on: core 2,869.44 x 1,795.50 um, die 2,889.60 x 1,818.18 um, from the frozen netlist's 1.645 mm2 of cells at 52% with the macros.
Run r12 pass A ran `make signoff` in a clean clone of commit 47078a6 with an empty build folder; it routed with no violations and stopped at the GDS write (a Makefile fault, fixed in commit b79584f), its GDS was streamed by hand with the same commands, and the sign-off command ran on it in both modes.
Each row names the run that gave its figure; each run's record is in runs/.
The table's figures come from commits 47078a6 (layout) and b79584f (sign-off sources, equal to 47078a6 in RTL, testbench and constraints), except where a row says otherwise.

| target | limit | measured | run | state |
|---|---|---|---|---|
| slot cycles, worst slot, sym_ready high | 60,000 | 56,712 | r12 (sign-off bench check) | met |
| testbench runs on RTL | all pass | 11 of 11 (15 items) | r12 sign-off; again on commit 9f5e9ce's bench | met |
| cycle-exact issue loop against the plain RTL (commit 97aafe6) | every read and symbol, with cycle stamps | match | r10 (workload run, golden trace, commit 32589c5) | met |
| clk_jd setup at slow, placed, ideal clocks | WNS at least -0.365 ns (5% of 7.299 ns) | -0.588 ns, TNS -88.4 ns | r12 | open |
| setup and hold, every mode and corner, routed | 0 | setup -6.124 ns at slow (1,908 endpoints), -0.284 ns at typical; hold -1.342 ns at slow | r12 pass A, sign-off slack check | open |
| slew, capacitance | Liberty and SDC limits | 286 slew and 167 capacitance misses at slow | r12 pass A, sign-off electrical check | open |
| clock insertion delay | 3.0 ns | clk_jd 4.462 ns routed | r12 pass A, `make check-clock-tree` on the sign-off SPEF | open |
| clock-pin slew at typical | 150 ps | 301 ps on 24 pins | r12 pass A, sign-off clocks check | open |
| synthesized cells | about 31,000 (statement of work), 93,000 logic cells (size check) | 79,100 in the synthesis report, of which 4,760 buffers; 74,259 without buffers and ties in the sign-off size check | r10 and r12 (same netlist), r12 pass A size check | planned size corrected to about 81,000 (r04) |
| core outline | about 1.6:1 at 52% | 2,869.44 x 1,795.50 um (1.60:1) at 51.9% | r12 | fixed |
| global-route overflow | 0 | 0 | r12 pass A | met |
| detailed-route violations | 0 | 0 | r12 pass A, router and sign-off routing check | met |
| antennas | clean | 65 nets | r12 pass A, sign-off antenna check | open |
| LVS | clean | clean | r12 pass A, sign-off lvs check | met |
| DRC | clean | clean (3 of 3 items; density not checked, the kit's SRAMs not checked inside) | r12 pass A, sign-off drc check | met |
| static IR drop | 3% per rail | 0.060% VDD, 0.083% VSS, fed at every TopMetal1 pin shape, with no package or pad model | r12 pass A, sign-off ir check | met as the command measures it |
| gate simulation, synthesized and routed netlists | all runs pass | 22 of 22 items | r12 pass A, sign-off gatesim check | met |
| equivalence, synthesized to routed netlist | proved | 6 of 6 items | r12 pass A, sign-off equiv check | met |
| equivalence, RTL to routed netlist | proved | outputs, clocks, resets and macro inputs proved; 4,558 of 13,506 register next states unmatched | r12 pass A, sign-off rtl check | open |
| clock-domain crossings | every crossing listed with its structure | 8 of 8 items | r12 pass A, sign-off crossings check | met |
| coverage | 90% lines and branches | 99.13% and 97.97% | r12, sign-off coverage check on commit fbf71f0's bench | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (survivors 13, 100, 106) | r12, sign-off mutants check on commit fbf71f0's bench (29 of 30 and 17 of 20 with the bench of b79584f) | met |
| power, workload run at typical | reported | 107.9 mW | r12 pass A, sign-off power check | reported |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: routing and lvs clean but failed on stale pending rows (removed since), record has no baseline row in runs/signoff.csv | r12 pass A | open |
| functional ECO | proved and signed off | not started | none | open |

Pass B of r12 (`make signoff` in a clean clone of commit b79584f, which reused pass A's stages up to repair by content and rebuilt the rest with the resistance-aware global route and the new ECO stage) rebuilt the global route (zero overflow; slow WNS -1.646 ns and hold -0.106 ns on global-route parasitics) and the detailed route (0 violations, 3,194 s), then stopped in the ECO stage: after the repair had added 502 cells and the wires of 1,137 touched nets were destroyed, the detailed router refused two remaining Metal2 wires as non-orthogonal (DRT-1010 on net268 and net8412). Pass B has no GDS and no sign-off run, so `make signoff` from a clean checkout of the current flow does not reach GDS.

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, OpenROAD-flow-scripts' KLayout utilities under `$FLOW_HOME`, the IHP SG13G2 kit under `$PDK_ROOT` and Python 3.

The test command, which CI runs through `.ci/run`, is:

    make check

It runs `signoff run signoff/camrose_jd.toml --only lock,design,bench`, the flow through placement (synthesis, floorplan, power grid, global placement, scan and spare set, placement with setup repair), `signoff run --early` on the placed database, `scripts/check_floorplan.py`, which holds the placed design to the floorplan and scan targets, and `scripts/check_reset_x.sh`, a four-state simulation of the synthesized netlist in which no control output may be unknown after reset.
With setup repair at placement it took about 37 minutes at 8 threads through `.ci/run` on a clean clone with an empty HOME (commit e47fc87, passing), and 1,786 s in CI at commit d2a708e, over the 20 minutes aimed at.

`make signoff` builds the design through the clock tree (`cts`), repair at both corners (`repair`), global route with antennas and fill (`grt`), detailed route (`route`), an ECO on the routed database (`eco`: electrical and hold repair on the flow's own extraction, rerouting, antenna diodes) and the final database, netlist and GDS (`final`), then runs the own checks below and `signoff run signoff/camrose_jd.toml` in both modes.
The global route must end without overflow; it did in r12.
From a clean checkout, pass A (commit 47078a6) reached detailed routing and stopped at the GDS write, which commit b79584f mends, and pass B (commit b79584f) stopped in the ECO stage's detailed route (DRT-1010); no make has yet reached GDS and the sign-off run in one go.

Own checks, for the targets that the sign-off command does not measure:

- `make check-scan-shift` shifts a pattern through all eight chains in Icarus (placed netlist by default, `SCAN_SHIFT_ODB` for another).
- `make check-reset-x`, the four-state reset simulation above.
- `make check-clock-tree` measures the insertion delay and skew of each clock at the slow corner and fails over 3.0 ns; it failed, as it should, on a database without a tree (55.4 ns).
- `make check-floorplan` and `make check-floorplan-final` hold the placed and the routed database to utilization, keep-outs, pin sides, macro orientations, scan chains and routing layers.

Other targets: `make bench` (the top-level testbench alone), `make units` (unit benches of the pivot, ranker, loader and output stage, which fail if they read no vectors), `make cases` (regenerates tests/cases from the reference model), `make groute` (global route of the placed design and the congestion map).
`make` keeps each stage's database under build/camrose_jd and redoes a stage when the content of its inputs changes.

## Open items

- Setup: the frozen RTL places at -0.588 ns against the -0.365 ns bar (r12). A post-freeze candidate on branch rtl4 (commit 1ce4289: sequencer term and row counts in parallel, pivot product slices selected last; cycle-exact, bench, assertions, golden trace and unit benches pass) placed at -0.447 ns with its sequencer part alone and at -1.109 ns with the pivot part too, where placement repair strung twelve single buffers on one path; it is not on main and not routed (r13).
- Pass A's routed timing (setup -6.124 ns, hold -1.342 ns), slew and capacitance misses and clk_jd insertion (4.462 ns) come from a global route that reached zero overflow by detouring nets and clock nets (1,647 nets over 300 um longer than their bounding box, global-route WNS -3.98 ns). The resistance-aware global route of commit b79584f gave -1.62 ns on the same placement, and -1.646 ns in pass B, which then stopped in the ECO stage, so no routed or signed-off result uses it yet.
- Pass A left 65 antenna nets after detailed routing and had no repair after routing. The ECO stage (commit b79584f), which repairs electrical and hold misses and antennas on the routed database, stopped in its first run (pass B) when the detailed router met two non-orthogonal Metal2 wires (DRT-1010) left on nets that the stage did not reroute; which edit bent them is not yet known. On pass B's route the flow's own extraction read slow WNS -5.663 ns before the ECO, against +0.530 ns on pass A's, which is also not yet explained.
- The flow's own extraction leaves via resistance out and reads far too well (pass A: slow WNS +0.530 ns against the sign-off command's -6.124 ns); its report is a log only, and the ECO stage uses it only for capacitance, slew and hold.
- The sign-off RTL check proves every output, clock, reset and macro input equal, but leaves 4,558 of 13,506 register next states unmatched (r12). Synthesis recodes three state machines (u_ranker.state, u_sequencer.kind and u_sequencer.phase, whose bits are among the 130 RTL registers without a partner) and merges equal registers; synthesis without state recoding is the next thing to try, and would change the frozen netlist.
- The tree is the tree builder's H-tree with the project's SRAM placement and fanout splitting; behind clock gates it builds binary H-trees of up to eight buf_16 levels, and six trials of its options did not lower clk_jd's latest sink below 2.81 ns at placement (r12).
- The own scan-shift and final floorplan checks were not run on pass A's routed database (r12); they last passed on r09's.
- The kit's stricter antenna check at the SRAM edges (diodes beside each macro input and each gate a macro drives) is not in the flow and was not run.
- The functional ECO has not started.
- The locked planned size (62,000 cells) is twice the statement of work's estimate of 31,000 cells; signoff/pending lists it.
- A code that dies in the backward recursion, or at the last forward row, is not mapped into the noise factor's compaction in the RTL; no case reaches it.
- On the channel of two equal paths 15 chips apart, the settled factor at five rows understates the noise by 3.6 dB (doc/model_results.rst); STATUS.UNSETTLED reports it.
- The testbench's runs took 82 s under load in the sign-off bench check on commit 9f5e9ce (the command asks for under 40 s); their simulated time fell 18% in that commit, and the unloaded time was not measured.
- Mutant survivors: 98 (code 13's stored previous row) is caught by the bench of commit 9f5e9ce (sign-off mutants check, r12); 100 (the result path's tile start at any capture step) passed every stimulus tried from the ports and may be equivalent there; 13 (a lane register-group clock gate's clock inverted) cannot show in zero-delay simulation, since the documents define no read of a register group in its load cycle; 106 (loader address bit 7) is not yet answered, as the copy built from its description was already caught.
- The bench of commit 9f5e9ce uses 4- to 6-code slots in the stalls, reset_both, abort, all_drop and zero-chip cases to save time; the 16-code variety stays in the other cases.
- The spare set is legalized with the other cells without a placement region (DPL-0017 with both region types), so the specification's region beside the ranker is not held by a fence.
