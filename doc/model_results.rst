Reference model results
=======================

The reference model (model/jd_model.py) has two paths.
The integer path computes every value of the specification's Arithmetic section in exact integers, in the order of the phases, and is the golden model for the testbench.
The floating-point path solves the same slot in double precision with the full correlation matrix R = A^H A over the live codes, without fixed point and without the settled factor, and serves only the measurements below.
The integer path also counts the complex MACs that each phase issues.

The slots are synthetic.
Each candidate code is a Walsh code of length 16 times a cell scrambling code and the chip rotation j^n, convolved with a channel of one to four paths within 16 chips, so every response has 31 taps.
The responses are scaled to a peak of 31,000 in each of I and Q.
The data symbols are QPSK, and complex Gaussian noise is added at the stated chip SNR (signal power over noise power, per chip) before the chips are scaled to a peak of 1,900 and rounded to 12 bits.
The figures are from ``make cases`` and ``make model-results`` (24 random slots a point, 2 threads).

Test cases
----------

tests/cases holds one folder a case in the format of tests/cases/format.rst.
Unless the table says otherwise, FIELD_BASE is the reset value, THRESHOLD is 16 times 2.5 times the chip noise power, and OUT_SHIFT places the symbols of a strong code near 2^12.
Rows gives the stored block rows of the forward factor, the backward recursion and the refactor.
The generator checks that each case's status is the one its name claims.
Most directed cases give responses to three to eight codes only, so that their slots take a quarter to a third of the cycles of a full one in the testbench.
The workload cases, no_drop, low_snr, m_max and death_last_row carry the full load, because their behaviour needs it.
The testbench does not play drop_last and zero_response, because out_saturate drops the last code and the twelve codes of weak_45db without a response are dead at their first pivot.

.. list-table::
   :header-rows: 1
   :widths: 16 46 12 8 10

   * - case
     - slot
     - STATUS
     - kept
     - rows
   * - workload0
     - 12 of 16 codes active, three paths, 12 dB
     - adf700ca
     - 12
     - 5 5 5
   * - workload1
     - 14 of 16 codes active, two paths, 12 dB
     - fbdf00e2
     - 14
     - 4 4 4
   * - workload2
     - 15 of 16 codes active, four paths spread over 16 chips, 15 dB; the most work of all cases
     - f7ff00fa
     - 15
     - 5 5 5
   * - workload3
     - 8 of 16 codes active, three paths, 14 dB
     - aa550082
     - 8
     - 5 5 3
   * - drop_first
     - codes 0, 3, 9 and 14 have responses and code 0 carries noise only
     - 42080032
     - 3
     - 3 3 3
   * - drop_middle
     - codes 2, 7, 12 and 15 have responses and code 7 carries noise only, a short slot for the run of both resets
     - 90040032
     - 3
     - 3 3 3
   * - drop_last
     - codes 3, 8, 12 and 15 have responses and code 15 carries noise only
     - 11080032
     - 3
     - 3 3 3
   * - no_drop
     - all 16 codes active and kept, refactor and solve 2 skipped
     - ffff0102
     - 16
     - 4 4 0
   * - all_drop
     - the responses and chips of scale_base with THRESHOLD 0xFFFFFF, no code kept, no symbols
     - 00000002
     - 0
     - 2 2 0
   * - weak_45db
     - codes 1, 6, 9 and 13 have responses, code 6 45 dB below the others and dead at its first pivot
     - 22020032
     - 3
     - 2 2 0
   * - zero_response
     - codes 2, 7 and 11 have responses, and that of code 10 (as of every other code) is exactly zero
     - 08840032
     - 3
     - 3 3 0
   * - mid_death
     - codes 0, 4, 8, 12 and 14 have responses, code 4's is code 12's delayed by 16 chips, so code 12 is live in row 0 and dead from row 1
     - 41110042
     - 4
     - 3 3 0
   * - m_max
     - 16 codes on two equal paths 15 chips apart, 20 dB
     - ffff010a
     - 16
     - 5 5 0
   * - noise_below
     - codes 1, 5, 8 and 14 have responses at 3 dB, code 5 noise only, its power 0.2 dB below the keep boundary (THRESHOLD 2,832,310); at 3 dB code 5 lies within 12 dB of the strongest code, so the ECO revision keeps the same codes
     - 41020032
     - 3
     - 3 3 3
   * - noise_above
     - the same slot, 0.2 dB above the boundary (THRESHOLD 2,583,097)
     - 41220042
     - 4
     - 3 3 0
   * - single_code
     - codes 6 and 13 have responses and only code 13 is active, so the refactor runs over one code, whose own pivots alone decide when it settles (after three rows)
     - 20000012
     - 1
     - 3 3 3
   * - low_snr
     - 10 codes active at 5 dB, THRESHOLD 16 times 1.6 times the noise power
     - 5b5b00a2
     - 10
     - 4 4 3
   * - base_wrap
     - FIELD_BASE 800 and 300, so field 1 wraps past address 1023, and codes 2, 8, 9 and 13 have responses with code 8 carrying noise only, a short slot for the back-pressure run
     - 22040032
     - 3
     - 4 4 4
   * - noise_dead
     - codes 4 to 8, 12 and 14 have responses on three paths at a chip SNR of 8 dB, code 5's 29.4 dB below the others, live in both factors (0.09 dB above the floor) but dead at the noise pivot (0.07 dB below it), with a noise-enhanced power 18 dB above the strongest live code
     - 51d00062
     - 6
     - 3 3 3
   * - death_backward
     - codes 1, 2, 5, 6, 8, 9 and 10 have responses at a chip SNR of 0 dB, code 2's 29 dB below the others, its pivot at least 0.09 dB above the floor in every forward row and 0.13 dB below it at backward row 1, code 9 noise only, THRESHOLD 13,386,168 with the symbol powers of codes 1, 6 and 10 placing them 0.01 dB above their keep boundaries and codes 5 and 8 0.09 dB below theirs
     - 04420032
     - 3
     - 3 4 3
   * - death_last_row
     - 16 codes on two equal paths 15 chips apart, code 1 response 27.86 dB below the others and dead at row 4, the last forward row (0.09 dB above the floor at row 3, 0.08 dB below at row 4), codes 10 and 15 noise only, code 10 0.15 dB below the keep boundary (THRESHOLD 1,020,894)
     - 7bfd00da
     - 13
     - 5 5 5
   * - out_saturate
     - codes 0, 6, 11 and 15 have responses and code 15 carries noise only, OUT_SHIFT 4 above the nominal value, 264 saturated symbol components
     - 08410032
     - 3
     - 3 3 3
   * - scale_base
     - codes 2, 6, 9 and 13 on one path at equal amplitude, no noise
     - 22440042
     - 4
     - 2 2 0
   * - scale_strong
     - as scale_base with code 13 18 dB stronger, which raises the solution exponent by one
     - 22440042
     - 4
     - 2 2 0

