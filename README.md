# Camrose-JD

Camrose-JD is the joint-detection active-code detector of a TD-SCDMA handset modem.
For each downlink timeslot it equalizes up to 16 candidate codes (SF 16, 16-chip channel window) over both 352-chip data fields by zero forcing, drops every code whose output power is too weak against its own output noise, and equalizes the surviving codes again.
It is one flat block in IHP SG13G2 at 137 MHz with four complex multiply-accumulate lanes and 12 single-port SRAMs.
The specification is doc/specification.rst, the port and register behaviour doc/interface.rst, and the chip integration notes doc/integration.rst.

![routed layout](runs/r09_routed.png)

The picture is the routed design of run r09 (runs/r09_first_full_pass.rst): macro rows A (COR0, RSP0, COR1) and E (CB0, RSP1, CB1) on the north and south edges, SOL and FAC rows back to back above the spine, FAC2 and FAC3 below it, corridors at mid-width; the logic area is filled with cells and filler.

## Status

The design is not signed off.
One pass has reached detailed routing and GDS (r09) on the RTL of commit d18ff5f, with the flow of commit 82a7878 and three settings changed by hand, and the sign-off command has run on it in both modes.
The RTL has since had a third timing round (commit 32589c5, r10 and r11), which has been placed, given a tree and globally routed, but not routed in detail.
The RTL is not frozen and the outline is not fixed.
Each row names the run that gave its figure; each run's record is in runs/.

