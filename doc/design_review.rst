Camrose-JD design review
========================

The plan was reviewed before design work against Camrose-JD requirements, and every finding below was shown with a failing case.
Rows DR1 to DR17 are the findings of that review, and rows R1 to R6 are cases found in a second reading of the plan.
Rows DR18 to DR24 were read from the records of the first full pass (runs r17 and r19), rows DR25 to DR28 from a review of the revised floorplan and clock plan, row DR30 from the power breakdown of release 1.0 (run r45), and rows FR1 to FR11 from a review of the floorplan as the specification states it, by a reader who had no part in it and ran no flow.
Each row gives the fix that the specification now contains, or the reason that there is none, and the test or run that covers it.

A row is covered when the test or run that it names exists and passes.
Cases are the reference model's slots in tests/cases, and their figures are in Reference model results.
The top-level testbench plays them in twelve runs (workload, codes, pivots, moved_column, stalls, registers, reset_jd, reset_ctl, reset_both, sweep_start, sweep_response and sweep_status, with stalls and reset_both at seed 1), and each row names the run that contains its case.
All twelve runs pass on the RTL of commit 49cb090 in the sign-off command's bench check, and the worst workload slot takes 56,712 clk_jd cycles against the budget of 60,000.
At commit d18ff5f the sign-off coverage check measured 97.97% of lines and 96.43% of branches, and the mutant check found 29 of 30 mutants killed (17 of 20 in control logic).
The surviving mutants are listed in the project README, section Open items.

