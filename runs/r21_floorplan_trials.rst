r21: floorplan trials without interior macro rows
=================================================

Question: which arrangement of the twelve macros inside the fixed outline removes the detours round the macro rows (finding DR18) before the flow takes it.
Every trial places commit 1b01ef4's netlist (the synthesis of run r20, before the DR23 and DR22 changes) with the flow of the branch floorplan, runs the placement stage, and then a global route of three congestion iterations written for the trial (the stage's own route with 50 iterations was stopped after 19, at about 40 s an iteration).
The old floorplan is measured on the same netlist: r20's placement stage (commit 02036c1) with the groute stage's full route.
Layer RC is the platform's in every trial, so the figures compare floorplans and not estimates.

Every arrangement keeps the eight broadcast memories in flush rows on the north and south edges (CB, RSP, gap, COR, SOL from west to east, R0 in the north and MX in the south) and turns the four factor banks upright.

.. list-table::
   :header-rows: 1

   * - trial
     - factor banks
     - placed WNS, TNS (ns)
     - overflow after 3 iterations
     - global-route WNS, TNS (ns)
     - nets routed beyond their pins' box by over 200 um, over 500 um
   * - old floorplan (r20)
     - rows C and D
     - -0.337, -8.6 (r19)
     - 0 (full route)
     - -1.190, -500
     - 433, 59
   * - fp1
     - FAC0 and FAC2 flush with the side edges in the north half, FAC1 and FAC3 540 um in, in the south half; FAC2 and FAC3 MXR90
     - -0.396, -12.9
     - 8,533
     - -2.214, -516
     - 613, 0
   * - fp2
     - all four on the south row as teeth, FAC0 and FAC3 flush with the side edges, FAC1 and FAC2 717 um in; FAC2 and FAC3 MXR90
     - -0.366, -14.1
     - 7,126
     - -4.663, -719
     - 487, 0
   * - fp3
     - as fp2 with FAC2 and FAC3 swapped
     - -0.349, -24.6
     - 5,684
     - -2.672, -581
     - 419, 0
   * - fp4
     - as fp2, with each lane's registers moved beside its bank after the initial placement
     - -0.248, -9.9
     - 6,814
     - -4.467, -809
     - 490, 0
   * - fp5
     - as fp4 with FAC2 and FAC3 turned R270
     - stopped at placement (the wrappers' cells still sat on the wrong side)
     -
     -
     -
   * - fp6
     - as fp5 without the lane move, every macro pin held by a fixed proxy cell during global placement
     - -0.309, -8.6
     - 2,304
     - -1.047, -446
     - 368, 0

The count beyond the pins' box is the largest distance by which a net's guides leave the bounding box of its pins.
By the count of run r18, guide length over the half perimeter of the pins' box, the old floorplan has 5,687 nets over 200 um and 891 over 500 um, and the trials 6,311 to 6,447 and 927 to 1,106; that count is dominated by nets of many pins, whose Steiner length exceeds the half perimeter without any detour, so it cannot fall by an order of magnitude and is not used to judge.

Pin access
-----------

The detailed router's pin access was run on fp1's and fp2's macros alone (standard cells removed, 2 threads): every one of the 3,868 signal pins of the twelve macros has an access point, 7,612 planar of 8,696 generated in fp1 and 7,628 of 8,712 in fp2, none by a via, so the turned banks' pins are reached by Metal2 stubs as finding DR26 expects.

::

   #macroGenAp            = 8712
   #macroValidPlanarAp    = 7628
   #macroValidViaAp       = 0
   #macroNoAp             = 0

Findings
--------

In fp1 the inner banks stood in the lanes' way: lanes 0 and 2 were placed partly behind them, and the congestion map shows the 60 um channels under the south banks and the banks' upper ends as the hot spots.
In the teeth arrangement the lanes lie between the banks, but in fp2 and fp3 lanes 2 and 3 each sat behind the other's bank, and moving their registers beside the right bank before the main placement (fp4) did not keep them there.
The cause is the global placer's reading of a MXR90 macro's pins: the cells of FAC2's own wrapper, which connect only to its pins on the west side, were placed behind it on the east side (their centre at x = 2,336 um against the pins at 2,043.5 um), while the database and the detailed router have the pins on the west side.
R270 also faces the pins west and is read correctly, but it puts the supply bands at other heights, so the bank grid is split into an R90 and an R270 grid with their own strap offsets (Via4 counts over FAC0 and FAC2 alike, 97 each).
Every trial with MXR90 banks is therefore void as a judgement of its arrangement.

R270 did not cure it (fp5): the wrappers' cells of every turned bank, R90 ones included, sat along a line level with the bank's lower edge and up to 784 um east of its corner (FAC0's at x = 506, y = 348 um against pins at x = 128.7 um from y = 223 to 1,001 um), which is where the pins of an unturned macro at the same origin would be.
The global placer of this OpenROAD reads a macro's pins without its orientation.
For global placement each macro signal pin now hands its net to a fixed one-pin cell (sg13g2_antennanp) just outside the pin, and takes it back afterwards (fp6).
With that, every wrapper sits at its pins (FAC0's cells at x = 169 um, y = 572 um) and each lane lies in its compartment beside its own bank (lane centres at x = 398, 1,003, 1,535 and 2,378 um), without moving any register by hand.

fp6 places at -0.309 ns (TNS -8.6 ns) against the bar of -0.365 ns, and its three-iteration global route reads -1.047 ns with 2,304 overflows, against the old floorplan's -1.190 ns with none after 50 iterations, on 14.46 m of guides against 14.59 m.
No net leaves its pins' box by more than 500 um (old floorplan: 59), and 368 do by more than 200 um (433).
The overflow lies in the 90 um channels under the two inner banks, which carry 348 and 383 nets across on Metal3 and Metal5 against about 310 usable tracks, and at the inner banks' upper ends.
The channel is widened to 150 um for the flow (BANK_ROW_CHANNEL), which raises the banks' tops to 59% of the core's height; that arrangement is confirmed by run r22's full global route and detailed route, not here.

The count of nets beyond the box fell by an order of magnitude only over 500 um; over 200 um it fell by 15%.
The detours that remain are nets of the broadcast memories and the spine that pass the inner banks' ends, not rows walling the logic.
