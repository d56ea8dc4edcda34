# Camrose-JD

Camrose-JD is the joint-detection active-code detector of a TD-SCDMA handset modem.
For each downlink timeslot it equalizes up to 16 candidate codes (SF 16, 16-chip channel window) over both 352-chip data fields by zero forcing, drops every code whose output power is too weak against its own output noise, and equalizes the surviving codes again.
It is one flat block in IHP SG13G2 at 137 MHz with four complex multiply-accumulate lanes and 12 single-port SRAMs.
The specification is doc/specification.rst, the port and register behaviour doc/interface.rst, and the chip integration notes doc/integration.rst.

![placed layout](runs/r06_placement.png)

The picture is the placed design of run r06 (runs/r06_timing_round_two.rst): macro rows A (COR0, RSP0, COR1) and E (CB0, RSP1, CB1) on the north and south edges, SOL and FAC rows back to back above the spine, FAC2 and FAC3 below it, corridors at mid-width.

## Status

The design is not signed off.
Work has reached placement and a global route; no clock tree, detailed route, GDS or ECO exists yet.
Figures below come from commit d18ff5f unless a row names another run; each run's record is in runs/.

| target | limit | measured | run | state |
|---|---|---|---|---|
| slot cycles, worst slot, sym_ready high | 60,000 | 56,712 | sign-off bench check, workload run | met |
| testbench runs on RTL | all pass | 11 of 11 | sign-off bench check (lock, design, bench) | met |
| cycle-exact issue loop against the plain RTL (commit 97aafe6) | every read and symbol, with cycle stamps | match | workload run, golden trace | met |
| clk_jd setup at slow, placed, ideal clocks | WNS at least -0.365 ns (5% of 7.299 ns) | -1.828 ns, TNS -1,288 ns | r06 | open |
| clk_jd and clk_ctl setup and hold, every mode and corner, routed | 0 | not measured | none | open |
| synthesized cells | about 31,000 (statement of work), 93,000 logic cells (size check) | 84,554, of which 5,167 buffers | r06 | planned size corrected to about 81,000 (r04) |
| core outline | about 1.6:1 at 52% | 2,859 x 1,788 um (1.60:1) at 52.0% | r06 | not frozen |
| clock insertion delay | 3.0 ns | no clock tree | none | open |
| static IR drop | 3% per rail | not measured | none | open |
| DRC, LVS, antennas | clean | not reached | none | open |
| coverage | 90% lines and branches | 97.97% and 96.43% | sign-off coverage check, commit d18ff5f | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | sign-off mutants check, commit d18ff5f | met |
| functional ECO | proved and signed off | not started | none | open |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, KLayout, the IHP SG13G2 kit under `$PDK_ROOT` and Python 3.

The test command, which CI runs through `.ci/run`, is:

    make check

It runs `signoff run signoff/camrose_jd.toml --only lock,design,bench`, the flow through placement (synthesis, floorplan, power grid, global placement, scan and spare set, placement), `signoff run --early` on the placed database, `scripts/check_floorplan.py`, which holds the placed design to the floorplan and scan targets, and `scripts/check_reset_x.sh`, a four-state simulation of the synthesized netlist in which no control output may be unknown after reset.

Other targets: `make check-scan-shift` (shifts a pattern through all eight chains of the placed netlist in Icarus, about 3 minutes), `make bench` (the top-level testbench alone), `make units` (unit benches of the pivot, ranker, loader and output stage), `make cases` (regenerates tests/cases from the reference model), `make groute` (global route and the congestion map).
`make` keeps each stage's database under build/camrose_jd and redoes a stage when the content of its inputs changes.

## Open items

- Timing: the placed design misses the 5% bar (-0.365 ns) by 1.46 ns (run r06, WNS -1.828 ns). The worst paths are the lanes' one-stage multipliers, the sequencer's element and per-row count registers, the ranker's power stores and the result path's multiply.
- No clock tree, detailed route, GDS, parasitics, IR drop, DRC or LVS yet, so every sign-off check after placement is unrun. `make signoff` does not exist yet.
- The functional ECO has not started.
- The locked planned size (62,000 cells) is twice the statement of work's estimate of 31,000 cells; signoff/pending lists it.
- A code that dies in the backward recursion, or at the last forward row, is not mapped into the noise factor's compaction in the RTL; no case reaches it.
- On the channel of two equal paths 15 chips apart, the settled factor at five rows understates the noise by 3.6 dB (doc/model_results.rst); STATUS.UNSETTLED reports it.
- The testbench's runs take 43 s together, over the 40 s that the sign-off command asks for.
- Mutant survivors at commit d18ff5f, not yet answered by better tests: a lane clock gate's clock inverted (13), the sequencer's reciprocal-capture enable inverted (97), a result-path tile step compare stuck at 1 (99), and one bit of the loader's next address inverted (105).
- The spare set sits in a region centred on the ranker's cells, which the placer put at the north-east corner rather than at the spine's centre.
- Detailed placement failed twice to place a spare cell in its placement region (DPL-0017, inclusive and exclusive regions alike), so the spares are now legalized with the other cells without a region (run r06); the specification's placement region beside the ranker is therefore not held by a fence.
