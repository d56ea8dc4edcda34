Arithmetic
----------

Every stored value is a complex number with 16-bit two's-complement I and Q, and every result is defined exactly in integers.
The reference model computes the same integers, so the model and the RTL agree bit for bit.
All sums are exact: products go into 40-bit accumulators that never overflow for valid inputs, so the order in which the lanes add them does not change a result.

Primitives
~~~~~~~~~~

The following operations are the only arithmetic in the datapath.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - operation
     - definition
   * - MAC
     - acc = acc + s * a' * b, with a' = conj(a) when the conjugate option is set, s = -1 when the negate option is set, else +1. a and b are complex int16, the product is exact (33 bits for each of I and Q), acc is complex int40 and wraps modulo 2^40.
   * - WB(x, s)
     - write-back of an accumulator component x with shift s: for s > 0, floor((x + 2^(s-1)) / 2^s); for s = 0, x; for s < 0, x * 2^(-s). The result is then saturated to [-32768, 32767]. Applied to I and Q separately.
   * - bitlen(u)
     - the number of bits of an unsigned integer u (bitlen(0) = 0, bitlen(1) = 1).
   * - K
     - the constant 16384 (2^14), fed as a real operand (K, 0) to load a value into an accumulator with 14 fractional bits.

Inputs
~~~~~~

b_k[n] is tap n (0 to 30) of the combined response of code k (0 to 15), as written to RESPONSE_DATA.
e_f[c] is chip c (0 to 366) of field f (1 or 2), sign-extended from 12 bits.
M_e is the largest magnitude of I or Q over all 734 chips, found by the loader.
tau is THRESHOLD / 16 and OUT_SHIFT is OUT_SCALE bits 4:0, both captured at START.

Correlation
~~~~~~~~~~~

D_k = sum over n of abs(b_k[n])^2, exact.
D_max is the largest D_k.
If D_max is 0, or every code is dead after the first factor, the slot ends with no surviving code and no symbols.

The correlation exponent is sT = bitlen(D_max) - 14 (it can be negative).

- T0[i][j] = WB(sum_{n=0..30} conj(b_i[n]) * b_j[n], sT) for i <= j, and T0[j][i] = conj(T0[i][j]). The diagonal is real, and the largest diagonal entry T0_max lies in [8192, 16384].
- T1[i][j] = WB(sum_{n=0..14} conj(b_i[n+16]) * b_j[n], sT) for all i and j.

T0 is the lag-0 block and T1 the lag-1 block of R = A^H A, scaled by 2^-sT.
Read as numbers with 14 fractional bits, the diagonal of T0 is at most 1.

Matched filter
~~~~~~~~~~~~~~

The matched-filter exponent is sY = 3 + ceil(bitlen(D_max) / 2) + bitlen(M_e) - 15.
It bounds every output below 2^15, so the matched filter never saturates.

y_f[s][k] = WB(sum_{n=0..30} conj(b_k[n]) * e_f[16s + n], sY) for s = 0 to 21.

Pivot
~~~~~

The pivot unit turns the final accumulation d of a diagonal entry (the I part of an int40 accumulator, 28 fractional bits) into a reciprocal square root held as a mantissa m and an exponent e, so that 1/sqrt(d / 2^28) = m * 2^(e-14).
The floor is F = 16 * T0_max, which is 2^-10 (30.1 dB) below the largest diagonal of T0.

1. If d <= F the code is dead: m = 0, e = 0.
2. Normalize: n = bitlen(d), h = 32 - n, and h = h - 1 when h is odd. x = d * 2^h for h >= 0, else floor(d / 2^(-h)). Then x lies in [2^30, 2^32).
3. Table: i = floor(x / 2^26) (16 to 63), y = TABLE[i] = round(2^14 / sqrt((i + 0.5) / 64)), rounding half up.
4. Two Newton steps, each with u = floor(x / 2^16):
   y2 = floor(y * y / 2^14); p = floor(u * y2 / 2^16); y = floor(y * (49152 - p) / 2^15).
5. m = min(y, 32767) and e = h / 2 - 2.

The result reaches every lane at most 18 cycles after the final accumulation.

Applying a reciprocal
~~~~~~~~~~~~~~~~~~~~~

The factor and both substitutions scale an accumulation acc by a reciprocal (m, e) in two write-backs, so that no bits are lost ahead of the multiply:
t = WB(acc, 14 - e), then a MAC of t with the real operand (m, 0) into a cleared accumulator, then q = WB(that, 14).
This is written SCALE(acc, m, e) below.
A dead reciprocal (m = 0) gives q = 0.

Factor
~~~~~~

The factor is a banded block Cholesky factor of R over the live codes.
Scalar row i = 16p + a stands for code position a (0 to 15) of block row p.
R[i][j] is T0[a][b] within a block row and conj(T1[b][a]) for column block p - 1.
The factor holds, for each stored block row p, the triangle L_p (entries L[i][j] with j in block p, j < i), the off-diagonal block B_p (j in block p - 1, for p >= 1) and the reciprocals (m, e) of its diagonal.

For block row p, for each column j from 16(p-1) (0 for p = 0) to i:

- acc = K * R[i][j] - sum_{k = 16(p-1)}^{j-1} L[i][k] * conj(L[j][k]), with L of the stored rows.
- For j = i, acc is the pivot's input d, and the pivot gives (m_i, e_i).
- For j < i, L[i][j] = SCALE(acc, m_j, e_j).