STATUS.UNSETTLED is set in 4 of the 24 cases, all of them at full load, because there a channel of three or more paths usually misses the settling rule within five rows (10 of 12 random slots).

In death_backward and death_last_row, the generator also forms N with B or B' addressed through a mask other than the block's own (by rows, by columns or both, for every mask in the slot that differs from it) and checks that each such misread that moves a G value changes at least one keep decision.
Reading B' over the live mask in death_backward flips one keep bit and reading B over its backward live mask four, and reading B over the live mask in death_last_row flips 9.
death_backward has seven responses only, so these misreads move G by 0.8 dB at most, and its THRESHOLD and symbol powers place every active code within 0.1 dB of its keep boundary, alternately above and below, so that such a move still changes a keep decision.
With fewer than 16 responses the pivots of the last forward rows converge too closely (0.01 dB apart) for death_last_row's code to pass the floor between them.
A misread by columns alone only reorders the terms of each sum when the reader's mask holds every stored column, and then nothing changes.

ECO revision cases
~~~~~~~~~~~~~~~~~~

The cases named eco_* hold the expected outputs of the ECO revision, whose rule the model applies with its option eco (``jd_model.py --eco``).
The generator checks that the base revision keeps every active code of each of them and that the ECO revision keeps the codes in the table.
``generate_cases.py --eco`` writes every case with the ECO rule under build/eco/tests/cases, and only scale_strong then differs from its base outputs.

.. list-table::
   :header-rows: 1
   :widths: 16 52 12 10 10

   * - case
     - slot
     - STATUS
     - kept
     - rows
   * - eco_boundary
     - codes 3, 5, 8, 10, 12 and 14 on one path without noise, each symbol component of a code at one of two adjacent amplitudes, so that Pm_max = 61,952 and codes 5, 8, 10, 12 and 14 lie 11.90, 12.02, exactly 12.04 (16 Pm = Pm_max), 12.042 (one mantissa step beyond) and 12.10 dB below code 3; codes 3, 5, 8 and 10 kept
     - 05280042
     - 4
     - 2 2 2
   * - eco_scale_strong
     - the slot of scale_strong, where codes 2, 6 and 9 lie 18.06 dB below code 13 and only code 13 is kept
     - 20000012
     - 1
     - 2 2 2
   * - eco_single_code
     - code 7 is the only response, three paths, 12 dB, so it is its own strongest code
     - 00800012
     - 1
     - 3 3 0
   * - eco_multipath
     - responses of codes 1, 2, 4, 6, 9, 11, 12 and 14 on four paths at 20 dB, codes 1, 4, 6, 9, 11 and 14 sent at 0, -4, -10, -12.5, -14 and -18 dB and codes 2 and 12 noise only; the threshold keeps the six sent codes and the rule drops codes 9, 11 and 14 (12.50, 13.87 and 17.58 dB below code 1)
     - 00520032
     - 3
     - 4 4 3