| target | limit | measured | run | state |
|---|---|---|---|---|
| slot cycles, worst slot, sym_ready high | 60,000 | 56,712 | r10 (sign-off bench check on commit 32589c5) | met |
| testbench runs on RTL | all pass | 11 of 11 | r10 (sign-off bench check on commit 32589c5) | met |
| cycle-exact issue loop against the plain RTL (commit 97aafe6) | every read and symbol, with cycle stamps | match | r10 (workload run, golden trace, commit 32589c5) | met |
| clk_jd setup at slow, placed, ideal clocks | WNS at least -0.365 ns (5% of 7.299 ns) | -0.704 ns, TNS -139.3 ns | r10 | open |
| clk_jd and clk_ctl setup and hold, every mode and corner, routed | 0 | setup -3.864 ns (2,704 endpoints), hold -0.699 ns | r09, sign-off slack check | open |
| slew, capacitance | Liberty and SDC limits | 225 slew and 167 capacitance misses at slow | r09, sign-off electrical check | open |
| clock insertion delay | 3.0 ns | clk_jd 3.164 ns routed (2.68 ns estimated after the tree) | r09, `make check-clock-tree` on the sign-off SPEF | open |
| synthesized cells | about 31,000 (statement of work), 93,000 logic cells (size check) | 79,100, of which 4,760 buffers | r10 | planned size corrected to about 81,000 (r04) |
| core outline | about 1.6:1 at 52% | 2,859 x 1,788 um (1.60:1) at 52.0% | r06 | not frozen |
| detailed-route violations | 0 | 2 (Metal5 shorts over SOL1); the first sign-off routing check also had 7 spacing and 19,073 minimum-area faults from the final stage's write order, gone on views written first | r09, sign-off routing check | open |
| clock-pin slew at typical | 150 ps | 760 ps on 11 clk_ctl pins | r09, sign-off clocks check | open |
| antennas | clean | 374 nets unrepaired | r09, sign-off antenna check | open |
| static IR drop | 3% per rail | 0.05% VDD, 0.07% VSS, fed at every TopMetal1 pin shape, with no package or pad model | r09, sign-off ir check | met as the command measures it |
| LVS | clean | VDD, VSS and one signal net shorted (the router's two shorts) | r09, sign-off lvs check | open |
| gate simulation, synthesized and routed netlists | all runs pass | 22 of 22 items | r09, sign-off gatesim check | met |
| equivalence, synthesized to routed netlist | proved | 6 of 6 items | r09, sign-off equiv check | met |
| equivalence, RTL to routed netlist | proved | 4,865 of 12,738 register next states unmatched | r09, sign-off rtl check | open |
| DRC | clean | not measured: the sign-off DRC of r09 had not finished after two and a half hours, on a GDS streamed before the write-order fix | r09 | open |
| coverage | 90% lines and branches | 99.13% and 97.97% | r10 (sign-off coverage check on commit 32589c5) | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | r10 (sign-off mutants check on commit 32589c5) | met |
| functional ECO | proved and signed off | not started | none | open |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, OpenROAD-flow-scripts' KLayout utilities under `$FLOW_HOME`, the IHP SG13G2 kit under `$PDK_ROOT` and Python 3.

The test command, which CI runs through `.ci/run`, is:

    make check

It runs `signoff run signoff/camrose_jd.toml --only lock,design,bench`, the flow through placement (synthesis, floorplan, power grid, global placement, scan and spare set, placement with setup repair), `signoff run --early` on the placed database, `scripts/check_floorplan.py`, which holds the placed design to the floorplan and scan targets, and `scripts/check_reset_x.sh`, a four-state simulation of the synthesized netlist in which no control output may be unknown after reset.
With setup repair at placement it took about 37 minutes at 8 threads through `.ci/run` on a clean clone with an empty HOME (commit e47fc87, passing), over the 20 minutes aimed at.

`make signoff` builds the design through the clock tree (`cts`), repair at both corners (`repair`), global route with antennas and fill (`grt`), detailed route (`route`) and the final database, netlist and GDS (`final`), then runs the own checks below and `signoff run signoff/camrose_jd.toml` in both modes.
With the committed settings the global route must end without overflow, which no run has shown yet; r09 reached GDS with ALLOW_CONGESTION=1, GRT_ITERATIONS=15 and ANTENNA_REPAIR=0, so `make signoff` from a clean checkout has not yet reached GDS.

Own checks, for the targets that the sign-off command does not measure:

- `make check-scan-shift` shifts a pattern through all eight chains in Icarus (placed netlist by default, `SCAN_SHIFT_ODB` for another).
- `make check-reset-x`, the four-state reset simulation above.
- `make check-clock-tree` measures the insertion delay and skew of each clock at the slow corner and fails over 3.0 ns; it failed, as it should, on a database without a tree (55.4 ns).
- `make check-floorplan` and `make check-floorplan-final` hold the placed and the routed database to utilization, keep-outs, pin sides, macro orientations, scan chains and routing layers.

Other targets: `make bench` (the top-level testbench alone), `make units` (unit benches of the pivot, ranker, loader and output stage, which fail if they read no vectors), `make cases` (regenerates tests/cases from the reference model), `make groute` (global route of the placed design and the congestion map).
`make` keeps each stage's database under build/camrose_jd and redoes a stage when the content of its inputs changes.

## Open items

- Timing: the placed design of commit 32589c5 misses the 5% bar (-0.365 ns) by 0.34 ns (r10, -0.704 ns); after the tree it is -1.507 ns (r11). The sequencer's term counts, state and memory-port addresses wait on the issue and stall decision, and the tree clocks clock gates and some address registers ahead of the registers that feed them.
- The routed pass r09 is on the older RTL, ran with overflow allowed and without antenna repair, and left 2 routing shorts and 374 antenna nets. Its sign-off result is in runs/r09_first_full_pass.rst and the misses in signoff/pending.
- The final stage's own extraction leaves via resistance out and reads far too well (slow WNS +0.354 ns against the sign-off command's -3.864 ns); its report is only a log until that is mended.
- The routed clk_jd insertion delay is 3.164 ns against 3.0 ns; the tree builder pads every ungated leaf with five root buffers (0.6 ns) to match the branches behind clock gates.
- Repair on global-route parasitics and antenna repair through the congested global route did not finish in 25 and 40 minutes; both are switched off, so global-route overflow and antennas go unrepaired before detailed routing.
- The tree is the tree builder's H-tree with the project's SRAM placement and fanout splitting; the south entry and branching at the spine's centre are not placed by hand, and no useful skew is applied.
- RTL freeze is not declared and the outline is not fixed.
- The functional ECO has not started.
- The locked planned size (62,000 cells) is twice the statement of work's estimate of 31,000 cells; signoff/pending lists it.
- A code that dies in the backward recursion, or at the last forward row, is not mapped into the noise factor's compaction in the RTL; no case reaches it.
- On the channel of two equal paths 15 chips apart, the settled factor at five rows understates the noise by 3.6 dB (doc/model_results.rst); STATUS.UNSETTLED reports it.
- The testbench's runs take over 40 s together (about 46 s unloaded), over the 40 s that the sign-off command asks for.
- Mutant survivors, not yet answered by better tests: a lane clock gate's clock inverted, the sequencer's reciprocal-capture enable inverted, a result-path tile step compare stuck at 1, and one bit of the loader's next address inverted.
- The spare set is legalized with the other cells without a placement region (DPL-0017 with both region types), so the specification's region beside the ranker is not held by a fence.