A code that is dead at its pivot has its mask bit cleared at once.
Because its reciprocal is 0, its column is 0 in every later entry, so removing it from the following rows changes no other value.

Settling: block rows are factored exactly for p = 0, 1, ... .
Row p >= 1 has settled when every code that is still live after row p's own pivots has a pivot input that differs from the previous row's by at most floor(d_p / 256).
The factor stops at the first settled row or at M_max = 5 rows, whichever comes first, and its last row serves every later block row.
STATUS.UNSETTLED sets when any factor of the slot (the first factor, the backward recursion or the refactor) stops at row 4 without having settled.
M is the number of stored rows and row(s) = min(s, M - 1) is the stored row that serves symbol s.

Noise factor
~~~~~~~~~~~~

g_k is the k-th diagonal entry of the middle symbol's block of R^-1, taken as (S_f + S_b - T0)^-1.
S_f = T0 - B B^H uses the last stored off-diagonal block of the factor above.
S_b = T0 - B' B'^H uses the last off-diagonal block B' of a second factor, the backward recursion, which is the factor above with T1 replaced by its conjugate transpose, over the codes that are live after the first factor and to the same settling rule.
A code that dies in the backward recursion counts as dead at the noise pivot.
The noise matrix N = T0 - B B^H - B' B'^H is factored directly: C is the Cholesky factor of N over the live codes, with

- acc = K * T0[a][b] - sum_k B[a][k] conj(B[b][k]) - sum_k B'[a][k] conj(B'[b][k]) - sum_{c<b} C[a][c] conj(C[b][c]),
- the pivot at a = b, and C[a][b] = SCALE(acc, m_b, e_b) for b < a.

A code that is dead at this pivot keeps its mask bit for the first solve, but its keep bit is forced to 0.
W = C^-1 is formed with 10 fractional bits: W[a][a] = WB(K * m_a, 18 - e_a), and for a > b, W[a][b] = SCALE(-sum_{c=b}^{a-1} C[a][c] W[c][b], m_a, e_a), with the sum negated by the MAC's negate option ahead of the write-back.
G_k = sum_{a >= k} abs(W[a][k])^2, exact (20 fractional bits).

Substitution
~~~~~~~~~~~~

Both fields are solved with the same factor entries.
Forward, for s = 0 to 21 and live code positions a in increasing order, with p = row(s):

- acc = K * y[s][a] - sum_b B_p[a][b] z[s-1][b] - sum_{b<a} L_p[a][b] z[s][b] (no B term for s = 0)
- z[s][a] = SCALE(acc, m_{p,a}, e_{p,a})

Backward, for s = 21 down to 0 and a in decreasing order, with p = row(s) and q = row(s + 1):

- acc = K * z[s][a] - sum_{b>a} conj(L_p[b][a]) x[s][b] - sum_b conj(B_q[b][a]) x[s+1][b] (no B term for s = 21)
- x[s][a] = SCALE(acc, m_{p,a}, e_{p,a})

A code that is dead in the row that serves a symbol gives z = 0 and x = 0 for that symbol.

Ranking and the keep rule
~~~~~~~~~~~~~~~~~~~~~~~~~

P_k = sum over both fields and all 22 symbols of abs(x_f[s][k])^2, exact (at most 37 bits).
P_max is the largest P_k of the codes that are alive at both pivots (live after the first factor and not dead at the noise pivot). The power exponent is eP = max(0, bitlen(P_max) - 16), and each power is held as the mantissa Pm_k = floor(P_k / 2^eP), so Pm of the strongest code has 16 bits.
G_max is the largest G_k of the same codes, eG = max(0, bitlen(G_max) - 16), and Gm_k = floor(G_k / 2^eG).

A code's mean output power is compared with tau times its output-noise factor.
In the block's units this is P_k * 2^(2 sY - sT + 10) > 44 * THRESHOLD * G_k.
On the mantissas it is evaluated exactly as follows (the right-hand side is about 46 bits wide, so the ranker forms it with a multiplier over several cycles):

- E = eP - eG + 2 sY - sT + 10
- keep_k = 1 when Pm_k * 2^E > 44 * THRESHOLD * Gm_k (for E < 0, when Pm_k > 44 * THRESHOLD * Gm_k * 2^(-E)),

and keep_k = 0 for a code that is dead at either pivot.
The surviving mask is the AND of keep and the live mask.

Refactor and second solve
~~~~~~~~~~~~~~~~~~~~~~~~~

If the surviving mask equals the live mask after the first factor, nothing was dropped, and the first solution is the output.
If it is empty, the slot ends with no symbols.
Otherwise the factor is formed again over the surviving codes alone, in increasing code order, from the same T0, T1 and the same settling rule, and both fields are solved again from the same y.
A code that dies at a refactor pivot leaves the output, and STATUS.KEEP and SURVIVORS no longer count it.

Output scale
~~~~~~~~~~~~

The solution x is the zero-forcing estimate times 2^(14 + sT - sY).
The output stage gives sym = WB(x, 14 + sT - sY - OUT_SHIFT) for I and Q, which is the estimate times 2^OUT_SHIFT, so the scale on the port is the same in every slot whatever the slot's exponents.
