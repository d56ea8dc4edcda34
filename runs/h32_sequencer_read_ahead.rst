h32: the sequencer's read lanes and factor addresses registered a cycle ahead
=============================================================================

Question: whether the sequencer's term-to-step and term-to-port-address paths of run r42 (-0.559 ns at the global route, term[0] to step[1]; -0.327 ns at sign-off, term[1] to g_fac[3].u_port.address[5]) can be cut without moving any cycle at the block's outputs or memory ports.
Each build ran synthesis to the global route from an empty build folder (make place and make grt, THREADS=4) on branch h32-sequencer, from 91def65.

The changes, all in rtl/jd_sequencer.sv:

- The load step's read lanes are registered from the next cycle's term (the following term after an advance, the same term after a stall); its first term reads the lanes below the first limit, taken from the limit register through a registered entry flag. This takes the term-against-limit decode off fac_read, the stall and advance. Assertion load_reads_current.
- The pair step's read lanes and factor addresses are registered from the term of the step's next first cycle (the next term after a second cycle, the same term after a first cycle, term 0 of pair column/2 on entry from the diagonal). This takes the lane-term arithmetic and triangle_word off fac_read_address. Assertion pairs_reads_current.
- The last symbol's acceptance (busy, done, phase and the result registers) is decoded after the phase case instead of inside the output phase, with the same function, since sym_ready arrives late in the cycle.

Only fac_address on lanes that do not read differs, which the ports ignore.

.. list-table::
   :header-rows: 1

   * - slow corner
     - 91def65 (r42)
     - 17ff399
     - 86cdfda (branch head)
   * - placed
     - -0.465 ns, TNS -3.7 ns
     - -0.186 ns, TNS -13.6 ns
     - -0.087 ns, TNS -3.1 ns
   * - after repair
     - -0.752 ns, TNS -14.3 ns
     - -0.483 ns, TNS -43.6 ns
     - -0.145 ns, TNS -3.9 ns
   * - global route
     - -0.559 ns, TNS -15.6 ns
     - -0.599 ns, TNS -57.6 ns
     - -0.137 ns, TNS -4.6 ns, fast hold -0.010 ns

At 86cdfda no sequencer or factor-port endpoint fails at placement, and one (counts_held[17], -0.082 ns) at the global route.
The worst paths left are in the output stage, right_shift into entry (about 30 cells), whose netlist is unchanged (1,605 cells) but whose slack moves with placement (TNS -8.3 ns in r42, -56.7 ns at 17ff399 and -3.3 ns at 86cdfda at the global route).
A build of 17ff399 with the third change alone placed at -0.945 ns on paths that no change touches, so one placement per netlist is weak evidence of a small gain.

Checks on both commits: make bench 12 of 12 with the golden trace and its cycle stamps matched (56,712 slot cycles), the bench with Verilator's assertions on (12 of 12; each new assertion seen to fail on a broken copy), `signoff run ... --only lock,design,bench,coverage` (99.17% lines and 98.07% branches at 86cdfda) and `--only mutants` (pass; survivors 13 and 98 at 86cdfda, 98 being main's 99 renumbered).
Not run: a sequencer unit bench (there is none), and nothing after the global route.
sym_ready still reaches the sequencer's phase and result registers through symbol_last without a register, and the forward step's address (term minus lead, then triangle_word) is not registered ahead (-0.310 ns after repair at 17ff399).
86cdfda is merged into main as d4d59b8; run r43 is its make signoff.
