r13: post-freeze RTL candidate for the placed timing bar
=========================================================

Run: `make place THREADS=4` on branch rtl4, twice, on the fixed outline and the flow of commit 47078a6.
The frozen RTL placed at -0.588 ns in r12 against the bar of -0.365 ns, which is the report that a post-freeze change needs.

Changes, each cycle-exact:

- sequencer: the shared part of every lane's term count is the same in the folded column map, so the largest total is that part plus the largest of the partial parts, found from their bits; each row's mask is counted in parallel and the row select picks a finished count; the move tables are built from registered copies of the two masks (assertions `gain_limits_ordered`, `following_limits_ordered` and `move_tables_current`).
- pivot: the update step's product slice is the last select into `multiplicand` and `y`, and `operand_next` merges the slices in a flat AND-OR (assertion `steps_exclusive`).

The old and new term counts were compared for every limit from 0 to 31 (49,664 cases, none differ).
All 11 bench runs pass, the bench built with assertions passes with none firing, the workload's reads and symbols match the golden trace with cycle stamps, and the four unit benches pass.

.. list-table::
   :header-rows: 1

   * - placement, slow, ideal clocks
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - frozen RTL (r12)
     - -0.588
     - -88.4
     - u_pivot.operand[2] to u_pivot.y[15]
   * - sequencer part only
     - -0.447
     - -13.9
     - u_pivot.operand[1] to u_pivot.multiplicand[11]
   * - sequencer and pivot parts (commit 1ce4289)
     - -1.109
     - -110.2
     - u_sequencer.symbol[2] to u_sequencer.code_j[0]

With both parts the pivot's worst path improved to -0.10 ns, but placement repair strung twelve single buffers (about 1.4 ns) on a sequencer path whose gate delay equals that of the first placement.
Before placement the sequencer's worst endpoint went from +0.45 to +1.03 ns of slack.
The bar is not met, the candidate is not on main and has not been routed, and the buffer chains that repair leaves were not removed.
