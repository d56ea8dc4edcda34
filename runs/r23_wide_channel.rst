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

On global-route parasitics with the fitted RC, slow setup reads -5.179 ns (TNS -1,067 ns) before the stage's repair and -6.420 ns (TNS -1,289 ns) after it; hold reads -0.008 ns at slow and -0.121 ns at fast before, +0.107 and -0.035 ns after.
So the estimate now carries the long wires' real load (DR19), and it shows that this database is about 5 ns short at global route, where pass D's platform-RC estimate read -1.474 ns and its sign-off -4.674 ns.
The stage's repair on global-route parasitics worsens setup by 1.2 ns, as run r18 found, and should not stay in the flow as it is.
The detailed route was started and had not ended when this record was written.
Not run: the detailed route, the ECO stage, the final stage and the sign-off command.