Work per phase
--------------

The counts below are every complex MAC that the integer path issues, including the loads by K and the two-step reciprocal scalings.
They are exact for these slots.
Cycle counts depend on the lane schedule and are not derived here.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - phase
     - workload0
     - workload1
     - workload2
     - workload3
     - workload2, products only
     - architecture estimate
   * - correlate
     - 8,056
     - 8,056
     - 8,056
     - 8,056
     - 8,056
     - 8,100
   * - match
     - 21,824
     - 21,824
     - 21,824
     - 21,824
     - 21,824
     - 21,800
   * - factor
     - 23,112
     - 17,568
     - 23,112
     - 23,112
     - 19,784
     - 24,500
   * - noise
     - 29,352
     - 23,808
     - 29,352
     - 29,352
     - 25,632
     - 25,000
   * - solve 1
     - 34,880
     - 34,880
     - 34,880
     - 34,880
     - 32,064
     - 34,500
   * - rank
     - 704
     - 704
     - 704
     - 704
     - 704
     - 700
   * - refactor
     - 10,214
     - 12,012
     - 19,225
     - 1,724
     - 16,300
     - up to 20,000
   * - solve 2
     - 20,016
     - 26,936
     - 30,780
     - 9,248
     - 28,140
     - up to 34,500
   * - total
     - 148,158
     - 145,788
     - 167,933
     - 128,900
     - 152,504
     - about 170,000

The noise phase is about 4,400 MACs above the architecture estimate, because the backward recursion costs as much as the forward factor (23,112 at five rows) before the 16 by 16 noise factor, its inverse and the diagonal sums are added.
The worst slot stays below the estimated total.

Detection loss
--------------

