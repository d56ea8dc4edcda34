Camrose-JD specification
========================

Camrose-JD is the joint-detection active-code detector of a TD-SCDMA handset modem.
For each downlink timeslot it equalizes up to 16 candidate codes (SF 16, 16-chip channel window) over both 352-chip data fields by zero forcing, drops every code whose output power is too weak against its own output noise, and equalizes the surviving codes again.
The soft symbols of the surviving codes leave on the symbol port.
The block is one flat partition in IHP SG13G2 with about 81,000 standard cells (measured at synthesis, against the statement of work's estimate of 31,000) and 12 single-port SRAMs, built around an array of four complex multiply-accumulate lanes that every phase shares.
What is seen at the ports and registers is specified in Camrose-JD interface.
This document is the plan from which the RTL, the testbench, the reference model and the flow are written, and its source is Camrose-JD requirements.

=====================  ========
target                 value
=====================  ========
clk_jd                 137 MHz (7.299 ns) at slow_1p08V_125C with 5% OCV, hold at every corner
clk_ctl                65 MHz (15.384 ns), asynchronous to clk_jd
scan shift clock       20 MHz on both clock ports
slot time              at most 60,000 clk_jd cycles from the clk_jd cycle in which START is accepted to the last symbol accepted, worst slot, sym_ready high
planned size           about 81,000 cells (measured) and 12 SRAMs, four lanes     
outline                rectangle of about 1.6:1, starting utilization 52%, fixed at RTL freeze
routing                signals on Metal1 to Metal5, power on Metal5 and TopMetal1, TopMetal2 left to the chip
clock insertion delay  at most 3.0 ns
static IR drop         at most 3% on each rail
=====================  ========

Slot processing
---------------

The host fills the response memories and the control registers through the register port and sets START.
The sequencer then issues the phases below in this order onto the lane array.
A lane performs one complex MAC a cycle (16 x 16 multipliers, 40-bit accumulators, conjugate and negate options) and writes back through the WB operation of the Arithmetic section.
Every phase reads and writes only the memories given in the Memories section.

=========  ========
phase      work
=========  ========
load       The loader reads 367 chips of each field from the burst buffer into CB0 and CB1 while correlate runs, because the two phases use disjoint memories.
correlate  A first pass over RSP0 and RSP1 forms the code energies and copies the responses into every factor memory. T0 (16 x 16 Hermitian, 31 taps) then goes into COR0 and T1 (16 x 16, 15 taps) into COR1, each lane reading its codes from the copy while RSP0 and RSP1 broadcast the other operand.
match      y = A^H e for both fields, 31 taps an output, into SOL0 and SOL1, from the response copy and the chips broadcast from CB0 and CB1.
factor     Banded block Cholesky factor into FAC0 to FAC3, exact for block rows 0, 1, ... until a row settles or five rows are stored. The last stored row serves every later block row.
solve 1    Forward and back substitution of both fields together, so one factor read serves both. z and then x are written in place in CB0 and CB1.
noise      The backward recursion to the same settling rule, then the noise matrix N, its factor C, W = C^-1 and G_k for every live code. Its working rows take factor rows that solve 1 no longer needs.
rank       P_k of every live code from x, the maxima, and one keep decision a cycle into the surviving mask.
refactor   The factor over the surviving codes, compacted through the code table. Skipped when nothing was dropped.
solve 2    Both fields over the surviving codes, in place in SOL0 and SOL1. Skipped when nothing was dropped.
output     Soft symbols of the surviving codes from SOL (or from CB when solve 2 was skipped) through the output FIFO.
=========  ========

Noise runs after solve 1 so that its working rows can take the place of factor rows that solve 1 no longer needs.
At five stored rows the factor occupies 250 of the 256 words of each FAC bank, and no other memory offers a bank a lane for the backward recursion.
Solve 1 does not depend on the noise phase, because a code that dies at the noise pivot keeps its mask bit for the first solve.

Schedule and cycle count
~~~~~~~~~~~~~~~~~~~~~~~~

The MAC counts below are the reference model's exact counts for the sustained workload's heaviest slot (15 of 16 codes active, four paths, five rows in every recursion), from Reference model results, section Work per phase.
The occupancies and cycle counts are estimates of the architecture, with every pivot taken as fully exposed (18 cycles), and will be replaced by the figures that the sustained workload measures.

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 12 12

   * - phase
     - complex MACs
     - schedule on four lanes
     - occupancy (estimate)
     - cycles (estimate)
   * - load
     - none
     - 734 reads, one a cycle, under correlate
     -
     - hidden
   * - correlate
     - 8,056
     - two accumulators a lane, so that each response read serves two entries
     - 84%
     - 2,400
   * - match
     - 21,824
     - chip words broadcast to the lanes, both fields together
     - 89%
     - 6,100
   * - factor
     - 23,112
     - lanes take the folded columns, 80 pivots (1,440 cycles exposed)
     - 75%
     - 7,700
   * - solve 1
     - 34,880
     - both fields together, dependent updates interleaved between fields
     - 80%
     - 10,900
   * - noise
     - 29,352
     - as the factor, 96 pivots (1,728 cycles exposed)
     - 75%
     - 9,800
   * - rank
     - 704
     - power sums from CB, 16 decisions
     - 88%
     - 200
   * - refactor
     - 19,225
     - compacted, 75 pivots (1,350 cycles exposed)
     - 72%
     - 6,700
   * - solve 2
     - 30,780
     - as solve 1, surviving codes only
     - 80%
     - 9,600
   * - output
     - none
     - 660 symbols, one a cycle
     -
     - 660
   * - total
     - 167,933
     - with about 300 cycles of phase changes
     - 79%
     - 54,400

The estimate leaves 5,600 cycles (9%) of the 60,000-cycle budget and uses about 218,000 lane-cycles, in line with the statement of work's 220,000.
Three lanes would need about 72,000 cycles, which is why the lane count stays at four (see LANES in the Units section).
The measured figures enter the following table from the sustained workload's per-phase cycle counts and its line ``FIGURE slot_cycles``.

.. list-table:: Measured cycles of the worst slot (workload2, 15 codes kept, M = 5)
   :header-rows: 1
   :widths: 40 30 30

   * - phase
     - cycles, measured
     - lane occupancy, measured
   * - response copy and code energies (load runs beneath)
     - 256
     - 48%
   * - correlate (T0, T1)
     - 2,200
     - 100%
   * - match
     - 5,456
     - 100%
   * - factor
     - 7,531
     - 74%
   * - solve 1 (forward, backward)
     - 4,499 + 7,013
     - 89%, 57%
   * - output powers
     - 352
     - 50%
   * - backward recursion and noise factor
     - 9,278
     - 76%
   * - W and gains
     - 1,360
     - 15%
   * - rank
     - 209
     - 
   * - refactor
     - 6,929
     - 73%
   * - solve 2 (forward, backward)
     - 4,086 + 6,792
     - 86%, 52%
   * - output
     - 666
     - 
   * - slot_cycles (worst slot, workload2)
     - 56,712
     - 72% mean, 163,519 MACs

The phase counts come from the core-level harness at commit 2525db9, and the total is the figure bench_slot_cycles of the sign-off command's bench check on the same RTL (FIGURE slot_cycles 56712, against the limit of 60,000).
The measured total is 2,300 cycles above the estimate, mainly because backward substitution keeps the lanes only 52 to 57% busy.
A slot in which no code is dropped skips the refactor and solve 2, 17,807 cycles of the worst slot.

A slot period of 675 us is 92,475 clk_jd cycles.
A slot of 60,000 cycles (438 us) therefore leaves at least 237 us in which the block is idle and the host can write the next slot's 512 response words and its control registers.
At 16 clk_ctl cycles for each crossing write and about three more for the host's side of the handshake, 520 writes take about 152 us.

Slot control
------------

The datapath is busy from the cycle in which START is accepted until the last symbol of the slot has transferred, or until the slot ends without a surviving code.
START while busy is refused, because the next slot's load would overwrite CB and SOL under symbols that have not been read.
START and RESPONSE_DATA writes are both decided in the clk_jd domain, so a response write that races START is either written before the slot or refused.
THRESHOLD, FIELD_BASE and OUT_SCALE are captured at START and are constant during the slot.
The register outcomes of all these cases are given in Camrose-JD interface, sections Slot control and Requests that meet on one resource.

A slot ends early in three cases.
If D_max is 0, or if every code is dead after the first factor, the slot ends with DONE and no symbols.
If the surviving mask equals the live mask after rank, refactor and solve 2 are skipped and the first solution is output.
If the surviving mask is empty, the slot ends with DONE, a survivor count of 0 and no symbols.

Number formats
--------------

Every stored value is complex with 16-bit two's-complement I and Q ({Q, I}, I in the low half), two to a 64-bit word and one to a 32-bit response word.
Chips are 12-bit I and Q, sign-extended.
Each slot has its own correlation exponent sT, matched-filter exponent sY and power and gain exponents eP and eG, and the output stage removes the slot's exponents so that the symbol scale set by OUT_SCALE is the same in every slot.
The formats, exponents and every rounding are defined in the Arithmetic section, which the reference model follows bit for bit.

.. include:: arithmetic.rst

Pivot floor and dead codes
--------------------------

The pivot unit compares every final diagonal accumulation with the floor F of the Arithmetic section (2^-10 of T0_max, 30.1 dB) and flags every value at or below it, zero and negative values included.
Below the floor it returns a reciprocal of zero and marks the code dead.
A dead code's column contributes nothing, its mask bit clears in the cycle the pivot reports it, and the ranker forces its keep bit to 0.
Without the floor, a response far below the strongest would round T_kk to zero while its cross terms stay nonzero, and the saturated reciprocal would corrupt every later block.

A death in the first factor is the one event that compacts the index space in the middle of a pass.
Every later block row is formed over the smaller mask, and rows already stored keep the mask that was in effect for them (see Factor memories).
A death in the backward recursion or at the noise pivot leaves the mask unchanged and only forces the keep bit to 0.
A death in the refactor, which only rounding near the floor can cause, clears the code's surviving bit, so the code gives no symbols and KEEP and SURVIVORS report the codes that remain.
The reference model places a code about 30 dB below the strongest at the first pivot and about 1 dB earlier at the noise pivot (Reference model results, section Weak codes and saturation).

Noise factor method
-------------------

The threshold of each code scales with g_k, the diagonal entry of R^-1 for the middle symbol of the field.
It is formed as (S_f + S_b - T0)^-1 from the last off-diagonal blocks of the forward factor and of a backward recursion run to the same settling rule, as the Noise factor subsection of Arithmetic defines.
This costs about one more factor (29,352 MACs in the heaviest slot) and replaces the edge value of the settled factor, which the reference model finds up to 8 dB below the mean of diag(R^-1) on multipath channels.

The bound of the method is the one measured by the reference model over 24 slots at a chip SNR of 15 dB for each channel (Reference model results, section Noise factor).
A noise-only code can therefore appear up to 1.8 dB stronger against the threshold than it is, or 2.1 dB on the channel of two equal paths 15 chips apart, and THRESHOLD must include that margin.

=========================================  ==============================  ===============================
channel                                    g_k against mean of diag(R^-1)  g_k against middle-symbol value
=========================================  ==============================  ===============================
one to four paths                          -1.8 dB to +0.3 dB              -3.3 dB to 0.0 dB
two equal paths 15 chips apart, full load  -2.1 dB                         -3.6 dB
=========================================  ==============================  ===============================

The understatement comes from factors that stop at five rows before they settle, and STATUS.UNSETTLED reports every slot in which that happened.
W is held with 10 fractional bits, so it saturates at 32 when a noise pivot lies within a factor of two above the floor and T0_max is below 16,384, and the measured effect on g_k is at most 0.2 dB.

Ranker and keep term
--------------------

The ranker receives P_k and G_k of every live code, holds the strongest power and gain, and, once all of them are final, decides the codes in increasing code order, 11 cycles a code, with the threshold product formed by a shift-and-add multiplier (196 to 231 cycles from the last input to the surviving mask).
Each decision passes through one registered keep term into the surviving mask, which is the head of the issue loop.
Powers and gains are held as 16-bit mantissas on the slot's exponents eP and eG, so the keep compare is exact on the mantissas as the Arithmetic section states.

The ranker also holds the strongest power as a 16-bit mantissa (Pm_max), which the base revision's keep term does not use and the ECO revision below compares with.
The ECO revision's compare is a 20-bit comparison of registered operands, and it enters the keep term through one AND gate, for which the base revision leaves slack on that path.
Four spare scan flops and about 150 spare gates with tied inputs are placed beside the ranker right after global placement, before scan stitching and the clock tree, so that the chains and the tree include them.

ECO revision
~~~~~~~~~~~~

The ECO revision is delivered beside the base revision and adds the functional change of Camrose-JD requirements, section 5: a code is also dropped when its output power is more than 12 dB below the slot's strongest code.
The rule is the statement of work's shifted compare on the ranker's mantissas, exactly:

- keep_k = 0 also when 16 Pm_k < Pm_max, where Pm_max = floor(P_max / 2^eP) is the strongest code's mantissa and Pm_k, eP and P_max are those of Ranking and the keep rule in the Arithmetic section.

A ratio of 16 is 12.04 dB, and a code at exactly that ratio (16 Pm_k = Pm_max) is kept, so a code 12.02 dB below the strongest is kept and the strongest code always passes.
The rule only clears keep bits that the threshold compare has set, and the refactor, solve 2 and the output then run over the smaller surviving set as in the base revision.
STATUS.KEEP and SURVIVORS report the result, no register or status bit is added, and ID reads the same in both revisions.

P_max is taken only over the codes that are alive at both pivots.
A code that is dead at the noise pivot can hold a noise-enhanced power far above every live code (18 dB in the case noise_dead), and the compare against it would otherwise drop every live code.

Because the rule acts on mantissas, the dB figures of a test are mantissa ratios.
The case eco_boundary has Pm_max = 61,952 and places codes at 11.90 dB (Pm_k = 4,000), 12.02 dB (3,891) and exactly 12.04 dB (3,872, so 16 Pm_k = Pm_max), which are kept, and one mantissa step beyond the boundary (3,871, 12.042 dB) and at 12.10 dB (3,820), which are dropped.
On the ECO revision, the base case scale_strong loses codes 2, 6 and 9, which lie 18.06 dB below code 13, and every other base case gives the same outputs as on the base revision.

Memories
--------

Each macro stands behind its own wrapper, sram_256x64 or sram_256x32, which ties the bit masks to all ones, the BIST inputs inactive and A_DLY to 1, and captures DOUT in a flop at the pin edge.
Because the bit masks are tied high, every write writes a whole word, and two 32-bit entries are assembled before a write to a 64-bit memory.
A read has a latency of two cycles from address to captured data.

.. list-table::
   :header-rows: 1
   :widths: 16 14 50 20

   * - memory
     - macro
     - contents
     - words used
   * - RSP0, RSP1
     - 256x32
     - responses of codes 0 to 7 and 8 to 15
     - 256 each
   * - COR0
     - 256x64
     - T0 of all 16 codes
     - 128
   * - COR1
     - 256x64
     - T1 of all 16 codes
     - 128
   * - FAC0 to FAC3
     - 256x64
     - a copy of the responses during correlate and match, then factor block rows in the folded column map and the noise phase's rows
     - 256 for the copy, 250 at five rows
   * - CB0, CB1
     - 256x64
     - field 1 and field 2 chips, then z and x of solve 1
     - 184, then 176
   * - SOL0, SOL1
     - 256x64
     - y of field 1 and field 2, then z and x of solve 2
     - 176

Response and correlation memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tap n (0 to 30) of code k is word 32(k mod 8) + n of RSP0 for k below 8 and of RSP1 otherwise, so RESPONSE_POINTER value v addresses word v of RSP0 for v below 256 and word v - 256 of RSP1.
Word 32(k mod 8) + 31 is never read.
T0[i][j] is held in COR0 at word 8i + floor(j/2), in bits 31:0 for even j and bits 63:32 for odd j, and T1[i][j] at the same place in COR1.
Both matrices are stored in full and by code index, and the refactor reaches them through a 16-entry table from compacted index to code, so no compacted copy exists.
COR and SOL are never active in the same phase, which lets COR0 share its read and write buses with SOL0, and COR1 with SOL1.

Factor memories
~~~~~~~~~~~~~~~

From the start of a slot to the end of match the factor memories hold a copy of the responses.
Every bank receives the whole copy, tap n of code k in word 16k + floor(n/2), in bits 31:0 for even n and bits 63:32 for odd n, with tap 31 written as 0.
Lane j reads codes j, 4 + j, 8 + j and 12 + j from its own bank in correlate and match, and the factor then writes over the copy.

A block row is stored over the mask in effect when the row was started, and its codes take compacted positions 0, 1, ... in increasing code order.
Lane j owns the compacted columns j, 7 - j, 8 + j and 15 - j, its slots 0 to 3, which balances the triangle so that every lane holds 34 triangle entries (30 of L and 4 reciprocals) and 64 entries of B.

====  ========  ========  =========  ========
lane  slot 0    slot 1    slot 2     slot 3
====  ========  ========  =========  ========
0     column 0  column 7  column 8   column 15
1     column 1  column 6  column 9   column 14
2     column 2  column 5  column 10  column 13
3     column 3  column 4  column 11  column 12
====  ========  ========  =========  ========

A block row takes 50 words of every bank, B_p in its first 32 words and the triangle in the last 18.
Row area i is words 50i to 50i + 49, and the forward factor and the refactor keep block row p in row area p, so that five rows take words 0 to 249.
Words 250 to 255 hold only the response copy.
B and the triangle are both stored in row pairs: the entry of compacted row r lies in bits 31:0 of its word for even r and in bits 63:32 for odd r.
Within a row area of FAC j:

- The entry of B_p in row r and the column of slot s is word 8s + floor(r/2).
- The triangle column c of slot s starts at its diagonal, and its entry in row r >= c is word 32 + o_s + floor(r/2) - floor(c/2), with o_0 = 0, o_1 = 8 - floor(j/2), o_2 = 13 and o_3 = 17 - floor(j/2).

The diagonal entry (r = c) holds the reciprocal of the diagonal, m in bits 15:0 and e in bits 21:16, sign-extended to bit 31, and the entries r > c hold L[r][c].
For odd c, bits 31:0 of the column's first word are written as 0, so two halves of every lane's 18 triangle words are unused.
In the last pair of every column of B and of the triangle, a half for a row beyond the row's last position is written as 0.
Pairs beyond that are neither written nor read.

The rows of B_p and of the triangle and the columns of the triangle take their positions from row p's own mask.
The columns of B_p take theirs from the mask of row p - 1, so a code that died at its pivot in row p - 1 keeps a column in B_p, which is zero because the code's reciprocal is zero.
The sequencer keeps the 16-bit mask that was in effect for every stored row, and every reader addresses a row with its own mask and the columns of its B with the mask of the row before.
A code that dies after a row is stored therefore keeps its position in that row.
The refactor writes over the same row areas with its own masks.

Block rows M and later reuse row M - 1, whose B columns follow the mask of row M - 2.
When a code died in row M - 2, the columns of B_(M-1) are therefore moved, word by word and from bank to bank, to their positions in the mask of row M - 1 before forward symbol M, and back to their positions in the mask of row M - 2 before backward symbol M - 2.
The move back does not rewrite the column of a code that died in row M - 2, which keeps the copy of a live column that the first move placed there.
Both solves read that column only for the dead code itself, whose reciprocal in row M - 2 is zero.
The noise phase reads every column of B_(M-1), so the sequencer keeps the positions that the first move wrote and the move back did not, and in the products of N the lanes take the entries of those columns as zero.
N is therefore formed from the zero column of the Arithmetic section, with no cycle added to the moves or to the noise phase.
The cases moved_column_m3, _m4 and _m5 have such a death with a nonzero B_(M-1).

After solve 1 the noise phase takes the row areas that the solves no longer need, and the forward factor's row M - 1, whose B the noise matrix N needs, stays in place (M is at least 2).
The backward recursion alternates its rows between row areas 0 and 1 when M is 3 or more, and between row areas 2 and 3 when M is 2, in the same map as the forward factor.
Its last row holds the B' that N needs.
The noise factor C takes the triangle words of a third row area: area 0 when M is 2, area 3 when M is 3 and area 2 when M is 4 or 5.
The B words of that area are not used, and W = C^-1 is not stored: the gains form each column of W in the lanes' registers from C.

The backward recursion starts from the mask of row M - 1 of the forward factor and keeps it for every row, and N, C and W take their positions from the same mask, so the rows of B, B' and the noise factor are read with one compaction.
The columns of B keep the mask of row M - 2, as above.
A code that died at the last forward row, or that dies in the backward recursion, keeps its position in every later backward row and in N, and each of its pivots there is taken as dead, so its reciprocal is zero and its column adds nothing to any other entry.
Such a slot therefore carries one more position for each of these codes through the rest of the backward recursion, the noise factor and the gains.
Read at the live mask's positions instead, B or B' would give every code above the dead one the entries of another code, which the cases death_last_row and death_backward turn into wrong keep decisions.

Chip and solution memories
~~~~~~~~~~~~~~~~~~~~~~~~~~

Word w of CB0 holds chips 2w (bits 31:0) and 2w + 1 (bits 63:32) of field 1, for w = 0 to 183, and the chip beyond 366 is written as 0. CB1 holds field 2 the same way.
Vectors are stored by code index, value (s, k) at word 8s + floor(k/2), in bits 31:0 for even k and bits 63:32 for odd k, for s = 0 to 21.
SOL0 and SOL1 hold y of field 1 and field 2 in this layout.
Solve 1 writes z and then x over the chips in CB, and solve 2 writes z and then x over y in SOL.
Each value is read once just before its own position is written, so the in-place update is safe.
A half of a word whose code is not in the pass is written as 0.

Issue loop
----------

The issue loop runs from the surviving mask and the current position, through the compacted index (a prefix count of the mask) and the folded column map, to the next factor address, which is registered and drives address pins on banks several hundred micrometres apart.
It is one cycle by architecture, because a code that dies at its pivot compacts the index space in the middle of a pass.
The first RTL is written plainly.
If placed timing misses, the loop is restructured only in cycle-exact ways, such as look-ahead by one position, address register copies placed at each bank (which then carry the hold delay of the address pins), or a compaction table recomputed when the mask changes.
The testbench's output transactions with their cycle stamps over the sustained workload are then compared with a golden trace recorded from the RTL before the change, as Camrose-JD requirements, section 4 asks.

Units
-----

The block is one partition, camrose_jd.
Its clk_ctl side and the crossings form the periphery, and jd_core holds every unit of the clk_jd domain with the 12 SRAM wrappers.
Each module is written in its own file, and SRAMs, clock gates and synchronizers are reached only through their wrappers.

========================  =============================  ========
module                    instance                       function
========================  =============================  ========
reset_sync                u_rst_sync_jd, u_rst_sync_ctl  two-flop reset synchronizer, asynchronous assertion, bypassed in test_mode
reg_file                  u_regs                         clk_ctl registers, register port, status and interrupt
cdc_send, cdc_receive     one pair for each direction    four-phase handshake with a held word, two-flop synchronizers (sync_2ff)
jd_command                u_command                      clk_jd decision of START and RESPONSE_DATA, captured configuration, SLOT_CYCLES, status sender
jd_core                   u_core                         the datapath, its memories and units
jd_loader                 u_loader                       burst-buffer reads with a two-cycle latency, chip packing into CB0 and CB1, M_e
jd_lane_array, jd_lane    u_lanes                        LANES = 4 complex MAC lanes with two accumulators each, WB write-back, operand routing
jd_pivot                  u_pivot                        reciprocal square root and floor test, 12 cycles, one pivot in flight, one shared multiplier
jd_ranker                 u_ranker                       power and gain maxima, keep decisions, surviving mask, Pm_max
jd_sequencer              u_sequencer                    phase control, positions, masks, compaction table, addresses for every memory
jd_output                 u_output                       output scaling and an eight-entry FIFO at the east port
sram_256x64, sram_256x32  u_mem_rsp0 to u_mem_sol1       macro wrappers, macro instance named macro
clock_gate                many                           wrapper of sg13g2_slgcp_1
========================  =============================  ========

The pivot takes 12 cycles, and its result reaches every lane at most 18 cycles after the final accumulation, transport included.
The output FIFO's eight entries cover every read in flight from SOL or CB plus one, and the sequencer issues output reads only against free entries, so sym_ready reaches only the FIFO.

LANES is the sizing parameter, accepted from 3 to 6.
It stays 4 unless another value comes nearer 31,000 cells and still meets the cycle budget, because three lanes miss the budget and five or six lanes need 13 or 14 SRAMs and a sixth macro row.
If the count at four lanes differs from 31,000, the planned size here is corrected from the measured count, with no padding and no cut in function, and the outline follows the measured area at 52%.

Clocks, resets and crossings
----------------------------

=======  ==========  =========  =================  ================
clock    port        period     setup uncertainty  hold uncertainty
=======  ==========  =========  =================  ================
clk_jd   clk_jd      7.299 ns   0.22 ns            0.05 ns
clk_ctl  clk_ctl     15.384 ns  0.46 ns            0.05 ns
shift    both ports  50 ns      1.5 ns             0.05 ns
=======  ==========  =========  =================  ================

The modes are func and shift, and the corners are the kit's slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C with 5% OCV.
Setup binds at the slow corner, and hold is checked at every corner.
The kit's SRAM fast view is characterized at -55 C and stands in for the fast corner.

rst_jd_n and rst_ctl_n are asynchronous and active low.
Each is asserted asynchronously and released through reset_sync in its own domain.
Flops that hold state or control take the synchronized reset, and datapath registers, held words and memories have none.
The end of the last slot is held in clk_jd by two flops, one cleared by each synchronized reset, so that it survives either reset alone.

===============  ===============
reset            internal effect
===============  ===============
rst_jd_n alone   The sequencer, loader, ranker and output FIFO return to idle and the running slot is abandoned. The command decision is held off for two cycles after release. The status sender leaves reset with a status pending, which reports idle and the last slot's end while it is held. The clk_ctl side sees a synchronized copy of the reset, clears BUSY and answers every crossing request with JD_RESET while it lasts.
rst_ctl_n alone  The register file returns to its reset values. The command sender's load enable clears and rises two cycles after release, so the held word cannot change while the far side takes it. The status receiver leaves reset with its acknowledge high, so a status in flight is never taken twice, and the clk_jd side sends its state again, with the last slot's end while it is held, once it sees clk_ctl leave reset.
===============  ===============

The port-level outcome of each reset and its minimum length are given in Camrose-JD interface, section Resets.
Every flop that a reset clears, the reset synchronizers' own flops included, clears at the assertion, so the minimum length is set by the handshake flops that have no reset, the two-flop synchronizers of each channel's request and acknowledge.
When a reset clears its own side's request, the far side can still take a request that it sampled just before, so its acknowledge can rise once more, and it is low again by the third edge of the far clock after the assertion.
After release the near side's acknowledge synchronizer, which kept its old value through the reset, decides when a new transfer may start.
The reset must therefore outlast three periods of the far clock, so that the acknowledge has settled before the near side samples it again, and the far clock of rst_jd_n is the slower clk_ctl.
The minimum adds one more clk_ctl period for the delay of the reset from its pin to the flops and the synchronizers' setup.

Two channels cross between the clocks, each a four-phase request and acknowledge with two-flop synchronizers and a held word.
The command channel carries START with the configuration, or a response write, from clk_ctl to clk_jd (50 bits), and its two-bit reply returns with the acknowledge as a held value.
The status channel carries busy, done, UNSETTLED, SURVIVORS, KEEP and SLOT_CYCLES with a slot tag from clk_jd to clk_ctl (42 bits).
Its done bit is set from the edge at which a slot ends until the next start, or until both resets have been asserted since that edge, so a status sent again after one reset alone still carries the end.
Busy, done, the results and SLOT_CYCLES all take the end at that edge, so every status word describes one clk_jd cycle, whatever queued it.
Every word describes the slot that its tag names. A START accepted while the previous slot's end still waits to be sent leaves the word on the previous slot, ended, and busy, the tag, done and the count change together when the new slot starts.
A status is queued when a slot starts, when it ends, and when either side leaves reset, so clk_ctl learns of every slot that starts, including one whose START write rst_ctl_n cut.
The register file sets DONE and loads the results from the first status with done after a START or rst_ctl_n, and ignores the end while DONE is set.
After rst_ctl_n it takes the tag of the first status, and until a START completes, a status with another tag reports a newer slot: the register file takes its tag and busy bit, clears DONE and ABORTED, and loads the end that it carries as usual.
A held word has no reset and loads only while its request is low and a registered enable, which reset clears, is high, so a reset of either side alone never tears a word, and a transfer in flight at such a reset completes once or not at all.
Every synchronizer is an instance named u_sync_*, and its first stage is never the end of a scan chain.

Floorplan
---------

The core is sized from 52% utilization of cells and macros together.
At the estimate of 31,000 cells of about 19 um2 each with scan, the cells take 0.589 mm2.
The ten 256x64 macros (784.48 x 118.78 um, 93,181 um2 each) and the two 256x32 macros (416.64 x 118.78 um, 49,488 um2 each) take 1.031 mm2.
The core is then (0.589 + 1.031) / 0.52 = 3.115 mm2, which at 1.6:1 is 2,232 x 1,395 um.
On the kit's site of 0.48 x 3.78 um this becomes 4,646 sites by 369 rows, 2,230.08 x 1,394.82 um.
The cell area is an estimate and the outline follows the measured area at RTL freeze: the frozen netlist's 1.645 mm2 of cells with scan gives a core of 2,869.44 x 1,795.50 um and a die of 2,889.60 x 1,818.18 um, which the flow now holds fixed.
The first synthesis of the whole design (runs r01 and r04) measured 80,756 cells of 1.32 mm2 before scan, so the planned size is corrected to about 81,000 cells with no padding and no cut in function.
The lanes are 37,084 of them, because a 16 x 16 multiplier maps to about 1,600 cells in this kit, which has no full-adder cell.
With scan flops the flow measures 1.574 mm2 of cells, so the core becomes (1.574 + 1.031) / 0.52 = 5.01 mm2, 2,831 x 1,773 um at 1.6:1 (run r04).
The outline has not changed since: the macros and the logic areas below are arranged inside it.

Over an SRAM no signal layer runs vertically.
The macros obstruct Metal1 to Metal4, Metal5 runs horizontally, and TopMetal1 and TopMetal2 carry no signals.
The first floorplan had five macro rows, three of them inside the core, and each inner row walled the logic on its two sides apart: hundreds of nets were routed round the rows' ends, and the design placed within 0.5 ns but routed 4.7 ns short at slow (runs r15 and r17).
The floorplan therefore follows three rules.
No macro lies between a macro's pins and the logic that they connect to, and no row of macros divides the logic area.
Pins face the logic that they serve.
Where logic must connect across a macro it does so on Metal5, and the nets crossing each macro, gap and channel are counted against its tracks below.

The eight broadcast memories fill two flush rows on the north and south edges with their pins facing the core.
Four macros in a row (three 256x64 and one 256x32) take 2,770.08 um of the 2,869.44 um edge.
Neighbours in a row stand 3.36 um apart, since abutted SRAMs break the kit's Metal1 spacing and closer than 3.2 um their nBuLay regions break its nBuLay spacing (NBL.c), so each row keeps one gap of 92.64 um.
The north gap holds the register port, the south gap the clock and scan entry.
The chip memories sit at the west end, where the loader writes them, and the solution memories at the east end, where the output stage reads them.
The response memories sit beside the gaps, next to the register file that writes them.

The four factor banks are turned upright, so that a bank blocks vertical routing over only its 118.78 um width and Metal5 crosses it.
They stand on the south row like teeth, 190 um clear of it, and reach to 1,104.6 um, 61% of the core's height.
FAC0 and FAC3 are flush with the west and east edges, and FAC1 and FAC2 stand 717.36 um in from them.
Each lane lies between its bank's pins and the back of the next bank: lane 0 east of FAC0, lane 1 east of FAC1, lane 2 west of FAC2 and lane 3 west of FAC3, so lanes 1 and 2 share the 1,197 um between FAC1 and FAC2 and lanes 0 and 3 have 599 um each.
No bank stands between a lane and the spine, which takes the north half above the banks: the sequencer and address generator, the result path, the ranker with the spare set, the pivot unit, the lane array's operand selection and the register file.
The south row's pins under a bank keep the 190 um channel to their logic, and the nets from one lane's area to the next pass through it.
The global placer measures a net by its bounding box and cannot see that a bank blocks every layer but Metal5, so it put FAC1's port and part of lane 1 behind FAC1 (run r23).
For global placement the two pockets between an edge bank and an inner one are therefore fenced: each holds its lane, that lane's bank port and bank wrapper, and no other cell, from the south row's halo to the banks' upper ends.
The fences hold for global placement only, because the legalizer's fence mode reorders the fenced cells, and the clock tree is placed freely.
The resizer's buffers join no fence, and the global placer keeps the cells that it creates during timing-driven placement out of the fences, so every buffer whose tree starts and ends in one outer lane's cells and stands outside its pocket is moved into the pocket, 10 um inside its edge and then to the middle of its own nets' other pins, after global placement and again before and after legalization (run h28).
Synthesis names every cell after its innermost unit, so that a lane's logic is fenced with its registers.
The lane array delays the sequencer's operand controls by two cycles to meet the read data. Their second cycle is registered in each lane's own block, one copy a lane, so that the flops that drive a lane's operand and load selection are fenced with that lane (run r28).

===========  ===========================  ===========  ==================================================
macro        lower left corner (um)       orientation  place
===========  ===========================  ===========  ==================================================
CB0          10.08, 1,688.06              R0           north row, west end
RSP0         794.56, 1,688.06             R0           north row, west of the register port gap
COR0         1,310.56, 1,688.06           R0           north row, east of the gap
SOL0         2,095.04, 1,688.06           R0           north row, east end
CB1          10.08, 11.34                 MX           south row, west end
RSP1         794.56, 11.34                MX           south row, west of the clock entry gap
COR1         1,310.56, 11.34              MX           south row, east of the gap
SOL1         2,095.04, 11.34              MX           south row, east end
FAC0         10.08, 320.12                R90          west edge, pins east to lane 0
FAC1         727.44, 320.12               R90          pins east to lane 1
FAC2         2,043.38, 320.12             R270         pins west to lane 2
FAC3         2,760.74, 320.12             R270         east edge, pins west to lane 3
===========  ===========================  ===========  ==================================================

Turned R90 a bank's pins face east and turned R270 west. MXR90 would also face them west, but the global placer reads that orientation's pins on the wrong side (run r21).
Its 346 signal pins (0.26 um Metal2 squares) lie along its side at spacings down to 0.51 um, mostly off the routing grid, and Metal3 is obstructed over the whole macro, so each pin is reached by a Metal2 stub across the preferred direction.
The detailed router's pin access on the turned banks was run before the floorplan was taken (run r21): every pin of the twelve macros has an access point.

The ports own the edges at their logic.
The burst port's 35 pins enter the west edge in the 200 um above FAC0, at the loader, and the symbol port's 39 pins the east edge above FAC3, at the output stage.
The register port, clk_ctl and rst_ctl_n (78 pins) take the north gap on Metal2 and Metal4, and clk_jd, rst_jd_n, scan_en, test_mode and the 16 scan pins (20 pins) the south gap.
The register file sits below the north gap.

The logic area is the core less the macros and their 6 um halos, about 4.0 mm2.
The netlist's 1.645 mm2 of cells fill 41% of it, and after the tree and repair, about 2.0 mm2, near 50%.

Crossings
~~~~~~~~~

Each figure counts routing tracks at the layers' 0.48 um (vertical) and 0.42 um (horizontal) pitches, and the nets are those of the current netlist (the counts of run r21's global route are given with each).

