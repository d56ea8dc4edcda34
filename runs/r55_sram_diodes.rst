r55: diodes at the SRAMs, and the hold stage
============================================

Question: whether a diode beside every SRAM input and every SRAM-driven gate clears the antenna faults that the kit's antenna deck finds at the SRAM inputs when a diode or driver counts only from the metal that joins it, and whether the design still signs off with them.

On r54's GDS that reading found four SRAM address nets over the limit, with the metal and gates inside the SRAMs counted: FAC2's A_ADDR[5] (254 on Metal3), A_ADDR[7] (248), A_ADDR[0] (241) and RSP0's A_ADDR[4] (222 on Metal4), against 200. The flow's check_antennas and the sign-off's antenna check passed them, since neither sees inside the SRAMs nor where along a net its driver or diode joins it.

Changes
-------

- flow/macro_diodes.tcl (908666a): before the grt stage's antenna repair, each SRAM signal input and each gate input that an SRAM output drives gets an sg13g2_antennanp on its net within MACRO_DIODE_REACH (50 um), unless a diode or a standard-cell driver of the net already stands that close. A driver counts because the deck reads a driver's diffusion as it reads a diode's, and so a tie cell beside a row of tied SRAM inputs serves them. Pins of one net share a new diode within half the reach. Up to four rounds are placed, every other cell held; from the third round the cells around a new diode may move as well. The ECO stage gives a diode to a pin that its repairs took off its diode's net, moving a diode that its net no longer needs where one stands within reach. The ECO and final stages stop on a pin without a diode or driver within reach.
- The reach grew in two steps, each read on r55's placement. A diode for every pin (3,832) filled the rows in front of the SRAMs and left 34 pins more than 25 um off on the scan stage's placement; at 40 um, 8 pins stood 40 to 46 um off after the repair stage, in front of CB1's A_DIN[54] and [55] and RSP0's A_DIN[8], however many neighbours were free to move. With drivers counting and a reach of 50 um, the grt stage placed 1,448 diodes (1,446 and 2 in two rounds) and the farthest pin stands 50.0 um from its diode or driver.
- `make check-antenna-strict` (scripts/check_antenna_strict.sh, scripts/antenna_report.py) runs the kit's antenna deck on a GDS with the three substitutions that give that reading, in a run-time copy in the build folder, and fails on a marker over 1.1 times its rule's limit (a ratio up to 220 against 200 may stand), on any marker of another antenna rule, on a deck that did not reach its last rule and on a report that does not parse. `make check-antenna-cases` (in make check) shows it failing on an inverter under a 60 um Metal3 plate (ratio 14,897) and passing with a diode joined on Metal2 and with a 5 um plate. `make signoff` runs it on both revisions.
- The hold stage (525231d, 00857e0) between the opens and final stages runs the ECO stage's script again on the opens stage's database, with neither setup repair nor repair_design.

Flow
----

All three layouts share the stages up to the repair stage, `make cts THREADS=12` and `make final THREADS=12` from an empty build folder; their placement and tree are r54's (setup -0.412 ns after the tree and -0.230 ns after repair at slow, as in r54).

- r55a, the layout of 908666a: grt 411 s, route 1,117 s, eco 1,700 s, opens 115 s, final 120 s. The first grt attempt, at a reach of 40 um, stopped on the 8 pins above. The global route ended with no overflow, and the antenna repair found 218 nets at first and none after its fourth round. The detailed route left 40 antenna nets, which the ECO stage's repair and its round mended; the ECO stage added 671 cells (2 of them diodes at the SRAMs), resized 4, moved none, rerouted 1,657 nets and changed none of the 3,567 clock nets. The opens stage found no open net. Final stage: setup +0.033 ns at slow, hold -0.032 ns at fast.
- Its base sign-off (`signoff run signoff/camrose_jd.toml -D build=build/camrose_jd -j 11`, stopped after the routing check) failed on hold alone: -0.0125 ns at fast in func and shift, u_core.g_fac[0].u_port.wdata[17] to FAC0's A_DIN[17], 5 of 27,707 endpoints missing by 0.0426 ns in all. 21 checks had passed, electrical among them, with the note "antenna diodes count as capacitance, and not as fanout". The ECO stage had read hold at +0.025 ns after its repairs, on placement estimates for their nets; FAC0's wdata[13], [15], [17], [18] and [29] were among the 35 nets whose wires the repairs changed and that were routed again.
- The strict antenna check on r55a's base GDS passed: 24 markers, all standing, on three nets of standard cells away from the SRAMs, at 200.2 to 200.5 against 200 on Metal4 and above; none at an SRAM. The deck ran 2,510 s at 3 threads.
- r55b, the hold stage of 525231d on r55a's 13_opens.odb: its repair_design split place70033's nine loads (eight and an antenna diode, which the resizer counts as fanout) behind a new sg13g2_buf_1 at 1.25 ns of slew, and setup at slow fell to -0.957 ns at the final stage. It was not signed off.
- r55c, the hold and final stages of 00857e0 on r55a's 13_opens.odb (`make final THREADS=12 -o build/camrose_jd/12_eco.odb -o build/camrose_jd/13_opens.odb`, since flow/eco.tcl, an input of the ECO stage, changed only in ways that leave that stage's defaults as they ran): hold 1,140 s, final 141 s. The hold stage added 41 cells and no diode, moved none, rerouted 99 nets and changed no clock net; the final stage reads setup +0.033 ns at slow and hold +0.059 ns at fast.

