r41: the sequencer's decode cut with the lane buffers
=====================================================

Question: what the sequencer's decode cut of commit ddd260e (record r40) gives together with the pivot fix and the lane buffers of branch h28-fences, judged at the global route before a full run.
`make grt THREADS=4` ran from an empty build folder in a worktree of branch r41 (main at ac30a43 with h28-fences and ddd260e merged; the documents of the merge are main's).

.. list-table::
   :header-rows: 1

   * - slow corner
     - r36 (pivot fix)
     - r38 (and lane buffers)
     - r41 (and the decode cut)
   * - placement with repair
     - -0.741 ns, TNS -77.2 ns
     - -0.733 ns, TNS -36.7 ns
     - -0.438 ns, TNS -6.3 ns
   * - clock tree, before repair
     - -1.123 ns
     - -1.122 ns
     - -0.752 ns, TNS -100.7 ns
   * - repair
     - -0.969 ns, TNS -63.0 ns
     - -1.118 ns, TNS -71.1 ns
     - -0.721 ns, TNS -58.4 ns
   * - global route
     - -1.054 ns, TNS -74.9 ns
     - -0.852 ns, TNS -42.9 ns
     - -0.514 ns, TNS -45.4 ns, hold +0.104 ns slow and +0.002 ns fast

The decode cut takes 0.34 ns off the global route's worst path on top of the lane buffers.
The placed bar (-0.365 ns) is still missed by 0.07 ns.

Route, ECO stage and sign-off timing
------------------------------------

`make signoff THREADS=8 SIGNOFF_JOBS=6` went on in the same build folder in the next session, with the worktree at main's fb37047, whose flow files equal ac30a43's, so every stage up to the global route was kept by its content hash.
The detailed route ran again from its start (1,964 s, no violation, 8.35 m of wire, against r38's 8.45 m).

.. list-table::
   :header-rows: 1

   * - slow corner, flow's extraction scaled to the sign-off corners
     - WNS
     - TNS
   * - before the ECO stage
     - -0.222 ns (term[0] to g_fac[3].u_port.address[3])
     - -0.388 ns
   * - after the ECO stage (1,486 s; 29 fanout buffers, 393 hold buffers, 23 of 3,224 clock nets partly rerouted)
     - -1.000 ns (u_result.tag11[44] to g_fac[0].u_port.wdata[61])
     - -7.462 ns

The ECO stage's repair_design sized its new nets on wire-load models (EST-0027), since no estimate was loaded beside the extraction.
On the worst path its fanout64580 is a sg13g2_buf_1 on 411 fF of routed wire, with a slew of 2.59 ns and a delay of 1.86 ns:

.. code-block:: text

     2    0.078    1.564    1.294    5.607 ^ u_core.u_result._c1743_/Y (sg13g2_a221oi_1)
     3    0.090    0.136    0.508    6.116 ^ place50190/X (sg13g2_buf_8)
     8    0.411    2.588    1.860    7.976 ^ fanout64580/X (sg13g2_buf_1)

The stage now starts its extraction from placement estimates (commit 91def65, run r42), so that a net it adds gets an estimated wire.

The full sign-off was stopped once it had started, to leave the machine to run r42, which carries that fix.
`signoff run signoff/camrose_jd.toml --only slack,electrical -j 2` on r41's final database gives:

.. code-block:: text

   OPEN  electrical   11 of 19 items passed, 374 s
           fail slew/func/slow_1p08V_125C: 11 pins over; worst u_core.u_result._c5590_/B 2.62 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 6 pins over; worst fanout64580/X 407.2 fF (at most 300)
   OPEN  slack        38 of 39 items passed, 375 s
           fail setup/func/slow_1p08V_125C: -0.85691 ns (at least 0), u_core.u_result.tag11[44]$_DFF_PN0_/Q to u_core.g_fac[0].u_port.wdata[61]$_DFF_P_/D; 15 of 27709 endpoints miss, by 5.091 ns in all
   figures: period_ns=7.299 setup_slack_ns=-0.85691 hold_slack_ns=0.080862

Recovery is met again, which r38 (same ECO stage, without the decode cut) missed by 1.024 ns on another of the stage's buf_1 buffers.
Every setup and capacitance miss lies on a buffer of the ECO stage.
The other sign-off checks did not run on r41.
