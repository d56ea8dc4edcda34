r22: the flow on the new floorplan
==================================

Question: does the floorplan of commit 865331d (no interior macro rows, banks as teeth on the south row with a 150 um channel), with the designed clock tree, the per-layer RC of this design and the DR23 RTL, hold its placed timing through the tree, repair and routing.
`make route THREADS=8` ran in a clean checkout of commit 90b96a6 with an empty build folder, beside CI's measurement run and other simulations and trials (load up to 22 on 15 cores, so the stage times are long).
The netlist predates commit d4f2ba7 (register names for the rtl check).

Stage times: synthesis 291 s, floorplan 67 s, power grid 23 s, global placement 1,091 s, scan 8 s, placement 1,860 s, clock tree 181 s, repair 2,077 s.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at slow (ns)
     - TNS (ns)
     - hold at slow, fast (ns)
   * - placement, ideal clocks
     - -0.789
     - -62.5
     -
   * - clock tree, before repair
     - -3.220
     -
     - -0.215, -0.100
   * - repair at both corners
     - -1.323
     - -218.5
     - +0.160, +0.027

The placed WNS is not comparable with run r21's -0.309 ns: every stage now reads the layer RC fitted on pass D's routed database (Metal5 0.237 fF/um at slow against the platform's 0.086, placement wires 0.236 against 0.173 fF/um), so estimates carry more load.
The placed worst path is inside the pivot unit, u_core.u_pivot.operand[2] to multiplicand[12], the same path as r19's and r21's.

The tree builds 315 gate and group heads for clk_jd and 6 for clk_ctl, moves 36 heads up the top tree and adds 795 delay buffers; the heads arrive between 2.253 and 2.378 ns at slow (clk_ctl 0.893 to 0.967 ns), placement parasitics.
After repair the worst setup path is a clock-gating check: u_core.u_sequencer.phase[1] (clock at 2.351 ns) to the enable of the FAC1 port's hold gate, whose clock arrives about 1.1 ns earlier.
Balancing each branch to its flops puts every clock gate that much ahead of the registers around it, so every enable path loses it; this is the price of finding DR28's fix and is not yet repaired.
The tightest hold check after repair is u_core.g_fac[1].u_port.wdata[42] to FAC1's A_DIN[42] at fast, +0.027 ns, with the SRAM clocked 0.12 ns ahead of the port register there.

The global route stage ran its 30 congestion iterations and ended with 6 overflows, which stops the flow by design (ALLOW_CONGESTION = 0); run time 111 minutes from synthesis to there.

::

   Metal3          794245        473654           59.64%             1 /  0 /  1
   Metal5         1119325        281696           25.17%             1 /  0 /  5
   Total          3166533       1285740           40.60%             2 /  0 /  6
   [ERROR GRT-0116] Global routing finished with congestion.

All six are horizontal, one track over a capacity of 21 in a gcell, in the 150 um channels under the inner banks: five under FAC2 (x 2,030 to 2,066 um, y 194 to 266 um) and one under FAC1 (x 828 um, y 259 um).
Their nets are lane 2's and lane 1's register cells placed in the channel, SOL1's read data and the banks' read data on their way between lanes, which is the crossing that trial fp6 showed and that the floorplan review (FR1) found short of tracks once the supply via stacks are counted.
The fix is a 190 um channel (commit 6f95d6f), run in r23.
Not run on this database: the timing after global route, the detailed route, the ECO stage, the final stage and the sign-off command.
