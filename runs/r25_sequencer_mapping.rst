r25: the sequencer mapped for depth and Metal5 derated by 0.05
==============================================================

Question: with r24's fences and global route, what do the sequencer's depth-mapped synthesis (commit 48043f9) and more Metal5 over the inner banks (derate 0.05 instead of 0.15, commit 3b5ec1c) gain.
`make route THREADS=6` ran in a worktree of commit 48043f9 with an empty build folder; before its global route, the run's make was restarted on commit 3b5ec1c by a session script, whose flow files differ from 48043f9 only in the global-route derate and the route and ECO stages' layer limits, so no earlier stage was redone.

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - r24
     - r25
   * - synthesized cells
     - 79,812
     - 80,211
   * - global placement, WNS and TNS (ns)
     - -4.02, -910
     - -3.44, -878
   * - placement after repair, ideal clocks (ns)
     - -0.983, -120.6
     - -0.784, -64.7
   * - repair, propagated clocks (ns)
     - -1.484, -496.9
     - -1.821, -371.4
   * - global route before antenna repair (ns)
     - -1.460, -532.9
     - -1.549, -417.7
   * - global route after antenna repair and fill (ns)
     - -2.116, -1,138.5
     - -2.323, -591.5
   * - diodes
     - 578
     - 684

TNS falls at every stage, but the worst path after repair is worse, and it is a tool artifact: u_core.u_sequencer.phase[0] to context_key[8] carries 48 rebuffer buf_1 cells in series from the setup repair, about 5.6 ns of about 8.5 ns of path.
On a copy of the repair database, removing the 149 buffers that stand in series chains of three or more took WNS from -1.821 to -1.524 ns and TNS from -371 to -165 ns before any new repair (scratch script); the setup repair run after it there, with buffering allowed, had made no move in 50 minutes at 2 threads beside three runs and was stopped, so its result is unknown. The repair stage now follows the removal with a setup pass that only resizes and swaps (commit 81e521d).
After the antenna repair the worst path is the operand selection's delay_b_select[10] into lane 3 across FAC2, the mirror of r24's.

Not run when this record was written: the detailed route (started at 19:10), the ECO stage, the final stage and the sign-off command.