The flow runs recorded so far are r01 (first synthesis), r02 (first placement) and r03 (global route of the floorplan with the bus nets).
Four passes have been routed (runs r09, r12, r14 and r17, the last three on the frozen RTL) and no functional ECO has been run, so the rows that need one are not yet covered.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 20 13

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DR1
     - g_k taken from the settled last row is the edge symbol's noise, 2.0 to 5.5 dB below each code's mean of diag(R^-1) for 16 Walsh codes on a three-tap channel, so noise-only codes pass the threshold.
     - serious
     - g_k is the middle symbol's value (S_f + S_b - T0)^-1 with a backward recursion, and its measured bound is stated in Camrose-JD specification, section Noise factor method.
     - model measurement of g_k over five channel types, cases noise_below and noise_above in run pivots
     - fixed, passes
   * - DR2
     - Choosing LANES by cell count alone picks three lanes when four synthesize above 31,000 cells, and three lanes take about 75,000 cycles against 60,000.
     - serious
     - LANES stays 4 unless another value is nearer 31,000 cells and meets the cycle budget, and an off estimate corrects the planned size instead.
     - r01 (cell count per unit, LANES kept at 4), slot_cycles of run workload (56,712 against 60,000)
     - fixed, covered by r01, workload passes
   * - DR3
     - A code about 45 dB below the strongest rounds T_kk to 0 while its cross terms stay nonzero, and the saturated reciprocal corrupts every later block, g_k and keep bit.
     - serious
     - Pivot floor at 2^-10 of T0_max. Below it the reciprocal is 0, the code is dead, its mask bit clears at once and its keep bit is 0.
     - cases weak_45db (one response 45 dB down and twelve exactly zero) and mid_death in run pivots
     - fixed, passes
   * - DR4
     - DONE before the output drains lets the next START overwrite CB and SOL under unread symbols when sym_ready stays low.
     - serious
     - Busy from START until the last symbol is accepted, START while busy refused with ERROR.START_BUSY, slot_cycles measured with sym_ready high.
     - run stalls (START and RESPONSE_DATA refused while busy, long back-pressure with every symbol checked), slot_cycles of run workload with sym_ready high
     - fixed, passes
   * - DR5
     - A reset of one domain during a transfer between the clocks clears the held word while the other side captures it, so a torn control or response word is used.
     - serious
     - Held words have no reset and load only while their request is low, so a transfer in flight completes once or not at all.
     - runs sweep_start, sweep_response and sweep_status (each reset in every cycle of the START, response-write and status transfers)
     - fixed, passes
   * - DR6
     - After rst_jd_n alone the clk_ctl copy of the status keeps BUSY at 1, so DONE and the interrupt never come.
     - serious
     - The status sender leaves reset with a status pending, and clk_ctl clears BUSY, sets ABORTED and raises the interrupt from its synchronized copy of rst_jd_n, BUSY and ABORTED at the same edge. The end of a slot is held from the edge at which it ends by two flops, one cleared by each reset, so the status after a rst_jd_n alone reports it as DONE unless rst_ctl_n has also been asserted since that edge.
     - run reset_jd (rst_jd_n mid-slot and while a symbol waits), run sweep_start (rst_jd_n in every cycle of the START transfer), run sweep_status (rst_jd_n in every clk_jd cycle from three before the last symbol's transfer to the first after the DONE interrupt, DONE demanded from that edge on; STATUS reads sampled 0.5 to 68 ns into rst_jd_n; rst_jd_n after a DONE interrupt raises no second one)
     - fixed, passes
   * - DR7
     - The COR and SOL buses cannot pass a 120 um corridor in row C, which had 244 um of free width with RSP0 in it, because only Metal2 and Metal4 run vertically.
     - serious
     - RSP0 and RSP1 moved to the outer rows, COR and SOL share buses by phase, corridors of 300 um (1,250 tracks), Metal5 straps only over macro rows.
     - r03, global route with the bus nets (corridors at 47.5% and 50.6% of their vertical tracks), and r08, the same on the current netlist with every net routed (35.3% south, 49.2% north)
     - fixed, covered by r03 and r08
   * - DR8
     - With columns taken mod 4, lane 0 holds 52 words of a block row, so five rows need 260 of 256 words.
     - serious
     - Folded column map (lane j holds j, 7 - j, 8 + j, 15 - j), 50 words a row, 250 of 256.
     - case m_max (five rows in both recursions) in run reset_ctl, workload0 and workload2 (five rows in all three factors) in run workload
     - fixed, passes
   * - DR9
     - Address hold is 0.85 ns and control hold 0.4 ns at slow, and clock-to-DOUT with real slew leaves about 1.25 ns, not 1.5 ns.
     - minor
     - Hold delay on about 830 macro pins budgeted, macro clock advance chosen from the hold figures, DOUT margin stated as 1.25 ns.
     - timing at slow and fast after the clock tree, macro pin paths listed; r07 and r11 (SRAMs clocked 0.57 to 1.07 ns ahead of their capture flops, hold buffers 1,001 against 1,953 with the SRAMs on a tree of their own), r09 and r12 (sign-off timing of the routed passes)
     - fixed; r14 pass C, after the ECO stage's hold repair, met hold in both modes at every corner in the sign-off slack check (the macro pin paths among them were not read one by one), and r17 pass D missed it on one endpoint at slow (-0.026 ns) and one at fast (-0.013 ns), neither on a macro pin (u_core.u_sequencer.result_survivors[4] and u_core.g_wide[1].u_port.wdata[33], both scan inputs); r12 pass A had missed hold by 1.342 ns at slow and 0.421 ns at fast, on the sequencer's result and busy registers behind the latest clk_jd branch (4.46 ns), and none of the 15 worst hold paths listed at slow or at fast ends on a macro pin (the other misses were not read)
   * - DR10
     - Correlate cannot keep four lanes busy from two single-port response memories with one accumulator a lane (about 5,000 cycles, not 3,040).
     - minor
     - Two accumulators a lane, and every phase's occupancy is stated in the specification.
     - slot_cycles of run workload, which also prints each slot's load, load-to-first-symbol and output cycles
     - fixed, passes
   * - DR11
     - The compacted copy of COR had no phase, no cycles and too little space.
     - minor
     - No copy. A 16-entry table maps compacted index to code.
     - cases drop_first in run reset_jd, drop_middle in run reset_both, out_saturate in run codes, and the drops in middle codes of run workload
     - fixed, passes
   * - DR12
     - With an empty surviving mask, refactor and solve 2 run on nothing and sym_last is never sent.
     - minor
     - An empty mask ends the slot with DONE, the interrupt, a survivor count of 0 and no symbols.
     - case all_drop and the slot with every chip zero, both in run codes
     - fixed, passes
   * - DR13
     - A two-entry skid buffer overflows with three or four output reads in flight when sym_ready falls.
     - minor
     - Output FIFO of eight entries covering every read in flight plus one, reads issued against free entries.
     - run stalls (long and random back-pressure, every symbol checked)
     - fixed, passes
   * - DR14
     - Spare flops placed before detailed routing miss the clock tree and the chains, so using them would change the frozen tree.
     - minor
     - Spares added right after global placement, before scan stitching and the tree, without dont_touch.
     - the scan step's chain report (spares placed after global placement and stitched into the chains), the ECO's frozen clock tree and chain checks
     - fixed, passes (run r44: the functional ECO on r43's base rewires one spare gate and adds 50 cells, and the ECO revision's frozen check, clock tree and chains included, passes 9 of 9 items with no clock net changed)
   * - DR15
     - A 37-bit power compare for the ECO does not fit about 80 gates in one cycle.
     - minor
     - Powers held as 16-bit mantissas on the slot's exponent, so the ECO compare is 20 bits wide.
     - ECO timing and cell count
     - fixed, passes (run r44: the 20-bit compare takes 50 new cells and one spare gate, and the keep bits meet setup at slow by 2.025 ns in the ECO stage; the ECO revision's sign-off slack check passes)
   * - DR16
     - A shift by 4 is 12.04 dB, not 12 dB, so a code 12.02 dB below the strongest is kept.
     - minor
     - The rule is stated exactly as the shifted compare of the statement of work (16 times the power mantissa below the strongest).
     - bench run on the ECO revision: case eco_boundary (codes at 11.90, 12.02 and exactly 12.04 dB below the strongest kept, one mantissa step beyond and 12.10 dB dropped) in run codes +eco
     - fixed, passes (ECO run list 11 of 11 on the RTL of commit 114ed03 with the patch of eco/)
   * - DR17
     - The load phase was left out of the cycle count.
     - minor
     - Load overlaps correlate on disjoint memories, and the budget is recounted in the specification.
     - slot_cycles of run workload, START to the last symbol (56,712 against 60,000)
     - fixed, passes
   * - R1
     - A code that dies after factor rows are stored shifts the compaction, so later readers address those rows at the wrong positions.
     - serious
     - Each stored row keeps the mask in effect for it, and its readers address it with that mask. A death in the noise phase only forces the keep bit to 0 until the refactor.
     - case mid_death in run pivots, and three cases of a code dying two rows before the last, run only in a core-level harness that is not part of the repository
     - fixed; a death in the backward recursion and one at the last forward row are now reached by cases death_backward and death_last_row in run pivots, which came with the fix of DR23 (commit 114ed03, B, B' and the noise factor read with one compaction). On the RTL of r45 (commit be85e51, which contains 114ed03) the sign-off bench check passed run pivots with both cases (death_backward 132 symbols in 17,873 cycles, death_last_row 572 symbols in 57,008 cycles with sym_ready random) and mid_death, and passed 16 of 16 items
   * - R2
     - At five rows a factor that has not settled is reused, and on a channel of two equal paths 15 chips apart g_k is understated.
     - minor
     - None in the plan. The model measures g_k 3.6 dB below the exact middle-symbol value and 2.1 dB below the mean of diag(R^-1) on that channel, STATUS.UNSETTLED reports such slots, and THRESHOLD must carry the margin.
     - model measurement (Reference model results), case m_max in run reset_ctl for the UNSETTLED flag only
     - open. The flag check passes, and g_k stays 3.6 dB low for the middle symbol on that channel.
   * - R3
     - After rst_ctl_n alone the register file could report idle while a slot runs.
     - serious
     - BUSY reads 1 until the first status after the reset arrives, which carries the last slot's end unless rst_jd_n has also been asserted since it, and START and response writes are decided in clk_jd (Camrose-JD interface, section Resets). Every field of a status word takes the end at the same clk_jd edge, so a first status that leaves in the cycle after the end never reads BUSY and DONE together or a short SLOT_CYCLES. While an accepted START waits for the previous slot's end to be sent, the word still reports that slot, ended. A status is sent when every slot starts, and until a START completes after the reset a status with a new tag is taken as a newer slot's, so a slot started by a START whose write rst_ctl_n cut reads BUSY and raises DONE at its end.
     - runs reset_ctl (rst_ctl_n mid-access, while a symbol waits and while idle, then STATUS reads) and sweep_status (rst_ctl_n in every clk_ctl cycle around the DONE transfer, and 0, 100 and 2,000 clk_jd cycles after a slot's end, after which STATUS, the results and SLOT_CYCLES read as before and no DONE interrupt is raised; rst_ctl_n released 6 to 12 clk_jd cycles before the two-code slot's last symbol in four series, each at its own quarter step of clk_jd and lead to clk_ctl, with STATUS read back to back, BUSY and DONE never together and SLOT_CYCLES equal to the slot's count without the reset; a START written at a rst_ctl_n release 20 to 110 ns before that slot's last symbol, with rst_ctl_n again 70 to 160 ns later while it crosses, in 16 trials, after which STATUS never reads BUSY and DONE together, reads BUSY without DONE while a new slot runs, and then its end with SLOT_CYCLES as without the resets and IRQ_STATUS.DONE, or keeps the held slot's end where no slot started)
     - fixed, passes
   * - R4
     - A reset of the sending domain could tear a held word.
     - serious
     - Held-word loads are gated by a registered enable that reset clears and that rises only after release. The minimum reset length is given in Camrose-JD interface, section Resets.
     - runs sweep_start, sweep_response and sweep_status (each reset at minimum length in every cycle of the transfer)
     - fixed, passes
   * - R5
     - A response write during a slot had no defined outcome.
     - minor
     - Refused with ERROR.RESPONSE_BUSY while busy, decided in clk_jd.
     - run stalls (RESPONSE_DATA refused while busy, memory unchanged)
     - fixed, passes
   * - R6
     - Soft symbols had no defined scale, so it changed with each slot's exponents.
     - serious
     - OUT_SCALE gives a fixed scale, and the output stage applies each slot's exponents.
     - every case's symbols compared at the fixed OUT_SCALE scale, case out_saturate in run codes, and the fixed output scale check in run codes (code 6 at equal amplitude in cases scale_base and scale_strong, where code 13, 18 dB stronger, raises sY by one)
     - fixed, passes
   * - DR18
     - The first floorplan placed within 0.5 ns and signed off 4.674 ns short at slow, because rows B, C and D walled the logic apart and 755 nets ran over 500 um round them; row B faced away from its readers.
     - serious
     - Floorplan redesigned inside the fixed outline: broadcast memories in flush edge rows, the factor banks turned upright and standing on the south row as teeth, each lane between its bank's pins and the next bank's back (specification, Floorplan).
     - run r21 (floorplan trials, global route of the current netlist), run r22 (the flow on the new floorplan to detailed route)
     - fixed in the plan; r21 trial fp6 placed at -0.309 ns and no net left its pins' box by over 500 um (old floorplan 59), but over 200 um only 15% fewer (368 against 433), so the order-of-magnitude aim is met only over 500 um; r23 routed in detail with no violation but read -6.581 ns extracted, because the placer put FAC1's port and part of lane 1 behind FAC1 and the global router, with Metal5 as its top layer, treated Metal5 over every macro as blocked; pocket fences for global placement and a global route up to a zero-capacity TopMetal1 answer both (runs r24, r25)
   * - DR19
     - The platform's layer RC read long nets at about half their extracted capacitance, so repair before routing saw too little load (global route -1.474 ns, sign-off -4.674 ns).
     - serious
     - Per-layer resistance and capacitance fitted on this design's routed database against the nominal extraction (scripts/derive_layer_rc.tcl, flow/layer_rc.tcl), read by every stage; the flow's extraction scaled to the sign-off corners.
     - the fit's table by layer and length on run r17 pass D's database; global-route and signed-off WNS of one run
     - fixed; on pass D's database the global-route estimate with the table reads -6.596 ns against -6.594 ns extracted (platform values -1.538 ns); not yet compared with a sign-off of the same run
   * - DR20
     - The tree builder's H-trees gave clk_jd 3.633 ns of insertion and 2.233 ns of skew at slow, and 215 ps of clock-pin slew.
     - serious
     - Designed tree (flow/cts.tcl): gates at their flops, a sized group buffer behind every gate or group head, a five-level top tree balanced to each branch's flops, SRAMs 0.6 ns ahead.
     - scripts/check_clock_tree.tcl on the sign-off SPEF; sign-off clocks check
     - fixed in the flow; estimates before routing: 2.229 ns and 0.209 ns flop spread on r21 trial fp1, head arrivals 2.253 to 2.378 ns in r22; not routed or signed off
   * - DR21
     - The ECO stage destroys every signal wire and reroutes the design (88 minutes), because the detailed router misreads wires to off-grid SRAM and port pins (DRT-1010).
     - serious
     - The stage's first extraction joins each wire's two-point paths into chains, and the detailed router reads a jog ending in the extended point at an off-grid pin as one diagonal (2,511 nets of r23's database after it, none before); the wires are copied before the extraction and put back, and the stage routes only the nets that its repair touches (commit 3ad598a).
     - a closure ECO on a routed database with the sign-off frozen figures
     - fixed in the flow; on a copy of r23's routed database 987 nets were rerouted with no DRT-1010, 0 violations and 0 antenna nets at the end, 109,029 of 109,392 untouched signal nets and 3,171 of 3,188 clock nets unchanged, in 133 minutes at 4 threads; not yet run inside make signoff
   * - DR22
     - The sign-off rtl check left 4,422 of 13,505 register next states unmatched; synthesis recodes state machines and merges registers.
     - serious
     - Synthesis keeps flops from merging, does no state recoding, keeps don't-care bits in wreduce and moves no register into the pivot table.
     - sign-off rtl check
     - fixed; the rtl check passes on the synthesized netlist of commit d4f2ba7 linked into a database of its own (13,434 of 13,470 proved, 36 by random runs), +0.18% area, and on that of commit 48043f9 (13,433 of 13,470 proved, 37 by random runs); not yet on a routed netlist. At the netlist none of the name-keeping settings costs the sequencer more than ABC's own spread (+0.55 to +1.01 ns worst slack over equivalent inputs); the sequencer is now restructured for depth before mapping (+1.550 ns against +0.998 ns)
   * - DR23
     - A code that dies in the backward recursion or at the last forward row was not mapped into the noise factor's compaction, and no case reached it.
     - serious
     - B, B' and the noise factor read with one compaction (commit 114ed03).
     - cases death_backward and death_last_row in run pivots; the workload's golden-trace match
     - fixed; both cases failed on the RTL before the fix and pass after it, bench 11 of 11 with the golden trace
   * - DR24
     - CI ran placement with setup repair and then coverage and mutants, about an hour a landing against 20 minutes.
     - minor
     - CI runs the flow through global placement with the sign-off source checks beside it.
     - CI time on a clean clone
     - fixed; 1,573 s on a clean clone with an empty HOME at commit 90b96a6, with run r22 on the machine beside it, over the 20 minutes aimed at (mutants 930 s)
   * - DR25
     - With a strap pad on every supply band of a turned 256x64, only 740 of its 1,867 Metal5 tracks stay free.
     - serious
     - Metal5 straps along every other pair of bands; crossings counted against the tracks left; the macro's IR drop checked.
     - crossing count and global route; sign-off ir check
     - partly fixed; with straps on the bands' own shapes (FR3, run r31) the floorplan check counts 1,589 to 1,595 free tracks across a bank, and the sign-off ir check passes on the new floorplan and grid (run r36e: 0.08% on the worst rail)
   * - DR26
     - A turned bank's 346 pins need wrong-way Metal2 stubs at spacings down to 0.51 um, and at most 13 lie on the grid.
     - serious
     - The detailed router's pin access on the turned banks run before the floorplan is taken.
     - pin access in run r21; detailed-route DRC
     - pin access clean (every one of 3,868 macro pins has an access point, run r21); the detailed route of the turned banks has not finished (r22)
   * - DR27
     - Four macros in an edge row leave 99 um for the register port or the south pins.
     - moderate
     - Row order, one gap at the register port and one at the clock entry stated, register file below the north gap.
     - the floorplan check's pin sides and keep-outs
     - fixed; the floorplan check passes on r22's and r21's databases (78 pins in the north gap, 20 in the south gap)
   * - DR28
     - sg13g2_slgcp_1 has one drive strength, so a top tree balanced at the gate inputs leaves about 0.56 ns of skew.
     - serious
     - The tree is balanced to each branch's flops with the gate's own delay counted, and a sized buffer follows every gate.
     - scripts/check_clock_tree.tcl on the sign-off SPEF
     - fixed in the flow; estimates only (see DR20)
   * - DR29
     - When a code dies in row M - 2, moving B_(M-1)'s columns back to row M - 2's mask leaves the dead code's column holding a live code's column, and the noise phase reads it, so N subtracts that column's products twice; in simulation probes of three slots G_k was up to 0.15% off the reference model (1,962,805 against 1,960,004), with no keep decision changed there.
     - serious
     - The dead code's column reads as zero in N, as in both solves; a generated case with such a death, a nonzero B_(M-1) and a keep decision near the threshold.
     - cases moved_column_m3, _m4 and _m5 in run moved_column
     - fixed in commit 49cb090, where the noise phase takes the columns that the first move wrote and the move back did not as zero, with no added cycle; the run failed before it at the first case and each case failed alone, and it passes after it, with G_k of every live code of the three cases equal to the reference model's in a simulation probe (before, 18 of 21 differed, the noise-only codes by +1.26%, +2.76% and +4.51%); make bench 12 of 12 with the golden trace unchanged, the ECO revision's bench 12 of 12, and the sign-off bench check 16 of 16 items on the RTL of 49cb090
   * - DR30
     - In r45's sign-off power check (90.2 mW at typical over the workload) the clock network with the flops' clock pins draws 42% of the block. 4,813 of the 13,360 flops sit behind no clock gate and take 13.9 mW at their clock pins and about 15.6 mW more in the tree cells that clock only them, and 1,328 of them in the sequencer and 651 in the result path change in under 10% of the workload's cycles, against 81.2 mW aimed at for release 1.1.
     - moderate
     - Seventeen clock gates of the clock_gate wrapper, with scan_en, each on a load condition that the RTL already has. In the result path each element tag stage and the data that moves with it (lane sums, totals, Booth digits, products, write word, reciprocal) are clocked only when a valid tag enters the stage, the stage's valid on every cycle, and the first write-back's inputs only for an element or a tile word. In the sequencer the code tables are clocked only in the cycle after a mask change, the last rows' tables and the row counts only after a row write, and the response copy words, the pivot input and the slot settings only when they are loaded. In synthesis 10,143 of 13,359 flops sit behind 252 gates, against 8,547 of 13,356 behind 235 in release 1.0, and the cells fall from 80,164 to 80,034. The gated flops' clock pins draw about 4.2 mW less (1,596 flops at the gates' duty in the workload run: tag stages 0.129, tile drain 0.146, sequencer gates 0.005 or less), before the tree cells below the gates and the data path held between tags.
     - make bench (12 runs with the golden trace and assertions), make bench-eco, the four-state reset check on the synthesized netlist; a placed and signed-off run
     - fixed in the RTL; make bench passes 12 of 12 with every read and symbol of the workload at its golden-trace cycle, make bench-eco 12 of 12, and the reset check on the synthesized netlist passes; not yet placed, timed, measured for power or signed off
   * - FR1
     - The crossing counts leave out the via stacks that join every Metal1 rail to the TopMetal1 straps; with them the 150 um channel under an inner bank has about 361 usable tracks, not 517, against 383 nets in r21.
     - serious
     - Keep the stacks out of the channel rows and halos, or widen the channel to 180 to 200 um; count the stack pads in every row of the crossings.
     - r22's and r23's global routes
     - fixed by the wider channel (commit 6f95d6f, 190 um); r22's global route at 150 um ended with 6 overflows, all in those channels, r23's and r24's at 190 um with none, and r24's detailed route with no violation
   * - FR2
     - The north gap holds 266 nets in r21 against about 236 usable tracks, because the placer puts register-file cells in it.
     - moderate
     - A hard placement blockage over the gap, so that only the 78 pin nets cross it.
     - r24's global route
     - answered, no blockage needed; on r45's detailed route (11_route.odb) 123 nets cross the row's inner edge in the gap against 237 usable and 364 vertical tracks on Metal2 and Metal4 (86 tracks taken at mid-height), and 347 nets have wires in it; only 29 of the crossing nets carry one of the 78 pins, directly or through its port buffer, because the register file and the port buffers sit in the gap itself (259 cells: 140 of u_regs, 65 port buffers, 22 placement buffers, 14 of the command crossing and 9 of the clk_ctl tree); the route has no overflow or violation (scripts/gap_crossings.py; final.odb gives 123 crossing nets and 264 cells)
   * - FR3
     - The supply bands of a 256x64 are not periodic (126 steps of 5.62 um, 7 of 5.15 um, 2 of 14.49 um), so straps at a 22.48 um period land on the bands only in one half of each bank, and R90 and R270 in fact put the bands at the same heights.
     - moderate
     - Each bank's straps are laid on its master's own bands, turned with the instance by one rule for both orientations: every fourth band of each net, VDD and VSS alternating.
     - run r31; the floorplan check's bank straps; sign-off grid and ir checks
     - fixed in 78178a5, checked in 9bcd815 (run r31): all 17 VDD and 17 VSS straps of each bank lie on a band with Via4 (r24: 16 of 35 of each, most others on a 0.40 um overlap), every supply pin is reached, at most three bands of a net lie between straps, and 1,589 to 1,595 of 1,868 Metal5 tracks across a bank are free (r24: 1,297 to 1,300); on the same placement the global route's full gcell rows over FAC1 and FAC2 fell from 52 and 53 to 42 and 40; the sign-off grid check passes on r31's placed database, and the sign-off ir check passes on run r36e's routed database with this grid (0.934 mV, 0.08% on VSS)
   * - FR4
     - The output stage also reads CB0 and CB1 at the west end, 2.8 to 4.1 mm away, and the plan does not count those nets.
     - minor
     - Name and count the path; register it in the spine if its slack needs it.
     - placed timing
     - answered, no register needed; on run r26's placed database at slow the worst paths from CB0's and CB1's capture flops into the output stage have +3.060 and +2.560 ns of slack
   * - FR5
     - RSP1, in the south row, is 1,730 um from the register file that writes it.
     - minor
     - Correct the text, and capture the write crossing at RSP1's pins.
     - placed timing
     - answered; no path runs from the register file to RSP1's pins or port registers (register writes reach RSP1 through the command crossing and the loader in clk_jd), and on run r26's placed database the worst path into RSP1's pins has +5.976 ns at slow
   * - FR6
     - The pins of CB1 under FAC0 and of SOL1 under FAC3 detour about 240 um out of their pockets, against about 59 um.
     - minor
     - State the exception or list those 44 bit paths for timing.
     - placed timing
     - answered, no exception; on run r26's placed database at slow the worst paths into CB1's and SOL1's pins have +5.575 and +5.150 ns, and from their data outputs to the capture flops +0.004 and +0.003 ns after the placement stage's repair, so those read paths are the ones to watch in the routed runs
   * - FR7
     - The IR estimate and one sizing sentence use the first estimated outline.
     - minor
     - Recompute on the fixed outline (9.43 ohm a strap, 47 straps a net, 1.58 mV).
     - specification
     - fixed; the power grid table of the specification gives the fixed outline's figures
   * - FR8
     - TopMetal1 straps cover 13.3% against the layer's 25% minimum density, and no fill is stated.
     - minor
     - State the fill step or widen the straps.
     - sign-off drc check
     - open; in r45's final.gds TopMetal1 covers 13.13% of the block (0.690 of 5.254 mm2) against TM1.c's 25% minimum, a rule of the kit's deck over the whole chip with no window (800 um windows at 400 um steps read 12.82% to 13.50%); the flow makes no metal fill (its fill step places filler cells only), the sign-off drc check does not check density, and the kit's TopMetal fill fills inside the seal ring, so the fill must be made at chip level or in the block; with the kit's fill pattern the block would reach at most about 45% (estimate), and straps of about 7.7 um at the 60 um pitch would reach 25% without fill (scripts/layer_density.py)
   * - FR9
     - Four macro pairs in the edge rows abut although the halos are 6 um.
     - minor
     - State that they abut on purpose, check DRC at the joints.
     - sign-off drc check
     - open; the four pairs (CB0 and RSP0, COR0 and SOL0, CB1 and RSP1, COR1 and SOL1) each give 101 M1.b markers in the kit's main rules on a 20 um window round the joint of r45's final.gds, where a Metal1 shape of each macro lies 0.06 um from its edge, 0.12 um apart against 0.18 um; the 24 metal1_pin_Offgrid markers in each window are the SRAMs' own pins, which also appear at RSP0's and RSP1's free edges, where there is no M1.b marker; the sign-off drc check passed on r45, and it does not check inside the kit's SRAMs (project README), whose own shapes make these markers; commit ce38a2f placed each pair 0.96 um apart, where test layouts of the four pairs alone were clean (scripts/joint_drc.py, scripts/joint_gap_drc.py), but the sign-off drc check of run r48c found NBL.c, NBL.d and NW.b1 at every joint (16, 16 and 8 markers), since on the chip the two macros' wells are on different nets; the flow now places them 3.36 um apart, over NBL.c's 3.2 um, which no routed run has checked yet
   * - FR10
     - An access point per pin does not show that the 1,384 stubs of the turned banks route clean together.
     - minor
     - A detailed route with its DRC count on the stubs before the floorplan is accepted.
     - r23's and r24's detailed routes
     - fixed; r23's and r24's detailed routes ended with no violation, the turned banks' pins included (runs/r24_fences.rst)
   * - FR11
     - The tabled floorplan (150 um channel) has not been routed, and its acceptance figure (at most about 75 nets over 200 um, against 755) is not stated.
     - minor
     - Route it, state the count against the aim.
     - r24's global route
     - fixed; on r45's detailed route (11_route.odb) no net's wires leave its pins' box by over 200 um, so none by over 500 um, against the aim of about 75 (the largest is 129 um, 5 nets over 100 um), and final.odb gives the same; r45's global-route guides (10_grt.odb) also leave no box by over 200 um, where r24's had 273 and 10 (scripts/route_detours.py, scripts/guide_detours.tcl and guide_counts.py)