The global route derated Metal2 by 0.55, Metal3 by 0.4 and Metal4 and Metal5 by 0.15 when these figures were taken, so the usable tracks are given after those derates; Metal5 is derated by 0.05 from run r25 on.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - crossing
     - tracks, usable
     - nets planned
     - nets in run r21 (fp6)
   * - north gap, 87.4 um between the halos, Metal2 and Metal4
     - 364, 227
     - 78 pins and the register file's logic
     - 266
   * - south gap, the same width
     - 364, 227
     - 20 pins and the clock entry
     - 37
   * - over an inner bank, Metal5 between the bank straps
     - 1,589 to 1,595, about 1,510 (1,297 with the straps of run r24)
     - lane-to-lane and spine nets that take the short way across
     - 232 (FAC1), 227 (FAC2); in r24, with the pockets fenced, about 590 nets have pins on both sides of each inner bank and Metal5 over FAC1 and FAC2 is full in 76 and 78 of 109 gcell rows
   * - over an edge bank
     - 1,589 to 1,595, about 1,510 (1,297 with the straps of run r24)
     - none
     - 0
   * - channel under an inner bank, Metal3 and Metal5, 90 um in fp6
     - 428, 310
     - the south row's pins under the bank and the broadcast nets between lanes
     - 348 (FAC1), 383 (FAC2), so the channel is widened; at 150 um run r22's global route still ended with 6 overflows there, since the supply via stacks take about a third of its horizontal tracks (design review FR1), and it is widened to 190 um
   * - line of the banks' upper ends, lanes to spine, 2,393 um of free width, Metal2 and Metal4
     - 9,970, 6,480
     - about 3,500 (each lane's 810 nets to the result path and operand selection, the banks' read data to the result path and sequencer)
     - 2,414

