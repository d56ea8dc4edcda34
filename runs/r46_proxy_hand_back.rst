r46: macro pins handed back behind their placement buffers
==========================================================

Question: whether handing each macro pin back to the net that its global-placement proxy holds at the end, which removes the 73 placement buffers without a load that r43 and r45 carry, keeps the block signed off.

Cause
-----

Global placement hands each macro signal pin's net to a one-pin proxy cell just outside the pin, since this OpenROAD's placer reads a turned macro's pins as if it were unturned (r21).
The timing-driven placer buffered 73 of those nets, so each of those proxies ended on a buffer's output net.
flow/gplace.tcl then connected each pin to the net it had held before, and the 73 buffers (sg13g2_buf_1, on the SRAM address and data nets of the factor banks, the wide port and RSP1) were left driving nothing from 4_gplace.odb on, through to r45's final netlists.
The count was read on r45's 4_gplace.odb, 6_place.odb and final.odb (73 in each, all named place*).

Change (branch h35-proxy-nets, 452e4bc)
---------------------------------------

The change to the flow, its antenna guards aside, is runs/r46_proxy_hand_back.patch, written by `git diff` between 03feb8a and 452e4bc on Makefile, flow/gplace.tcl, flow/final.tcl and flow/unloaded_buffers.tcl; it applies to main with `git apply`.


- Each macro pin takes the net that its proxy holds when the proxy is removed (73 pins now stand behind their placement buffers).
- gplace and final stop with an error on any buffer whose output reaches no input pin and no port (flow/unloaded_buffers.tcl). On r45's final database it reports the 73.
- Both ECO stages stop with an error on an antenna violation left after their repair rounds. The guard fails on r45's routed database before antenna repair (43 nets). This part is merged on main as ea646a3.

Run
---

