r47: why a clean build of release 1.0 on another machine parted from r45
========================================================================

Question: why `make signoff THREADS=8` of 2ee4ab8, run from a fresh clone on another machine of this kind, ended SIGNOFF FAIL on the record check in both revisions, and at which stage its databases parted from r45's.

That build is described by its stage hashes and figures only; its databases are not here.
Its synthesized netlist and its databases up to 8_cts.odb carry r45's sha256, and from 9_repair.odb on every stage output differs.
Both 9_repair.odb are 59,770,423 bytes long, and its figures to the global route equal r45's.
Its base sign-off failed only the record check, on "excepted_endpoints: 2728, recorded as 2730 (within 0.02)", with timed_endpoints at 57,945 against 57,946.

Cause
-----

The repair stage does not give the same database in every run on the same input.
It was run here 13 times on r45's 8_cts.odb with the flow of 2ee4ab8, in four checkouts and under varied conditions:

.. list-table::
   :header-rows: 1

   * - runs
     - condition
     - 9_repair.odb (first 16 hex digits of sha256)
   * - r43, r45
     - make signoff, /work/r43 and /work/r45
     - 1519f7a472070a93
   * - 1
     - another checkout, the user's environment, a second run beside it
     - 1519f7a472070a93
   * - 1
     - the same, with glibc's use of AVX, AVX2, FMA and AVX512F switched off (GLIBC_TUNABLES)
     - 1519f7a472070a93
   * - 2
     - OMP_NUM_THREADS 4 and 16
     - 1519f7a472070a93 both
   * - 1
     - confined to 4 cores (taskset)
     - 1519f7a472070a93
   * - 2
     - a checkout at a path 37 characters longer, full environment, run twice
     - 14cf7e47f0e404df, then 1519f7a472070a93
   * - 4
     - an empty environment but PATH and HOME, or only the flow's variables (flow/clean_env.sh), short and long paths
     - 1519f7a472070a93 three times, 14cf7e47f0e404df once

14cf7e47f0e404df is the other machine's 9_repair.odb.
No condition decides the outcome: 2 of the 13 runs here gave the other machine's database.
The two databases differ in one cell, the orientation of u_core.u_sequencer.g_previous[2].stored[11] (R0 in one, MY in the other), and the stage's logs differ first at optimize_mirroring:

.. code-block:: text

   [INFO DPL-0020] Mirrored 41454 instances       (14cf7e47)
   [INFO DPL-0020] Mirrored 41455 instances       (1519f7a4)

Every line before it, the repairs' iteration tables and the legalizer's displacement and HPWL included, is the same.
optimize_mirroring in a session that only reads the database written just before it (repair.tcl up to optimize_mirroring) flipped 41,455 cells in 8 of 8 runs, at 1 and at 8 threads, on a loaded machine.
The choice inside the stage therefore depends on the state that the earlier commands of the same session leave, and which way it falls is not under the flow's control.

Reproduced
----------

The stages after repair were run on the run-to-run database 14cf7e47 with the flow of 2ee4ab8 (`make run-tcl` of grt, route, eco and final in a checkout at 2ee4ab8).
Every output equals the other machine's, byte for byte:

.. code-block:: text

   10_grt.odb  147,705,472  496ea182a568b37e
   11_route.odb 204,243,388 f2a1c9c6e4ee1e6d
   12_eco.odb  236,348,659  4f86e662c0993879
   final.v      24,125,407  a8dbf0e2d49715d3
   final.def   141,571,443  0850334d48289195

Its ECO stage gave that build's figures (1,091 nets rerouted, 20 of 3,183 clock nets changed, setup +0.186 ns, hold +0.197 ns at slow and +0.045 ns at fast).
`signoff run signoff/camrose_jd.toml --only exceptions` on it reads excepted_endpoints 2,728, against r45's 2,730.

The excepted endpoints
----------------------

The figure adds up, over the 16 exceptions, the pins on which an exception's paths end.
In the shift mode the reset's two exceptions (set_max_delay -from the reset ports, and set_false_path -hold from them) covered 1,120 pins in r45 and 1,119 here; every other exception covered the same number.
The sign-off timing reports list the reset's endpoints in the shift mode: 1,113 flop pins in both, and the A pins of the antenna diodes on the reset nets, 7 in r45 and 6 here.
A diode has no timing arc, so its pin is an endpoint of every path that reaches its net, and the diodes come from the antenna repair on the routed wires (488 in r45's final netlist, 475 here).
So one diode fewer on a reset net took one pin out of both exceptions, 2 from the figure, and one endpoint out of timed_endpoints in the shift mode (28,973 against 28,974).
The exception figures therefore follow the wires through the diodes, and they moved with the host because the wires did.

Fix
---

In ce38a2f every stage that mirrors cells (place and repair) writes its database, runs optimize_mirroring in an OpenROAD session of its own on it (flow/mirror_session.tcl) and applies the flips that it made (flow/mirroring.tcl).
Applied to the database written before optimize_mirroring, those flips give a database equal cell for cell (name, master, location, orientation) to the one that optimize_mirroring gives on it directly.
Every flow tool now also runs with only the variables that the flow's scripts read, a fixed PATH and the C locale (flow/clean_env.sh), so that no user's or machine's environment reaches a stage.
make signoff ends with make manifest, which lists each stage output of both revisions with its size and sha256 (runs/r45_manifest.txt is release 1.0's), so two builds can be compared stage by stage.

Not done
--------

The mirroring session was run 8 times on one database; that it always gives the same flips is shown for those runs only, and the first full run of the fixed flow (r48) is a single build.
Whether the choice inside the stage depends on memory contents, thread timing or both was not traced; the tool's source was not read.
No run was made on another machine.