Every crossing is within its usable tracks except the 90 um channels under the inner banks, which overflowed and are widened.

The global router of this OpenROAD version treats Metal5 over every macro as blocked when Metal5 is its top layer, although no macro obstructs Metal5: it read about 2 of the 17 Metal5 tracks of a gcell row over a bank as free, and routed r23's crossing nets round the banks' ends. With TopMetal1 as its top layer, Metal5 over the macros is free.
It is therefore given TopMetal1 as its top layer with no capacity, so that no signal is routed there, and the detailed router stops at Metal5.
On r23's repaired database the nets routed across FAC1 and FAC2 on Metal5 then rose from 179 and 165 to 576 and 524 after five rounds, and the total wire fell by 5%.

Timing budgets
--------------

At the slow corner a macro's clock-to-DOUT is 5.15 to 5.24 ns with real clock slew and load.
Every DOUT pin therefore goes straight into a capture flop at the pin edge with no logic between.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - DOUT to capture flop, slow corner
     - ns
   * - clk_jd period
     - 7.299
   * - setup uncertainty
     - -0.22
   * - clock-to-DOUT, largest
     - -5.24
   * - 5% late derate on it
     - -0.26
   * - scan flop setup (sg13g2_sdfrbpq_1, estimate at the expected slews)
     - -0.30
   * - left for wire and clock skew
     - about 1.25 (estimate)

