Camrose-JD integration notes
============================

Camrose-JD is delivered as one hard block, camrose_jd, with its own power grid up to TopMetal1 and its own clock trees.
Two revisions are delivered, the base revision and the ECO revision, with the same outline, pins and clock tree.
Each figure names the run that measured it: run r50 is the current layout, and figures from runs r43 to r45 (release 1.0) are those not yet measured on r50.
The die is 2,889.60 x 1,818.18 um and the core 2,869.44 x 1,795.50 um, with its lower left corner at (10.08, 11.34) um.
The outline is fixed from RTL freeze on.
The ports and registers are specified in Camrose-JD interface, and the plan of the block in Camrose-JD specification.

Layers
------

Signals are routed on Metal2 to Metal5, and the cells use Metal1.
The power grid uses Metal1 follow-pins, the SRAMs' Metal4 supply pins, Metal5 straps over the SRAMs and vertical TopMetal1 straps over the whole block, joined through vias up to TopVia1.
TopVia2 and TopMetal2 are left to the chip, which may route across the whole block on TopMetal2.
The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip routes nothing else over the block.
The GDS of run r43 holds no shape on TopVia2 or TopMetal2 (GDS layers 133 and 134, any datatype), and its highest layers are TopVia1 and TopMetal1, as read with the KLayout Python module.
The block makes no metal fill.
Its TopMetal1 straps cover 13.13% of the outline in r45's GDS, and 12.82% to 13.50% in any 800 um window, against the kit's minimum TopMetal1 density of 25% over the chip (TM1.c).
The chip's fill step, which in the kit fills inside the seal ring, must therefore fill TopMetal1 over the block as well, since the abstract's obstruction stands for routing only; straps of about 7.7 um at the same pitch would reach 25% without fill, and neither is done in the block.

Pins
----

Every signal pin lies on the die edge of the interface that it serves.
A Metal2 pin is 0.20 um wide and reaches 0.72 um into the block, and a Metal3 pin is 0.20 um high and reaches 0.72 um in.
The table gives the pin centres of run r43, read from its abstract, which is the same file, byte for byte, as that of run r42b.
The north and south pins lie in the 92.64 um gaps of the two edge rows of SRAMs (x from 1,214.56 to 1,307.20 um), and the west and east pins lie just above the factor banks at those edges, which end at y = 1,104.60 um.
The south pins lie in two groups, scan_out, clk_jd and scan_in first and then rst_jd_n, test_mode and scan_en.
The order of the pins within a span is set by the pin placer, and the abstract LEF of each revision gives every pin's position.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 6 8 14 8

   * - edge
     - inputs
     - outputs
     - pins
     - layer
     - span (um)
     - pitch (um)
   * - west, x = 0
     - bb_rdata[23:0]
     - bb_addr[9:0], bb_rd
     - 35
     - Metal3
     - y 1,115.52 to 1,158.36
     - 1.26
   * - east, x = 2,889.60
     - sym_ready
     - sym_valid, sym_data[31:0], sym_code[3:0], sym_last
     - 39
     - Metal3
     - y 1,115.52 to 1,163.40
     - 1.26
   * - north, y = 1,818.18
     - clk_ctl, rst_ctl_n, reg_req, reg_we, reg_addr[7:0], reg_wdata[31:0]
     - reg_ack, reg_rdata[31:0], reg_irq
     - 78
     - Metal2
     - x 1,225.92 to 1,299.84
     - 0.96
   * - south, y = 0
     - clk_jd, rst_jd_n, scan_en, test_mode, scan_in[7:0]
     - scan_out[7:0]
     - 20
     - Metal2
     - x 1,222.08 to 1,237.44 and 1,297.92 to 1,299.84
     - 0.96

