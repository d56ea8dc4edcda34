r07: first clock trees
======================

Runs: `make final` and copies of its build folder, on the netlist of commit d18ff5f (the same placed database as r06), at 8 threads.
Each tree was judged at the tree stage with placement parasitics and with `make check-clock-tree` on 8_cts.odb.

The first tree, with the tree builder's buffers every 100 um, stopped with CTS-0118 (no dummy load cell for the kit), so the tree is built with `-dont_use_dummy_load`.
At 150 um, clk_jd had 18 to 19 buffers from the pin to a register, and the latest register arrived 3.62 ns after the clock edge.
At 300 um that fell to 9 to 10 buffers, but the insertion delay was still 3.26 ns, because the tree builder pads the ungated leaves with five root buffers (0.6 ns) to match the branches behind clock gates.
At 600 um it was 3.15 ns.
The platform times clock wires as if they were on Metal2 and Metal3 (2.49 ohm/um); the trees are now routed on Metal4 and Metal5 and estimated with Metal4's resistance, which gave 2.68 ns.

The tree builder also put the SRAMs on a tree of their own, left the root buffers of small gated trees with 16 loads (the kit's limit is 8), and its non-default rules on 505 clock nets later made the global router disable them one net at a time, repeating all of its extra iterations for each.
The SRAMs are now taken off the clock while the tree is built and each is given a copy of the buffer that drives its capture gate; over-limit buffers hand half their loads to a copy; and the tree is built with `-apply_ndr none`.

.. list-table::
   :header-rows: 1

   * - trunk buffer spacing, clock RC
     - clk_jd buffers, pin to register
     - insertion max / mean / min (ns)
     - slow WNS before repair (ns)
   * - 150 um, platform
     - 18 to 19
     - 3.62 (latest register in the skew report)
     - -2.196
   * - 300 um, platform
     - 9 to 10
     - 3.259 / 2.769 / 1.621
     - -2.136
   * - 600 um, platform
     -
     - 3.147 / 2.711 / 1.550
     - -2.222
   * - 600 um, Metal4
     -
     - 2.684 / 2.267 / 1.195
     - -2.216

The minimum is an SRAM clock pin, which is meant to be early.
`make check-clock-tree` on the placed database, with no tree, reports 55.4 ns and fails, as it should.

Repair after the 300 um tree (the first version of the stage, setup then hold at both corners) took 29 minutes and ended at slow WNS -0.913 ns and TNS -956 ns with 732 buffers inserted and 696 cells sized up, then inserted 1,953 hold buffers, of which most sit on SRAM data and address pins.
The worst setup path before repair is the sequencer's round counter into a clock gate's enable: the gate is clocked 0.8 ns before the registers around it, so its enable loses that time.