The macros need long hold times while their setup times are small or negative.

===================  ====  ===============  ===============
macro input          pins  hold, slow (ns)  hold, fast (ns)
===================  ====  ===============  ===============
A_DIN                704   1.05             0.41
A_ADDR               96    0.85             0.34
A_MEN, A_WEN, A_REN  36    about 0.4        0.18
===================  ====  ===============  ===============

All 836 pins need hold delay.
With sg13g2_dlygate4sd3_1 (0.54 ns at slow, 16.3 um2) that is one or two cells a pin, 840 to 1,670 cells and 0.014 to 0.027 mm2, which is budgeted as area and repair time (estimate).
The SRAM clock pins are clocked slightly ahead of the flops around them, by an amount chosen from these hold figures and the issue loop's slack.
This helps the DOUT path and every macro hold check, and costs only setup on the address and write paths, where the macros' setup times are small.

Port delays are referred to the mean arrival of the clock at the registers, so the insertion delay of at most 3.0 ns cancels at the port registers, and the skew among them counts against the budget inside the block.

====================  =======  ========================  ======================  ================
port group            clock    outside, in and out (ns)  setup uncertainty (ns)  left inside (ns)
====================  =======  ========================  ======================  ================
burst buffer, west    clk_jd   4.75                      0.22                    2.33
symbol output, east   clk_jd   3.30                      0.22                    3.78
register port, north  clk_ctl  7.7                       0.46                    7.22
====================  =======  ========================  ======================  ================