Every port is constrained for an sg13g2_buf_4 driver and a load of 10 fF, and each switching port has a buffer of its own inside the block.
The burst-buffer neighbour decodes bb_addr straight into its SRAM and returns unregistered data two clk_jd edges after the address, so its 4.75 ns on each side must hold its decode, its SRAM and the wires between the blocks.
The neighbour should therefore abut the west edge.
reg_irq is a level formed from clk_ctl registers through a few gates, so it should be sampled with clk_ctl or synchronized by the receiver.
The abstract carries no antenna data, so the chip places an sg13g2_antennanp beside each of the block's input pins and beside each gate that a block output drives.

Port timing
-----------

Each budget below is the part of the period that the chip takes outside the block.
It is counted from the mean arrival of the block's own clock at its registers, not from the clock pin, and the constraints name the register nearest that mean as the reference pin of every port delay.
The block's insertion delay therefore does not shorten the chip's part, provided that the chip clocks the neighbouring registers at that mean arrival, which means that its tree reaches the block's clock pin earlier by the block's insertion delay.
The minimum delays are 0, so the chip must hold an input until that mean arrival and must not take an output before it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 22

   * - ports
     - clock
     - input delay, max (ns)
     - output delay, max (ns)
     - mode
   * - burst buffer
     - clk_jd
     - 4.75
     - 4.75
     - func
   * - symbol output
     - clk_jd
     - 3.30
     - 3.30
     - func
   * - register port
     - clk_ctl
     - 7.7
     - 7.7
     - func
   * - scan_in[6:0], scan_out[6:0]
     - clk_jd
     - 3.65
     - 3.65
     - func
   * - scan_in[7], scan_out[7]
     - clk_ctl
     - 7.7
     - 7.7
     - func
   * - scan_in, scan_out
     - shift clock
     - 20.0
     - 20.0
     - shift

rst_jd_n and rst_ctl_n have no input delay.
They are bounded to one clk_jd period (7.299 ns) from the pin to the synchronizers in func mode and to 25 ns in shift mode, with no hold check.