Layout picture: runs/r55_final.png (scripts/layout_picture.py on r55c's final.def).

Base revision sign-off (r55c)
-----------------------------

`signoff run signoff/camrose_jd.toml -D build=build/camrose_jd -j 9 --record`, from 20:59 to 22:08, beside the functional ECO stage at 4 threads and, for its first 44 minutes, a base ECO stage that `make check-antenna-strict` had started because the changed ECO script made its GDS prerequisite out of date (stopped before it wrote a stage output):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  placement    3 of 3 items passed, 60 s
   PASS  structure    6 of 6 items passed, 84 s
   PASS  bench        16 of 16 items passed, 84 s
           note: the runs took 68 s in all; over 40 s makes gatesim and mutants slow
   PASS  antenna      1 of 1 items passed, 143 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  crossings    8 of 8 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  macros       11 of 11 items passed, 441 s
   PASS  electrical   19 of 19 items passed, 442 s
   PASS  parasitics   3 of 3 items passed, 447 s
   PASS  slack        39 of 39 items passed, 458 s
   PASS  corners      12 of 12 items passed, 459 s
   PASS  exceptions   3 of 3 items passed, 859 s
   PASS  constrained  19 of 19 items passed, 860 s
   PASS  clocks       16 of 16 items passed, 860 s
   PASS  sdc          21 of 21 items passed, 860 s
   PASS  power        4 of 4 items passed, 1348 s
   PASS  routing      6 of 6 items passed, 1443 s
   PASS  drc          3 of 3 items passed, 1918 s
   PASS  ir           2 of 2 items passed, 1990 s
   PASS  lvs          11 of 11 items passed, 2018 s
   PASS  mutants      2 of 2 items passed, 2366 s
   PASS  gatesim      24 of 24 items passed, 2596 s
   PASS  rtl          7 of 7 items passed, 2732 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_slot_cycles=56712 synth_cells=80194 die_area_um2=5.2538e+06 core_area_um2=5.1521e+06 cell_area_um2=1.9806e+06 wire_length_um=8.5063e+06 power_mw=72.45 period_ns=7.299 setup_slack_ns=0.22703 hold_slack_ns=0.078654 timed_endpoints=58010 exceptions=16 excepted_endpoints=2818 max_delays_ns=82.299
   SIGNOFF PASS camrose_jd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.227 ns at slow (r54 +0.233 ns), hold +0.079 ns at fast (r54 +0.051 ns), power 72.450 mW (r54 72.460 mW), cell area 1,980,610 um2 (r54 1,971,877 um2, +0.44%, the diodes and the hold stage's cells), wire 8.506 m. The bench check's 68 s is over the 40 s that the command asks, on an oversubscribed machine (r54: 41 s).

Strict antenna check and own checks (r55c)
------------------------------------------

scripts/check_antenna_strict.sh on r55c's base GDS (1,992 s at 4 threads) and on its functional ECO revision's (2,013 s at 3 threads): PASS on both, 24 markers, all standing, the same as r55a's.

.. code-block:: text

   stands Ant.b_Metal4 at (1505.81, 352.55): 200.5 against 200
   stands Ant.b_Metal4 at (1877.43, 1161.58): 200.2 against 200
   stands Ant.b_Metal4 at (404.03, 1531.93): 200.4 against 200
   (each also at a second gate of its net, and again on Metal5, TopMetal1 and TopMetal2)
   markers 24, standing 24 (at most 1.1 times the limit), over 0
   PASS check-antenna-strict

Own checks, run by their scripts: final floorplan passed; clock tree passed (clk_jd 2.813 ns, flops 2.067 to 2.813 ns, skew 0.746 ns, g_tag[8]'s 79 flops spreading 0.656 ns; SRAM lead 0.559 to 0.658 ns; clk_ctl 1.021 ns); four-state reset and scan shift (8 chains, 2,136 cycles) passed on both revisions.

Functional ECO revision: `nice make eco-functional synth-eco THREADS=4` on r55c's base added 52 cells (50 in the compare), rewired 1 spare, moved none, rerouted 102 nets and changed no clock net; the keep term meets setup at slow by 2.831 ns.

`signoff run signoff/camrose_jd_eco.toml -D build=build/camrose_jd_eco -D base=build/camrose_jd -D eco=build/eco -j 8 --out build/camrose_jd_eco/signoff --record`, from 22:09 to 22:50:

.. code-block:: text

   SIGNOFF PASS camrose_jd_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow

Frozen 9 of 9, goals 4 of 4, setup +0.227 ns and hold +0.079 ns at the base's endpoints, power 72.45 mW, cell area 1,981,100 um2, synthesized cells 80,305.

The stage outputs' sizes and sha256 are in runs/r55_manifest.txt (make manifest).