The burst-buffer neighbor decodes bb_addr straight into its SRAM and returns unregistered data, so an address launched at edge n is captured at edge n + 2.
bb_addr and bb_rd come straight from flops and bb_rdata goes straight into flops, all placed at the west edge, because 2.33 ns must cover clock-to-output or setup, the wire to the pin and the skew.
The symbol and register ports are also registered at their edges, and their larger budgets carry the FIFO and the register decode with margin.
The drivers and loads of every port are those of the specification's limits (sg13g2_buf_4 and 10 fF).

Clock tree
----------

One tree serves clk_jd from its south entry and a second serves clk_ctl from the north edge.
Insertion delay is at most 3.0 ns, and the tree is designed for at most 2.8 ns at slow with about 0.3 ns of skew among the clk_jd flops and at most 150 ps of clock-pin slew at typical.
The output stage's entry registers are the exception: their gates' branches are balanced 0.4 ns after the other flops', because their inputs come through the output scaling's shifter, about 6.7 ns of logic at slow, while their outputs have over 4 ns to spare.
The first full pass used the tree builder's binary H-trees behind each clock gate and reached 3.633 ns of insertion with 2.233 ns of skew at slow (run r17), so the tree is now built by the flow's own script.

Every clock gate is moved to the centre of its flops, or to the nearest point outside a macro if that centre falls on one.
Ungated flops are cut into groups of about 64, each headed by the weakest buffer, sg13g2_buf_1, whose delay is closest to a gate's.
Below each gate or head there are always three stages: the head itself, a group buffer beside it sized to its load, and leaf buffers of at most 8 flops, split further where the flops span more than 400 um.
The kit's fanout limit of 8 holds on clock nets too, so no clock net drives more than 8 loads, the gates included.
From the entry buffer at the pin five levels of top-tree nodes reach every head, so every group is the same number of buffers from the pin.
Each branch is balanced to the mean arrival at its own flops, so that a gate's own delay into its load counts; balancing at the gate inputs would leave about 0.56 ns between a 4-flop and a 40-flop group at slow.
Late heads move up to an earlier node of the top tree, and the rest of the difference is made up by 0.12 ns delay buffers.

