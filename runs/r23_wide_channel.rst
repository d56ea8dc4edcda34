r23: the new floorplan with a 190 um channel and the DR22 netlist
=================================================================

Question: does widening the channel under the banks from 150 to 190 um remove r22's six global-route overflows.
`make route THREADS=12` ran in a clean checkout of commit 6f95d6f with an empty build folder, so its netlist is the synthesis of commit d4f2ba7 (register names kept for the rtl check, DR22), unlike r22's.

The same netlist (RTL of 114ed03, synthesis script of d4f2ba7), linked into a database of its own beside the run, passes the sign-off rtl check (`signoff run --only rtl`): 13,434 of 13,470 registers' next states proved equal and the other 36, sequencer population counts and compaction tables, equal over 64 random runs of 20,000 cycles; the previous synthesis script gave 4,525 of 13,506 differing, with 132 RTL and 47 netlist registers unpaired.

Stage times: synthesis 182 s, floorplan 45 s, power grid 13 s, global placement 629 s, scan 7 s, placement 1,900 s, clock tree 239 s, repair 1,219 s.
The floorplan check passes on the scan database (1,297 to 1,300 free Metal5 tracks over each bank, 8 chains of 1,860 and one of 209 flops).

.. list-table::
   :header-rows: 1

   * - stage
     - r22 (150 um, synthesis before d4f2ba7)
     - r23 (190 um, synthesis of d4f2ba7)
   * - placement WNS, TNS at slow (ns)
     - -0.789, -62.5
     - -1.109, -349.0
   * - clock tree, before repair (ns)
     - -3.220
     - -3.903
   * - repair, WNS and TNS at slow (ns)
     - -1.323, -218.5
     - -2.159, -750.2
   * - hold after repair, slow and fast (ns)
     - +0.160, +0.027
     - +0.128, +0.039
   * - clk_jd head arrivals at slow (ns)
     - 2.253 to 2.378
     - 2.226 to 2.354

The placed worst path has moved from the pivot unit into the sequencer (u_core.u_sequencer.symbol[0] to count_lower[4]) and TNS grew fivefold.
Synthesis without state recoding and without merging equal flops, which the rtl check needs, costs the sequencer's cones their one-hot decode and duplicates: the area cost measured at synthesis was 0.18%, but the timing cost was not measured there, and it is larger than the placement's margin.
This is a weakness of the DR22 fix; recoding the three state machines by hand in the RTL (cycle-exact) or recording the encodings for the check are the ways left to try.

The global route (1,945 s) ends with no overflow on 11.12 m of wire, so the 190 um channel removes r22's six overflows.

::

   Metal5         1119721        253065           22.60%             0 /  0 /  0
   Total          3167775       1235095           38.99%             0 /  0 /  0

On global-route parasitics with the fitted RC, slow setup reads -5.179 ns (TNS -1,067 ns) before the stage's antenna repair and -6.420 ns (TNS -1,289 ns) after it; hold reads -0.008 ns at slow and -0.121 ns at fast before, +0.107 and -0.035 ns after.
The stage ran no timing repair (GRT_REPAIR = 0), so the 1.2 ns lost there came with the 1,313 diodes of the antenna repair, their legalization and the incremental reroute; an earlier version of this record put it on a repair that did not run.
So the estimate now carries the long wires' real load (DR19), and it shows that this database is about 5 ns short at global route, where pass D's platform-RC estimate read -1.474 ns and its sign-off -4.674 ns.

Detailed route and extraction
-----------------------------

The detailed route (2,043 s at 12 threads) ended with no violation on 9.08 m of wire and 803,484 vias; its antenna check found 92 nets and 112 pins over the ratio.
The route stage's database was then extracted by the flow's own extraction, scaled to the sign-off corners, without the ECO stage (`make run-tcl` of a scratch script beside the run):

.. list-table::
   :header-rows: 1

   * - figure
     - global route, fitted RC
     - route stage, extracted
   * - slow setup WNS, TNS (ns)
     - -6.420, -1,289
     - -6.581, -1,127
   * - hold WNS, slow and fast (ns)
     - +0.107, -0.035
     - -0.171, -0.101
   * - slew and capacitance violators
     - not counted
     - 510

The global-route estimate is within 3% of the extraction, so the fitted layer RC (DR19) holds on the new floorplan as it did on pass D.

Cause
-----

The worst path ends in lane 1 (ii_factor[32] to term_re_carry[20]): a buf_1 drives 0.417 pF with a 2.6 ns slew into a flop 171 um away, and its net was routed 2,023 um.
The driver sits west of FAC1 and the flop east of it, and the route went round the bank's end.
Over FAC1 and FAC2 the global route left only 46 and 43 nets crossing on Metal5, although 714 and 585 nets have pins on both sides of them within their height; its gcell use on Metal5 over the banks reads 12 to 17 of 17 tracks in every row.
The placer had put the cells there (unit map below, from the placement database): 208 of FAC1's port cells, its write-data and pending-data flops among them, and 196 of lane 1's sit behind FAC1, whose pins face east, and 66 of FAC2's port cells behind FAC2.
The global placer measures nets by their bounding box and does not see that a bank blocks every layer but Metal5, so a flop 145 um from its SRAM pin across the bank costs it no more than one beside it.
The worst slews of the extraction are FAC1's own data inputs (A_DIN[45] 3.71 ns against the 0.60 ns limit) for the same reason.

.. image:: r23_units.png

A global route with the Metal5 straps and their vias removed over FAC1 and FAC2 (a scratch experiment on the repair database, five rounds) crossed 226 and 229 nets against 179 and 165 with them, so the straps are not what stops the crossings; the demand for Metal5 over the bank exceeds its tracks once a bank's port logic is behind it.
Lanes, their banks' ports and wrappers are therefore fenced for global placement between their bank's pins and the next bank's back, as the floorplan plans them (commit 6acd8c8, run r24).

Not run: the ECO stage, the final stage and the sign-off command on this database.