`make signoff THREADS=8` at 452e4bc from an empty build folder, beside r45's --release runs for its first 30 minutes.
A trial of the same change at 4 threads (global placement to the clock tree, on r45's first three stages) read r45's figures at placement and after the tree, and was stopped when r46 started.

.. list-table::
   :header-rows: 1

   * - slow corner
     - r45 (release 1.0)
     - r46
   * - global placement
     - wns -2.27 ns, tns -427.2 ns
     - the same
   * - placed with repair
     - -0.087 ns, TNS -3.1 ns
     - the same
   * - clock tree, before repair
     - -0.676 ns
     - the same
   * - repair
     - -0.145 ns
     - -0.153 ns
   * - global route (no overflow)
     - -0.137 ns
     - -0.115 ns
   * - detailed route
     - 0 violations, 1,619 s
     - 0 violations, 1,774 s
   * - base ECO stage
     - 398 cells, 1,049 nets rerouted, 20 of 3,183 clock nets changed
     - 417 cells, 1,092 nets rerouted, 23 of 3,184 clock nets changed
   * - final stage
     - +0.184 ns, hold +0.158 ns slow and +0.030 ns fast
     - +0.048 ns, hold +0.188 ns slow and +0.043 ns fast
   * - buffers without a load
     - 73
     - 0 (gplace and final checks pass)

Stage times at 8 threads: synth 86, floorplan 22, pdn 6, gplace 339, scan 4, place 471, cts 101, repair 236, grt 357, route 1,774, eco 1,109, final 120 s.

Base revision's sign-off
------------------------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 323 s
   PASS  routing      6 of 6 items passed, 832 s
   PASS  ir           2 of 2 items passed, 1068 s
   PASS  lvs          11 of 11 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 1169 s
   PASS  gatesim      24 of 24 items passed, 1184 s
   PASS  rtl          7 of 7 items passed, 1269 s
   PASS  mutants      2 of 2 items passed, 1300 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       15 of 16 items passed, 0 s
           fail setup_slack_ns: 0.14399, recorded as 0.30509 (within 0.146)
   figures: bench_slot_cycles=56712 synth_cells=80152 die_area_um2=5.2538e+06 core_area_um2=5.1521e+06 cell_area_um2=1.9369e+06 wire_length_um=8.4472e+06 power_mw=90.25 period_ns=7.299 setup_slack_ns=0.14399 hold_slack_ns=0.052465 timed_endpoints=57946 exceptions=16 excepted_endpoints=2730 max_delays_ns=82.299
   SIGNOFF FAIL camrose_jd (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every target is met: setup by 0.144 ns at slow in func, hold by 0.052 ns at fast, with no slew or capacitance pin over and DRC, LVS, antenna, IR, gatesim, mutants and rtl passing.
The record check fails: setup lies 0.161 ns below r43's baseline row, outside the 2% of the period (0.146 ns) that it allows.
The worst path is no longer r43's: it runs from the result path's broadcast_data[14] into lane 0's g_register[4].stored[14], through a chain of placement buffers in which three sg13g2_buf_1 drive 138 to 149 fF at slews up to 0.94 ns, which the flow's repair did not upsize.
No SRAM pin behind one of the 73 buffers is on it.
The own checks pass: the four-state reset check, the clock tree (clk_jd 2.379 ns insertion at most, flop skew 0.305 ns; 13,163 sinks), the final floorplan and the scan shift through all eight chains (2,135 cycles).

Functional ECO revision
-----------------------

The functional ECO stage on r46's base:

.. code-block:: text

   eco: 9 new cells with pins under clock wires, legalized again (...)
   eco: scratch route 1, wires spliced for 85 changed nets and 42 nets routed again beside them
   eco: keep term slack at slow 2.057 ns before, 1.916 ns after
   eco: 50 cells added (50 in the compare), 1 spares rewired, 0 resized, 0 moved, 0 removed, 127 nets rerouted, 0 of 3184 clock nets changed

Its sign-off (signoff run signoff/camrose_jd_eco.toml from make signoff-eco, -j 8):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 221 s
   PASS  slack        39 of 39 items passed, 282 s
   PASS  frozen       9 of 9 items passed, 374 s
   PASS  routing      6 of 6 items passed, 780 s
   PASS  gatesim      24 of 24 items passed, 1078 s
   PASS  lvs          11 of 11 items passed, 1103 s
   PASS  drc          3 of 3 items passed, 1158 s
   PASS  mutants      2 of 2 items passed, 1228 s
   PASS  ir           2 of 2 items passed, 1310 s
   PASS  rtl          7 of 7 items passed, 1339 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.14399, recorded as 0.30509 (within 0.146)
   figures: bench_slot_cycles=56712 synth_cells=80218 ... cell_area_um2=1.9374e+06 wire_length_um=8.4506e+06 power_mw=90.251 period_ns=7.299 setup_slack_ns=0.14399 hold_slack_ns=0.052464 ... eco_cells_added_moved=50
   SIGNOFF FAIL camrose_jd_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

On a second base, the functional ECO stage keeps its limits and every clock wire (50 cells, none moved, 0 of 3,184 clock nets changed, keep term +1.916 ns), and its revision fails only the record check, on the base's setup figure.
The mutant survivors are the base's, 13 and 98, and the four-state reset check and the scan shift through all eight chains (2,135 cycles) pass on its final netlist.
The layout picture runs/r46_final.png is r46's base revision's final DEF (scripts/layout_picture.py).

Decision
--------

Neither revision of r46 is signed off: each fails the record check alone, on a setup figure 0.161 ns below the baseline of release 1.0, while meeting every target.
The change is kept on branch h35-proxy-nets and is not merged, because taking it would move the recorded baseline down by half its setup margin to remove 73 buffers that do nothing. The new worst path passes through none of the 73 buffers and no SRAM pin; the placement figures equal r45's to the picosecond, and the two runs part from the repair on, so the loss was not separated into the change's share and the later stages' variation.
Release 1.0 keeps the 73 buffers, as the README's open items say.
The antenna guards of the same commit are merged on main (ea646a3), since they change no database that has no antenna violation left.
Not tried: a run of the change with a setup repair that upsizes the placement buffers on r46's worst path, or a second placement seed to tell the change's effect from the route's variation.
