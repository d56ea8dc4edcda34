r42: the write-back folded into the result path, and the ECO stage on estimates
===============================================================================

Question: what two fixes found on r41 give through one `make signoff` from an empty build folder.
r41's worst path at the global route ran from product_im_carry[8] into broadcast_data[24] through u_final_im, an instance of jd_write_back whose shift amount is the constant 30.
Synthesis kept every unit as a module of its own until mapping, and a module's input is not a constant to Yosys, so each write-back was mapped as a full 57-bit barrel shifter (208 cells an instance).
r41's ECO stage cost it 0.78 ns (-0.222 ns before, -1.000 ns after), because its repair_design sized the nets it added on wire-load models (EST-0027).

Commit 91def65 (branch r42, main at fb37047 plus the commit) flattens combinational units (no register, memory or instance of their own: the five write-backs) into their parents before mapping, and starts the ECO stages' extraction from placement estimates, which the extraction then replaces on every routed net.
On r38's routed database the estimate leaves the worst slack at -0.822 ns either way, and repair_design then gave four of its 24 fanout nets a sg13g2_buf_8 and three a sg13g2_buf_2 instead of a sg13g2_buf_1 each.
`make signoff THREADS=8 SIGNOFF_JOBS=6` ran in a worktree of 91def65 from an empty build folder.

Flow
----

.. list-table::
   :header-rows: 1

   * - slow corner
     - r41
     - r42
   * - synthesized cells, area
     - 80,604, 2.442 mm2
     - 79,835, 2.430 mm2
   * - placement with repair
     - -0.438 ns, TNS -6.3 ns
     - -0.465 ns, TNS -3.7 ns
   * - clock tree, before repair
     - -0.752 ns, TNS -100.7 ns
     - -0.815 ns, TNS -82.2 ns
   * - repair
     - -0.721 ns, TNS -58.4 ns
     - -0.752 ns, TNS -14.3 ns
   * - global route (no overflow)
     - -0.514 ns, TNS -45.4 ns
     - -0.559 ns, TNS -15.6 ns
   * - detailed route
     - 0 violations, 8.35 m, 1,964 s
     - 0 violations, 8.34 m, 1,607 s
   * - before the ECO stage, scaled extraction
     - -0.222 ns, TNS -0.4 ns
     - -0.481 ns, TNS -3.8 ns
   * - after the ECO stage
     - -1.000 ns, TNS -7.5 ns
     - -0.481 ns, TNS -3.7 ns, hold +0.108 ns slow and +0.008 ns fast

The result path's write-back is gone from the worst paths.
The worst paths now start at the sequencer's term register: term[0] to step[1] at the global route and term[1] to g_fac[3].u_port.address[5] after the route, through the term and address decode and then an sg13g2_o21ai_1 that drives 74 fF of wire to the factor port.
The ECO stage added 438 cells (23 fanout buffers in 14 nets and 203 hold buffers among them), rerouted 1,346 nets and changed 38 of 3,172 clock nets in part.
The stage times add up to 5,714 s (1 h 35 min) from synthesis to the final database, with the ECO stage at 1,462 s.

Sign-off
--------

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 134 s
           fail nets: 1 nets break an antenna rule: net60047 on Metal2 at fanout60042/A (ratio 227.80, at most 200.00)
   FAIL  parasitics   0 of 3 items passed, 351 s
           fail slow_1p08V_125C: 2 of 113513 loaded nets have no or partial parasitics (unrouted or open?): reg_wdata[11], reg_wdata[18]
   FAIL  electrical   19 of 20 items passed, 352 s
           fail pending/*: nothing fails under the pending row camrose_jd:electrical: remove the row
   OPEN  slack        38 of 39 items passed, 356 s
           fail setup/func/slow_1p08V_125C: -0.32738 ns (at least 0), u_core.u_sequencer.term[1]$_DFFE_PN0P_/Q to u_core.g_fac[3].u_port.address[5]$_DFF_P_/D; 11 of 27692 endpoints miss, by 1.93 ns in all
   FAIL  routing      5 of 6 items passed, 1450 s
           fail opens: 2 of 113578 signal nets open: reg_wdata[11] (port reg_wdata[11] on Metal2 at 1284.480 1817.820 um does not reach input14617/A), reg_wdata[18] (...)
   FAIL  lvs          10 of 11 items passed, 1876 s
   figures: ... synth_cells=79823 ... wire_length_um=8.3492e+06 power_mw=89.798 period_ns=7.299 setup_slack_ns=-0.32738 hold_slack_ns=0.023492
   SIGNOFF FAIL camrose_jd (not signed off): 23 passed; failed: routing, antenna, lvs, parasitics, electrical; open: slack, record

No pin is over a slew or capacitance limit in any mode or corner, for the first time on the new floorplan, so the electrical check fails only on its stale pending row.
Setup misses at 11 endpoints by 1.93 ns in all (r41: 15 endpoints, 5.09 ns; r38: 43, 12.8 ns), worst -0.327 ns, and hold is met by 0.023 ns at fast.
The capture clock of the factor port's address register arrives 0.31 ns before the launch clock of term (1.941 against 2.254 ns), since the port's address gate and its group sit on a shorter branch.

.. code-block:: text

     1   74.1338    1.1339    0.9998    8.2567 ^ u_core.u_sequencer._c3691_/Y (sg13g2_o21ai_1)
     1   71.5872    0.1113    0.4442    8.7009 ^ place41665/X (sg13g2_buf_8)
                    0.2685    0.0014    9.0162 ^ u_core.g_fac[3].u_port.address[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)

The open nets are the ECO stage's: its hold repair reconnected the pins of reg_wdata[11] and reg_wdata[18] (the iterm order changed, the pin set did not), and their wires then joined each input buffer to its diode but no longer reached the port (98 and 90 um of wire in the route stage's database, 27 and 20 um after the ECO).
The stage rerouted only nets with a new, resized or moved cell or a changed pin set, so it kept those broken wires.
Commit 1c4e463 routes again every net whose wire differs from the route stage's after the repairs (run r42b).
The antenna net is left from the route stage: the ECO stage's two antenna rounds each put diodes beside fanout60042 (ANTENNA_519 and ANTENNA_520 in the rows above it), and the Metal2 piece at its input still reads 227.8 against 200, so the diodes' connections do not reach that piece; its geometry has not been read further.

The other 23 checks pass, among them drc (without the kit's extra rules, 1,140 s), rtl, gatesim (24 of 24), mutants, ir, power (89.8 mW) and goals.
The own checks pass: the reset check, the clock-tree check (clk_jd 2.323 ns insertion at most, flops 2.021 to 2.323 ns, a skew of 0.302 ns, SRAMs 0.52 to 0.62 ns ahead of the flops' mean; clk_ctl 0.940 ns, flop skew 0.105 ns), the final floorplan check and the scan shift through all eight chains of the final netlist (2,129 shift cycles, no mismatch).
The run was stopped when it reached the functional ECO, which r42b repeats on the mended base.
The run of the kit's extra DRC rules on this GDS was stopped after 25 minutes to free the machine for r42b.

The picture runs/r42_final.png is r42's final DEF (scripts/layout_picture.py).
