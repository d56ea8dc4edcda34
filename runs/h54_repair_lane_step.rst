h54: the place stage's lane step in the repair stage
=====================================================

Question: whether the repair stage, run with the place stage's lane-buffer step after its repairs, leaves no lane buffer outside its pocket, and at what cost in timing and routing.

Cause: r53's final floorplan check fails on wire80090, an sg13g2_buf_8 that the repair stage's repair_design put on net67161 (driven by place67161 at (1720, 809) um) to drive two of lane 3's cells at x 2,242 and 2,318 um, east of FAC2 (x 2,043 to 2,162 um); the buffer stands at (1962.5, 822.1) um, west of FAC2. scripts/lane_pockets.py finds it first in r53's 9_repair.odb; 6_place.odb has none outside either pocket. The place stage calls place_lane_buffers (flow/lane_fences.tcl) before and after its detailed placement, and the repair stage does not, so the buffers that its repairs add stay where the legalizer puts them.

Change (runs/h54_repair_lane_step.patch, written by git diff in the trial's worktree of d6c9ae2): the repair stage sources flow/lane_fences.tcl and runs place_lane_buffers before its detailed placement and up to twice after it, as the place stage does; the stage's inputs list flow/lane_fences.tcl.

Run: a worktree of d6c9ae2 with the patch, with a build folder holding r53's outputs up to 8_cts.odb, so that make ran the repair and grt stages alone (`nice make grt THREADS=3`, beside r53's ECO sign-off):

.. code-block:: text

   lane buffers: moved into the pockets, lane 0 0, lane 3 1
   lane buffers: moved into the pockets, lane 0 0, lane 3 0
   9_repair.odb lane 3: buffers with driver and loads in the pocket 1762, outside it 0
   lane pockets: pass

.. list-table::
   :header-rows: 1

   * - figure
     - r53
     - h54
   * - setup WNS after repair, slow (ns)
     - -0.275
     - -0.275
   * - hold WNS after repair, fast (ns)
     - +0.037
     - +0.037
   * - setup WNS at global route, slow (ns)
     - -0.229
     - -0.206
   * - TNS at global route (ns)
     - -4.979
     - -4.890
   * - hold WNS at global route, fast (ns)
     - +0.003
     - -0.000
   * - overflow at global route
     - 0
     - 0
   * - global-route wire length (um)
     - 10,544,580
     - 10,541,253

The step moved the one buffer and cost nothing that the global route shows; the hold reading at fast moves by 3 ps, and the ECO stage repairs hold on the routed database in either flow. The change is not in main's flow, because no layout with it has been routed and signed off: main's flow stays that of r53 (d6c9ae2). `make final THREADS=4` of the trial was then started, beside r53's sign-offs. Its detailed route ended with no violation in 4,027 s, and its ECO stage's extraction before the repairs read setup +0.006 ns at slow, against r53's -0.021 ns. The ECO stage had not ended when this record was written, and nothing after it is recorded here.
