r16: buffer chains left by placement repair
===========================================

Question: how much of the placed setup miss is the buffer chains that repair_timing leaves, on the frozen RTL and on the post-freeze candidate.

r12's worst placed path (u_core.u_pivot.operand[2] to u_core.u_pivot.y[15], -0.588 ns) ends in six rebuffer cells and one place cell, all sg13g2_buf_1 of fanout 1 in series, about 0.6 ns of pure delay.
A chain link is taken as a rebuffer* buffer whose input net feeds only it and whose output net feeds one pin, next to another such buffer.

Trials on saved placements (OpenROAD scripts of the session, 3 to 6 threads, slow corner, ideal clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - placement
     - removed
     - after removal
     - after repair_design
     - after repair_timing -skip_buffering
     - after detailed placement
   * - frozen RTL, r12 pass B (commit b79584f), -0.588 ns, TNS -88.4 ns
     - every series buffer (1,413)
     - -2.688
     - -1.415
     - -1.041
     - -1.072
   * - same
     - chain links only (21)
     - -0.579
     - -0.579
     - -0.492
     - -0.517 (TNS -54.3)
   * - candidate of branch rtl4 (commit 1ce4289, r13), -1.109 ns
     - chain links only (13)
     - -0.888
     - -0.888
     - -0.802
     - -0.828 (TNS -81.4)

Removing every series buffer undoes the repair of long wires as well; removing only the links of chains loses nothing.
On the candidate, the worst path after removal is a sequencer path (symbol[0] to term[1]) of about 30 stages with placement buffers on its long nets, not a chain.

The placement stage now removes chain links after its setup repair and repairs setup once more by sizing and swaps (flow/place.tcl, repair_chain_links).
`make place THREADS=5` of that stage on r12 pass B's scan database (frozen RTL, fixed outline): 21 links removed, placed WNS -0.488 ns and TNS -49.9 ns (r12: -0.588 and -88.4), worst path u_core.u_sequencer.row[0] to itself, hold -0.701 ns before the tree (unchanged), design area 2,841,506 um2 against 2,839,901 um2, stage time 931 s.
The bar of -0.365 ns is still not met.