The Liberty models give the same ports against the clock pin, with the block's insertion delay included, so a chip that times the block by its model with propagated clocks sees the budgets directly.
With ideal clocks OpenSTA takes the models' clock-tree arcs off every arc (its macro clock tree delay), so the figures no longer count from the clock pin.
The table gives the worst figure of each port group in the models of run r50 (base revision), with 10 fF on every output and each clock propagated from its clock pin with no latency before it.
It was made by scripts/model_port_timing.tcl, one corner for each OpenSTA session.
Each output pin of a model carries the load of its net inside the block as its capacitance (in r43's models up to 197 fF, on bb_addr[9] at slow, before the port registers were moved to their pins), and the delay tables are indexed by the total load with that capacitance included, so a table entry read at 10 fF alone is up to 0.44 ns short.
The figures change with every routed database.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 12 12 12

   * - ports
     - clock to output, slow, max (ns)
     - clock to output, fast, min (ns)
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - bb_addr, bb_rd
     - 2.939
     - 1.207
     -
     -
     -
   * - bb_rdata
     -
     -
     - -0.919
     - 1.278
     - 0.596
   * - sym_valid, sym_data, sym_code, sym_last
     - 3.076
     - 1.195
     -
     -
     -
   * - sym_ready
     -
     -
     - 0.617
     - 1.236
     - 0.617
   * - reg_ack, reg_rdata, reg_irq
     - 1.914
     - 0.590
     -
     -
     -
   * - reg_req, reg_we, reg_addr, reg_wdata
     -
     -
     - 3.029
     - 0.453
     - 0.201

Clocks and resets
-----------------

clk_jd and clk_ctl are asynchronous to each other, so the chip needs no phase relation between them.
In shift mode both clock ports take the 20 MHz shift clock.

.. list-table::
   :header-rows: 1
   :widths: 14 28 16 20 22

   * - clock
     - pin (um)
     - period
     - uncertainty, setup and hold
     - insertion delay, r50, slow
   * - clk_jd
     - south edge, x = 1,229.76
     - 7.299 ns (137 MHz)
     - 0.22 ns, 0.05 ns
     - 1.464 to 2.742 ns, mean 2.309 ns
   * - clk_ctl
     - north edge, x = 1,225.92
     - 15.384 ns (65 MHz)
     - 0.462 ns, 0.05 ns
     - 0.763 to 1.014 ns, mean 0.934 ns
   * - shift clock
     - both clock pins
     - 50 ns (20 MHz)
     - 1.5 ns, 0.05 ns
     -

Each clock has one tree inside the block, with an insertion delay of at most 3.0 ns.
In run r50 the clk_jd flops are clocked between 2.080 and 2.742 ns, the latest being the output stage's entry registers, which are clocked 0.4 ns late by design, and the SRAMs, which give the lower end of the range, 0.549 to 0.663 ns ahead of the flops' mean.
The figures were measured by scripts/check_clock_tree.tcl on the sign-off SPEF.

rst_jd_n and rst_ctl_n are asynchronous and active low, and each is released through a two-flop synchronizer in its own domain.
Each must be held low, with both clocks running, for at least the minimum length given in Camrose-JD interface, section Resets.
They may be asserted and released in any order and at any time, and their release needs no timing against either clock.
In test_mode the synchronizers are bypassed, and the resets are held inactive while the chains shift.
After power-up the response memories hold no defined contents, so the host writes every response word before the first START.
The memories keep their contents across both resets.
The outcome of each reset alone is given in Camrose-JD interface, section Resets.

Power
-----

The block has one supply, VDD, and its ground, VSS, both at the kit's 1.20 V core voltage (1.08 V to 1.32 V over the corners).
The macros' VDD! and VDDARRAY! pins both join VDD.
The supply pins are the vertical TopMetal1 straps, 48 for each net, each 4.0 um wide and running the core's height (y from 11.12 to 1,807.06 um), at a pitch of 60 um for each net.
VSS straps start at x = 23.08 um and VDD straps at x = 53.08 um (left edges).
The three straps in the pin gaps (x = 1,223.08, 1,253.08 and 1,283.08 um) reach 0.41 um further, to y = 10.71 um for VSS and 1,807.47 um for VDD.
The chip's grid on TopMetal2 must connect to every strap, through TopVia2 at each crossing.

The static IR drop is at most 3% of the supply on each rail, measured from the block's TopMetal1 pins to every cell.
In run r50 the sign-off command measured 0.061% (0.74 mV) on the worst rail, VDD, and 0.050% on VSS, at the workload's power of 71.3 mW at typical (about 59 mA at 1.20 V), of which 16.4 mW is clock power.
That figure assumes a feed at every TopMetal1 pin shape, with no package or pad model, so a chip grid that joins the straps at fewer points adds to it.
The drops of the levels add, so the chip's own grid up to the straps gets the chip's total allowance less the block's 3%.

Scan
----

Every flop of the block is in one of eight chains, shifted at 20 MHz with scan_en and test_mode at 1.
In functional operation scan_en and test_mode must be 0, and scan_out carries no functional data.
The chains are balanced within each clock domain, and no chain crosses domains.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 20 22

   * - chain
     - scan input
     - scan output
     - domain
     - flops, r50
   * - 0 and 1
     - scan_in[0], scan_in[1]
     - scan_out[0], scan_out[1]
     - clk_jd
     - 1,879 each
   * - 2
     - scan_in[2]
     - scan_out[2]
     - clk_jd
     - 1,880
   * - 3 and 5
     - scan_in[3], scan_in[5]
     - scan_out[3], scan_out[5]
     - clk_jd
     - 1,879 each
   * - 4 and 6
     - scan_in[4], scan_in[6]
     - scan_out[4], scan_out[6]
     - clk_jd
     - 1,880 each
   * - 7
     - scan_in[7]
     - scan_out[7]
     - clk_ctl
     - 209

Revisions
---------

The base revision of run r50 gives SIGNOFF PASS with 29 checks passed in its --record run, which wrote the block's baseline row into runs/signoff.csv, and with 30 passed in the --release run.
Setup is met by 0.309 ns at slow and hold by 0.026 ns at fast, both in func mode.
The ECO revision of run r50, on that base, adds 51 cells, moves none, reroutes 101 nets and changes no clock net, and gives SIGNOFF PASS with 30 checks passed (--record) and 31 (--release), with the base's setup and hold.
Its keep bits meet setup at slow by 2.926 ns in the ECO stage.

Release 1.0's base revision, run r43, is signed off.
The sign-off command on its database gives SIGNOFF PASS with 29 checks passed in the --record run, which wrote the block's baseline row into runs/signoff.csv, and with 30 checks passed in the --release run.
The run of make signoff before them ended at SIGNOFF OPEN with 29 checks passed and only the record open, because that row did not exist yet.
Setup is met by 0.305 ns at slow and hold by 0.053 ns at fast, both in func mode.

The ECO revision adds one functional change: a code is also dropped when its output power is more than 12 dB below the slot's strongest code (Camrose-JD specification, section ECO revision).
It is a script on the routed base database (flow/eco_functional.tcl, `make eco-functional`, which reads build/camrose_jd/final.odb and writes build/camrose_jd_eco) that adds a 20-bit compare and one AND gate to the ranker's keep term, with at most 250 cells added or moved and no flop.
The compare is a four-level greater-and-equal tree of new cells placed beside the mantissa registers, and its result is sent to a gate at the keep term's loads; a spare gate is used instead of a new cell only where one lies within 30 um of the cell's place.
The nets that it touches are routed again in a routing session of their own, in which every clock net is held as fixed special wiring and the other signal nets may move beside them, and the new wiring is copied back into the database.
The stage fails if the wire of any clock net differs from the base's.
Its sign-off configuration holds the ports, the pin shapes and their order, the outline, the clock tree, and TopVia1, TopMetal1, TopVia2 and TopMetal2 equal to the base revision's.
The ECO revision of run r44, on run r43's base, adds 50 cells and rewires one spare gate, moves no cell, reroutes 120 nets and changes no clock net.
Its keep bits meet setup at slow by 2.025 ns in the ECO stage, and its sign-off gives the base revision's setup (+0.305 ns at slow) and hold (+0.053 ns at fast) at the same endpoints, with IR drop and power unchanged.
Run r45, one make signoff of release 1.0's commit from an empty build folder, built both revisions again with netlists and DEF equal to r43's and r44's byte for byte and GDS equal outside the time stamps, and signed off each (SIGNOFF PASS, 30 and 31 checks passed), so every figure here holds for its databases too.
A clean make signoff of release 1.0's commit (2ee4ab8) on another machine of this kind, which is slower, took 5 h 21 min and ended SIGNOFF FAIL in both revisions, on the record check alone (excepted_endpoints 2,728 against 2,730), because its repair stage flipped one flop's orientation differently and every later stage parted from r45's (runs/r47_repair_stage_repeatability.rst).
A make signoff from an empty build folder should therefore be started with six hours in hand; make signoff ends by writing build/camrose_jd/manifest.txt, the size and sha256 of every stage output of both revisions, by which two builds are compared.

For the chip, the two revisions therefore have the same abstract, pins, supply straps, clocks, resets and chains.
Their GDS, netlists and SPEF differ, and their Liberty models can differ slightly where the ECO's rerouting reaches a port path.
The ports, registers and reset values are the same, and ID reads 0x4A440100 in both, so software can tell the revisions apart only by which codes survive (Camrose-JD interface, section ECO revision).

Hand-off views
--------------

make handoff writes the views of one revision's routed database into its handoff folder (HANDOFF_DIR, by default BUILD_DIR/handoff).
BUILD_DIR is build/camrose_jd for the base revision and build/camrose_jd_eco for the ECO revision.
It needs final.odb and final.gds of that build folder and the SPEF that the sign-off command's run of the same database writes (under build/signoff/camrose_jd or build/signoff/camrose_jd_eco, or HANDOFF_SPEF_DIR), and it stops if any of them is missing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - camrose_jd.gds
     - the full layout with the kit's SRAM layouts, a copy of final.gds
   * - camrose_jd.lef
     - abstract: outline, signal pins, VDD and VSS straps on TopMetal1, obstructions on Metal1 to TopMetal1 over the whole outline
   * - camrose_jd_slow_1p08V_125C.lib, camrose_jd_typ_1p20V_25C.lib, camrose_jd_fast_1p32V_m40C.lib
     - timing model of the func mode at each corner
   * - camrose_jd.v, camrose_jd.pg.v
     - final netlist with scan stitched, without and with supply pins, fill cells left out
   * - camrose_jd_slow_1p08V_125C.spef, camrose_jd_typ_1p20V_25C.spef, camrose_jd_fast_1p32V_m40C.spef
     - parasitics of the routed block from the sign-off command's extraction, with via resistance and each corner's RC
   * - camrose_jd.func.sdc, camrose_jd.shift.sdc
     - the constraints of each mode as the flow reads them with the tree built, port delays referred to a register's clock pin
   * - SHA256SUMS
     - checksums of the files above

Each model is written in an OpenROAD session of its own with only that corner's Liberty files (the SRAMs' fast view is characterized at -55 C) and that corner's SPEF, because with several corners loaded the fast model takes the slow corner's clock-to-output and hides hold misses at the chip.
The models are written from the func constraints without their set_driving_cell, because write_timing_model would add the clock port's driver to every arc, and the chip times its own drivers.
They include the constraints' 5% derates.
scan_en and test_mode are held at 0 in them, so shift timing is taken from the shift SDC with the netlist and the SPEF.
The SDC files name only the block's own ports and pins, so flat timing at the chip reads them with the block's instance path.