Each SRAM clock pin has a buffer of its own on the register tree, balanced to arrive 0.6 ns before the flops.
The SRAMs are therefore clocked ahead of their capture flops and of most registers that drive their inputs, which removes most of the DIN and address hold delay, and costs only setup on the address and write paths, where the macros' setup times are small.

On the placed database of run r21's first trial, with placement parasitics, the tree gave clk_jd 2.229 ns of insertion at slow (mean 2.104 ns), 0.209 ns between the earliest and latest flop (0.451 ns with the 5% derates), 81 ps of clock-pin slew at typical and the SRAMs 0.52 to 0.69 ns ahead of their capture flops, with 2,760 clock buffers; clk_ctl reached 0.880 ns.
The tree builder's H-trees gave 2.863 ns and 0.792 ns on the same database.
These are estimates before routing; the routed figures come from the sign-off SPEF (scripts/check_clock_tree.tcl).

Power grid
----------

Metal1 follow-pins are joined by via stacks directly to vertical TopMetal1 straps, which are the block's supply pins.
Over the edge rows, horizontal Metal5 straps 2 um wide at a 20 um pitch cross the macros' upright Metal4 VDD!, VDDARRAY! and VSS! pins and reach the TopMetal1 straps above.
Over a turned bank the Metal4 supply bands run across, 2.81 um wide with VDD and VSS in turn, 68 of each net on a 256x64. The VDD bands carry VDD! near the pins and VDDARRAY! over the array.
The bands keep a 5.62 um pitch only within each half of the macro. Between the halves lies a column of irregular bands (four full-height VDD! bands among VSS bands 10.30 to 15.45 um apart), and a strap period that fits one half misses the bands of the other by 2.41 um.
The straps are therefore placed from the master's own shapes. The power grid script reads a bank's VDD!, VDDARRAY! and VSS! shapes on Metal4, turns them with the instance, and lays a Metal5 strap as wide as the band on every fourth band of each net, counted along the master so that R90 and R270 banks are strapped alike.
Each bank gets 17 VDD and 17 VSS straps, the VSS straps half a step after the VDD straps so that no 7.2 um gcell row carries both, joined to their bands by Via4 over the band's length and to the TopMetal1 straps where these cross. The shapes of one pin are connected inside the macro, so the bands between the straps are fed through it, and at most three bands of a net lie between two straps.
A strap on every band would leave only about 740 of the bank's 1,867 Metal5 tracks free. The straps on every fourth band leave 1,589 to 1,595, or 14.6 of the 17 tracks in a 7.2 um gcell row on average, for the nets that cross the bank (run r31).
OpenROAD's analysis of run r31's placed database reads at most 0.03 mV of drop at any bank supply pin, without the macro's grid inside it. The sign-off ir check has not yet run on this grid.
Metal5 carries no strap over the logic, so it stays free for signals there.
TopMetal2 is left to the chip.