The figure of merit is the SNR of the solution x, on the estimate scale, against the transmitted symbols times the chip scale, summed over all codes, symbols and both fields.
Every code is active and kept (THRESHOLD 0), and the channels cycle through one to four paths.
Three solutions are compared: the exact zero-forcing solution, a floating-point solution with the same settled factor (exact rows up to the integer path's row count, the last row then reused), and the integer path.
The format error is the power of the difference between the integer path and the settled floating-point solution, relative to the signal.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 14 16

   * - chip SNR (dB)
     - exact (dB)
     - settled (dB)
     - integer (dB)
     - loss, settled (dB)
     - loss, integer (dB)
     - format error (dB)
   * - 0
     - -5.74
     - -4.46
     - -4.47
     - -1.28
     - -1.27
     - -38.4
   * - 5
     - -0.67
     - 0.60
     - 0.59
     - -1.27
     - -1.26
     - -40.6
   * - 10
     - 4.44
     - 5.64
     - 5.64
     - -1.21
     - -1.21
     - -42.3
   * - 15
     - 9.50
     - 10.59
     - 10.57
     - -1.08
     - -1.07
     - -42.7
   * - 20
     - 14.53
     - 15.32
     - 15.31
     - -0.79
     - -0.78
     - -43.2
   * - 30
     - 24.53
     - 22.63
     - 22.55
     - 1.90
     - 1.98
     - -42.9

The fixed-point formats cost at most 0.02 dB up to 20 dB and 0.08 dB at 30 dB, because their error stays about 40 dB below the signal.
The settled factor dominates the difference from the exact solution.
Reusing the last stored row acts as a slight regularization of the block Toeplitz system, so below about 25 dB it lowers the noise enhancement and gives a better SNR than exact zero forcing (a negative loss), and above that its residual interference costs up to 2 dB.
10 of the 24 slots of each point (all with three or four paths) did not settle within five rows.

Noise factor
------------

The noise factor g_k of the integer path is compared with the exact diagonal of R^-1 for the slot, both on the scale of R.
Middle is the mean of symbols 10 and 11 of the 22, and mean is the mean over all 22 symbols, which is what a noise-only code's mean power follows.
Method is the same formula (S_f + S_b - T0)^-1 in floating point with both recursions run to convergence, and edge is the last symbol's value, which was the earlier proposal.
Each entry gives the mean, the smallest and the largest error in dB over the 16 codes of 24 slots at 15 dB.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - channel
     - integer / middle
     - integer / mean
     - method / middle
     - edge / mean
     - mean rows
   * - 1 path
     - 0.00 (0.00, 0.00)
     - 0.00 (0.00, 0.00)
     - 0.00 (0.00, 0.00)
     - 0.00 (0.00, 0.00)
     - 2.0
   * - 2 paths
     - -0.26 (-3.05, 0.01)
     - -0.05 (-1.62, 0.26)
     - 0.13 (0.00, 1.72)
     - -1.24 (-8.07, -0.03)
     - 4.0
   * - 3 paths
     - -1.14 (-3.33, 0.00)
     - -0.43 (-1.82, 0.27)
     - 1.98 (0.00, 11.49)
     - -3.04 (-7.14, -0.58)
     - 5.0
   * - 4 paths
     - -1.02 (-3.19, 0.00)
     - -0.36 (-1.67, 0.26)
     - 0.97 (0.00, 10.50)
     - -2.98 (-7.62, -0.10)
     - 5.0
   * - 2 equal paths 15 chips apart
     - -3.62 (-3.66, -3.58)
     - -2.06 (-2.10, -2.01)
     - 12.45 (12.40, 12.50)
     - -6.22 (-6.22, -6.22)
     - 5.0

The integer g_k lies between 1.8 dB below and 0.3 dB above the mean of diag(R^-1), so a noise-only code can appear up to 1.8 dB stronger against the threshold than it is, and THRESHOLD needs that margin above the statistical spread of a 44-symbol mean.
The understatement comes from factors that stop at five rows before they settle.
On the channel of two equal paths 15 chips apart at full load the integer g_k is 3.6 dB below the exact middle-symbol value and 2.1 dB below the mean.
The formula run to convergence overstates the slot's own value by up to 12.5 dB on such channels, because the infinite system is nearly singular at full load while a 22-symbol field is not, so a longer recursion would not help.

Weak codes and saturation
-------------------------

No write-back saturated in any workload slot, and no accumulator exceeded 40 bits in any case.
The matched filter cannot saturate, since its bound is sqrt(62)/8 of full scale.
Saturation appears only for codes whose response is far below the strongest, as measured with code 5 of a three-path slot at 15 dB lowered step by step.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 16 14 16

   * - below strongest (dB)
     - state
     - exact SNR (dB)
     - integer SNR (dB)
     - g_k error (dB)
     - saturated components
   * - 0
     - live
     - 10.69
     - 11.25
     - -0.02
     - none
   * - 20
     - live
     - -8.96
     - -8.42
     - -0.04
     - none
   * - 24
     - live
     - -12.95
     - -12.57
     - 0.09
     - 6 symbols
   * - 28
     - live
     - -16.95
     - -17.35
     - 0.12
     - 1 W entry, 20 symbols
   * - 29
     - dead at the noise pivot
     - -17.95
     - -16.97
     -
     - none
   * - 30
     - dead at the first pivot
     -
     -
     -
     -

A code becomes dead at the first pivot about 30 dB below the strongest, as the floor of 2^-10 of T0_max intends, and at the noise pivot about 1 dB earlier.
Between 24 and 30 dB its noise-enhanced estimate exceeds the output range at the nominal OUT_SHIFT, and in the case death_backward (29 dB) 27 components of x saturate in solve 1.
These codes are far below any useful threshold, so the saturation does not change a keep bit in the cases.
W, with 10 fractional bits, saturates at 32 only when a noise pivot lies within a factor of two above the floor and T0_max is below 16,384, and the measured effect on g_k is at most 0.2 dB.

Readings of the Arithmetic section
----------------------------------

The first reading of the Arithmetic section left the following choices open. The section now states each of them as the model makes it, and the cases depend on them.

- The inverse of the noise factor is W[a][b] = SCALE(-sum C[a][c] W[c][b], m_a, e_a), with the negation applied by the negate option of the accumulating MACs. Negating after the write-back rounds differently at a tie and overflows for -32768.
- The backward recursion runs over the codes that are live after the forward factor. A code that dies in the backward recursion is dead at the noise pivot (its G_k is 0 and its keep bit 0), but keeps its mask bit for the first solve.
- A row has settled when the live codes after that row's own pivots meet the rule, so a code that dies in a row does not prevent that row from settling.
- STATUS.UNSETTLED is set when any of the forward factor, the backward recursion or the refactor reaches row 4 without settling.
- P_max and G_max are taken over the codes alive at both pivots (live after the first factor and not dead at the noise pivot). Taken over all 16 codes, a code dead at the noise pivot held the strongest power in noise_dead, 18 dB above every live code, which would have made the functional change's 12 dB rule drop every live code.