The views of run r50 were built in about 570 s for each revision and read back by make handoff-readback (174 LEF pins, 183 Liberty pins a corner, 112,421 cells in the base's netlist and 112,472 in the ECO revision's, the two abstracts byte-identical); the port timing table above is from its base models. Flat timing of its views in OpenSTA was not run.
The views of run r43 (base revision) were built in under 4 minutes, one session at a time, and read back with the commands of make handoff-readback.
The GDS (135.7 MB) has one top cell, camrose_jd, of the die's size.
The abstract (32 kB) reads into OpenROAD as a block with 172 signal pins and 48 VDD and 48 VSS straps.
Each model (141 kB) reads into OpenSTA without a warning and has 91 clock-to-output, 79 setup, 75 hold and 4 clock-tree arcs, and a top that holds only the block was timed with each (the port timing table above).
The netlists (16.6 and 20.0 MB) are the same files, byte for byte, as those that the sign-off command writes, and the first reads into Yosys against the kit's cell models with 114,174 cells.
With the netlist, the slow SPEF and the written func SDC, OpenSTA annotated every driver but the 150 unconnected spare-gate outputs and 73 placement buffers whose outputs drive nothing, and read a setup WNS of +0.184 ns at slow in func mode (endpoint u_core.u_output.entry[10]), against the sign-off command's +0.305 ns (endpoint u_core.u_lanes.g_lane[0].u_lane.g_register[6].stored[23]), with no failing endpoint.
The difference comes from the standard-cell Liberty.
The flow, the models and that session read the kit's slow library (revision 0.1.4), and the sign-off command reads the OpenROAD platform's copy of it (revision 0.1.3).
With the platform's copy loaded instead, the same session reads +0.305 ns at the sign-off's endpoint, and the hold WNS at slow moves from +0.158 to +0.190 ns, the sign-off's figure.
A chip that times the block with the kit's library should therefore expect the lower figure.
The views of the ECO revision of run r44 were built and read back the same way.
Its abstract is the same file, byte for byte, as the base revision's, its netlist reads into Yosys with 114,224 cells, and its models differ from the base's in six or seven delay and area values of each corner, each by less than 0.1%.