Static IR drop is at most 3% of the supply on each rail, 36 mV at 1.20 V, fed from the TopMetal1 pins.
The figures below are estimates from the kit's Liberty and technology data, and they will be replaced by the flow's analysis with the sustained workload's activity.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - estimate
   * - SRAM access energy, 256x64, typical (read, write)
     - 50 pJ, 63 pJ
   * - SRAM power, about six accesses a cycle at 137 MHz
     - 45 mW
   * - standard-cell power
     - 30 mW
   * - supply current at 1.20 V
     - 63 mA
   * - TopMetal1 strap, 4 um wide and 1,795.5 um long (the core's height), 0.021 ohm/sq
     - 9.43 ohm
   * - straps of each net at a 60 um pitch across the 2,869.44 um core
     - 47
   * - drop along a strap fed only at its two ends, 1.34 mA a strap
     - 1.58 mV
   * - drop along a Metal1 rail between straps
     - below 0.1 mV

The static drop is therefore well below the limit, and the grid is sized by the macro pin pattern and the via stacks rather than by drop.

Scan and clock gating
---------------------

Every flop is a scan flop, in eight chains.
Chains 0 to 6 hold the clk_jd domain and chain 7 the clk_ctl domain, balanced within each domain.
No chain ends on a synchronizer's first stage.
In shift mode both clocks run at 50 ns, scan_en is 1 and test_mode holds both reset synchronizers bypassed.

Every register group with an enable is clock-gated through clock_gate, whose scan enable input is driven by scan_en, so that every gated clock runs during shift.
The SRAM capture flops are gated too, and load only in the cycle after a read.

A clock gate is clocked ahead of its registers by its own delay and its group buffer, about 1.1 ns in the designed tree, so its enable has that much less than a period.
An enable that would come from the issue decode (stall and advance) is therefore replaced by a registered condition that covers every cycle in which the group must load, and the group may load in other cycles only where its value is not used.
The memory ports and the sequencer's mask registers are gated this way:

==========================================  ==================================================  ==========================================
register group                              gate opens on                                       extra loads, where unused
==========================================  ==================================================  ==========================================
memory port address                         the memory's read window, a waiting or a new write  the memory is not selected in the next cycle
memory port write data                      a waiting or a new write                            the memory is not written in the next cycle
memory port held write                      a new write                                         no write waits in the next cycle
row masks                                   decoded phase and step only                         none
forward factor's masks (copy for rank)      every cycle of the power phase                      the copy is not read in that phase
sequencer code tables                       the cycle after a mask change                       none
sequencer last rows' tables, row counts     the cycle after a row write, or the load wait       none
sequencer response copy words               a copy load                                         none
sequencer pivot input                       its load                                            none
sequencer slot settings                     slot start and their loads                          none
result path element tag stage and its data  a valid tag entering the stage                      none; the stage holds between tags, and every reader checks the stage's valid
result path first write-back inputs         an element or a tile word                           none
==========================================  ==================================================  ==========================================

The read window of a memory is registered at its port from the sequencer's look-ahead, which is formed from the phase registers alone and covers the memories that the current phase and every phase that can follow it may read.
The window is therefore high in every cycle in which the memory is read, which the assertion read_covered checks.
The sequencer's own writes into the factor memories (the response copy and the column moves) reach the ports from a register loaded a cycle ahead from the previous stage of their pipes.
The first row's mask is set in the load wait before the match phase.
On entry to the backward recursion it is set at the barrier that follows the power phase, one cycle after that phase's last advance, because the power phase reads the forward mask of the first row until then.
None of this changes a memory access, a mask in use or any port of the block, cycle by cycle.
