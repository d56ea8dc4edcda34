r45: power, area and enable duty of the base revision
=====================================================

Release 1.0's base revision draws 90.2 mW at typical over the sustained workload, as r45's sign-off power check reports it.
This record splits that figure and the cell area by role and by unit, and measures how often each SRAM and each clock gate is enabled in the same workload, so that release 1.1 (81.2 mW aimed at, 9.0 mW less) can choose its changes.
Nothing was rebuilt and no database changed: the figures come from r45's kept databases (1_synth.v to final.odb) and from its sign-off power check (per-instance power at typical with the workload's activity), with one RTL simulation of the workload beside them.

What was run
------------

.. code-block:: text

   ROLE_ODB=$R45/STAGE.odb ROLE_OUT=STAGE openroad -no_init -no_splash -threads 4 -exit scripts/cell_roles.tcl
   ROLE_NETS=1 ROLE_ODB=$R45/final.odb ROLE_OUT=final openroad -no_init -no_splash -threads 4 -exit scripts/cell_roles.tcl
   scripts/enable_duty.sh /var/cache/camrose_jd/pw/duty2 "+test=workload +seed=1" $R45_SIGNOFF/activity/run.log
   python3 scripts/power_breakdown.py ROLES $R45 $R45_SIGNOFF /var/cache/camrose_jd/pw/duty/duty.txt

Here $R45 is r45's base build folder and $R45_SIGNOFF its sign-off output folder.

``scripts/cell_roles.tcl`` wrote the instances of each stage database (2_floorplan.odb to final.odb) and the signal nets of final.odb (OpenROAD, 4 threads, 11 s for final.odb).
``scripts/power_breakdown.py`` then read these dumps, 1_synth.v, the sign-off check's instances.tsv, its activity file and the standard-cell Liberty that the check names (13 s).
A cell's stage is the first database that holds its name, and its role follows from its master, its stage and its connections.
Clock nets are traced from the ports clk_jd and clk_ctl through buffers, inverters and clock gates to the flop and SRAM clock pins, and every cell that drives one of them is a clock-network cell.
A cell that the flow added takes the unit of the synthesized cells its nets join, through other added cells, when they all lie in one unit; a tree cell takes the unit of the sinks below it.

``scripts/enable_duty.sh`` builds the testbench as make bench does, with ``scripts/enable_duty.sv`` bound into both SRAM wrappers and the clock gate wrapper, and runs ``+test=workload +seed=1`` at 7.299 ns.
The run passed (BENCH PASS, slot_cycles 56,712, 230,277 clk_jd and 109,256 clk_ctl cycles).
Apart from the probe lines its log equals the sign-off activity run's log line for line, the 5,096 TRACE lines of reads and symbols with their cycle stamps included, so it is the workload that the power figure rests on (the script compares the two logs when given the second).
The sign-off activity comes from the final netlist and this run from the RTL, and the two agree on every clock gate that both contain and on the four SRAM selects compared (below).

Power by group
--------------

.. list-table:: r45 final.odb, sign-off power check at typical, workload activity
   :header-rows: 1

   * - group
     - mW
     - share
   * - clock network: tree buffers and clock gates
     - 22.722
     - 25.2%
   * - flop clock pins (estimate, see below)
     - 15.245
     - 16.9%
   * - registers, the rest of the flops' power
     - 24.215
     - 26.8%
   * - combinational logic, flow-added data buffers included
     - 23.556
     - 26.1%
   * - SRAM macros
     - 4.447
     - 4.9%
   * - leakage, every cell
     - 0.027
     - 0.03%
   * - total
     - 90.211
     - sign-off power_mw 90.211

The sum of the 332,536 instances is the sign-off figure to the last digit shown, which the check gives in its report (power/power.log holds only the count of annotated pins).
With the flop clock pins, the clock network draws 37.97 mW, 42% of the block.
The clock network and the flops together give 22.722 and 39.459 mW without leakage, against the sign-off check's own clock and sequential groups of 22.723 and 39.469 mW with it.
The table does not split the flops' internal power by pin, so the clock-pin part is estimated: each flop's CLK pin toggle rate from the sign-off activity times the Liberty's clock-pin energy, 21.14 fJ a cycle for sg13g2_sdfrbpq_1 (the mean of its functional states, scan enable low, at 0.1 ns slew, where the table is nearly flat).
The sign-off check notes that its activity comes from a run without cell delays, so glitch power is left out of every figure here.

Power by unit
-------------

.. list-table:: mW, r45 final.odb and sign-off power; cells include the flow's
   :header-rows: 1

   * - unit
     - clock network
     - flop clock pins
     - registers
     - combinational
     - total
     - cells
   * - loader
     - 0.077
     - 0.211
     - 0.281
     - 0.003
     - 0.573
     - 791
   * - lane 0
     - 1.382
     - 1.363
     - 3.079
     - 3.254
     - 9.080
     - 10,274
   * - lane 1
     - 1.208
     - 1.362
     - 3.080
     - 3.334
     - 8.988
     - 10,148
   * - lane 2
     - 1.212
     - 1.361
     - 3.105
     - 3.137
     - 8.818
     - 10,093
   * - lane 3
     - 1.510
     - 1.361
     - 3.133
     - 3.212
     - 9.218
     - 10,186
   * - lane array, shared logic
     - 0.000
     - 0.316
     - 0.368
     - 0.194
     - 0.878
     - 1,580
   * - pivot
     - 0.081
     - 0.033
     - 0.112
     - 0.090
     - 0.315
     - 2,832
   * - ranker
     - 1.210
     - 0.956
     - 0.747
     - 0.002
     - 2.916
     - 5,999
   * - sequencer
     - 2.457
     - 4.007
     - 3.415
     - 1.394
     - 11.278
     - 23,567
   * - result path
     - 2.175
     - 3.285
     - 4.906
     - 4.652
     - 15.022
     - 16,724
   * - output
     - 0.151
     - 0.067
     - 0.142
     - 0.011
     - 0.372
     - 2,528
   * - register file
     - 0.038
     - 0.046
     - 0.042
     - 0.004
     - 0.129
     - 553
   * - SRAM wrappers (capture flops)
     - 0.699
     - 0.382
     - 0.944
     - 0.003
     - 2.029
     - 3,890
   * - memory ports
     - 0.609
     - 0.353
     - 0.696
     - 0.108
     - 1.768
     - 4,222
   * - command and status crossings
     - 0.131
     - 0.114
     - 0.133
     - 0.005
     - 0.384
     - 501
   * - reset synchronizers, core glue, spares
     - 0.000
     - 0.029
     - 0.030
     - 0.018
     - 0.077
     - 1,091
   * - SRAM macros
     - 0.000
     - 0.000
     - 0.000
     - 4.447
     - 4.449
     - 12
   * - clock tree above more than one unit
     - 9.782
     - 0.000
     - 0.000
     - 0.000
     - 9.782
     - 512
   * - flow-added buffers on nets between units
     - 0.000
     - 0.000
     - 0.000
     - 4.134
     - 4.136
     - 8,671

The SRAM macros' power is in the combinational column of their row only for the layout of the table.
Leakage is in each total and nowhere else (0.027 mW in all).
The four lanes are alike, and the sequencer and the result path together draw 26.3 mW, 29% of the block.

Cells and area by role
----------------------

.. list-table:: r45 final.odb; a role is taken in the order of the rows below fill
   :header-rows: 1

   * - role
     - cells
     - area (um2)
   * - function: synthesized logic and flops
     - 75,122
     - 1,554,472.7
   * - tie cells (one a load after the floorplan's repair_tie_fanout)
     - 14,611
     - 106,040.8
   * - clock tree (cts stage)
     - 2,934
     - 60,851.3
   * - clock gates (231 in the RTL, 4 from synthesis)
     - 235
     - 7,248.5
   * - port buffers (global placement and scan)
     - 159
     - 1,184.8
   * - placement buffers (global placement)
     - 15,040
     - 141,443.4
   * - repair buffers, place stage
     - 4,384
     - 45,719.3
   * - repair buffers, repair stage
     - 111
     - 1,173.9
   * - repair buffers, ECO stage
     - 25
     - 219.5
   * - hold buffers, repair stage
     - 451
     - 7,364.6
   * - hold buffers, ECO stage
     - 373
     - 6,090.9
   * - spares
     - 156
     - 1,593.0
   * - cells without a load (sg13g2_buf_1 from global placement)
     - 73
     - 529.8
   * - antenna diodes
     - 488
     - 2,656.3
   * - standard cells, the sign-off cell_area_um2
     - 114,162
     - 1,936,589.0
   * - SRAM macros, outside that figure
     - 12
     - 1,030,782.3
   * - fill, outside that figure
     - 218,362
     - 2,092,155.6

The standard cells add up to the sign-off figure (1,936,588.95 um2) with no difference: it counts every standard cell and antenna diode and leaves out the macros and fill.
No tap cell is placed.
Of the 80,164 synthesized instances (80,152 cells and the 12 macros), the floorplan stage removes 4,728 buffers and replaces the 67 tie cells by the 14,611 above, so 75,369 stay (the function, clock gate and macro rows).
The cells without a load are the 73 placement buffers on SRAM pin nets listed under Open items in the README.

SRAM enable duty
----------------

Each wrapper's select drives A_MEN, and in the RTL run it was high in exactly the cycles with a read or a write, in all 12 SRAMs, so no select is held high in an idle cycle.
The sign-off activity gives the same duty on A_MEN (FAC0 0.37897, CB0 0.13259, RSP0 0.02317, SOL0 0.03862).
Whether a read's data is used downstream was not traced.

.. list-table:: RTL workload run, 230,277 clk_jd cycles; power from r45's sign-off check
   :header-rows: 1

   * - SRAM
     - select cycles
     - reads
     - writes
     - select without access
     - duty
     - mW
   * - RSP0, RSP1
     - 5,336 and 7,320
     - 4,400 and 6,384
     - 936 each
     - 0
     - 2.32% and 3.18%
     - 0.004 and 0.006
   * - FAC0 to FAC3
     - 87,269 to 87,708
     - 84,071 to 84,457
     - 3,198 to 3,251
     - 0
     - 37.90% to 38.09%
     - 1.012 to 1.028 each
   * - CB0, CB1
     - 30,532 each
     - 28,388 each
     - 2,144 each
     - 0
     - 13.26%
     - 0.138 each
   * - COR0, COR1
     - 9,145 and 10,444
     - 8,633 and 9,932
     - 512 each
     - 0
     - 3.97% and 4.54%
     - 0.016 and 0.019
   * - SOL0, SOL1
     - 8,894 each
     - 7,090 each
     - 1,804 each
     - 0
     - 3.86%
     - 0.021 and 0.020

Clock gate duty and ungated flops
---------------------------------

The 235 clock gates hold 8,547 of the 13,360 flops, at a flop-weighted duty of 5.6%, so those flops take only 1.375 mW of clock-pin power.
The 231 gates of the RTL have the same duty in the RTL run and in the sign-off activity (largest difference below 0.00001); the four that synthesis added (three in the sequencer, one in the pivot) have only the sign-off figure.
``scripts/power_breakdown.py`` prints every gate, and the families are:

.. list-table:: enabled cycles over cycles, sign-off activity of the workload
   :header-rows: 1

   * - gates
     - number
     - flops
     - duty
   * - u_command count gate
     - 1
     - 17
     - 0.867
   * - factor port address gates
     - 4
     - 32
     - 0.858
   * - other memory port address gates
     - 8
     - 64
     - 0.047 to 0.699
   * - SRAM capture gates (FAC, CB, COR, SOL, RSP)
     - 12
     - 704
     - 0.019 to 0.367
   * - lane accumulator gates
     - 8
     - 640
     - 0.318 to 0.356
   * - lane dump gates
     - 8
     - 640
     - 0.058 to 0.066
   * - memory port data and hold gates
     - 20
     - 1,280
     - 0.002 to 0.021
   * - lane operand register gates
     - 64
     - 2,048
     - 0.0005 to 0.0067
   * - result path gates (held, init, tile, recip)
     - 34
     - 928
     - 0.0003 to 0.045
   * - output, loader, pivot, register file, crossings
     - 24
     - 854
     - 0.0000 to 0.031
   * - sequencer previous-state gates and synthesized gates
     - 20
     - 668
     - 0.0000 to 0.006
   * - ranker store gates
     - 32
     - 672
     - below 0.0001

4,813 flops sit behind no clock gate and draw 13.870 mW of clock-pin power, 91% of it.

.. list-table:: flops behind no clock gate, r45 final.odb
   :header-rows: 1

   * - unit
     - flops
     - clock-pin mW
     - Q changes in under 10% of cycles
   * - sequencer
     - 1,383
     - 4.005
     - 1,328
   * - result path
     - 1,128
     - 3.266
     - 651
   * - lanes 0 to 3
     - 405 each
     - 1.173 each
     - 56 or 57 each
   * - ranker
     - 330
     - 0.956
     - 330
   * - lane array, shared logic
     - 109
     - 0.316
     - 78
   * - loader
     - 72
     - 0.208
     - 72
   * - memory ports and wrappers
     - 68
     - 0.197
     - 56
   * - register file, output, pivot, crossings, reset synchronizers, spares
     - 103
     - 0.232
     - 103
   * - all
     - 4,813
     - 13.870
     - 2,843 (8.165 mW)

The tree cells that clock only ungated sinks (615 leaf, 82 group, 170 delay, 76 head and 4 tree buffers, and the 12 SRAM buffers) draw 15.62 mW more.
676 of the ungated flops carry a Yosys enable-register name ($_DFFE_ and its kin), mostly in the sequencer (279) and the ranker (275), which suggests their enables were left to a multiplexer.

Levers for release 1.1
----------------------

These are estimates from the figures above, and none was tried.

.. list-table::
   :header-rows: 1

   * - lever
     - figure that supports it
     - rough saving
   * - Gate the ungated flops that seldom change, first in the sequencer, the result path and the ranker.
     - 2,843 ungated flops change in under 10% of cycles and take 8.17 mW at their clock pins; their share of the 15.5 mW of tree cells that clock only ungated flops, pro rata, is about 9.1 mW.
     - 10 to 15 mW, if most of them have an enable that can be registered a cycle ahead, as every gate's enable must be; an RTL change, except perhaps for the 676 enable registers that synthesis left ungated
   * - Size the leaf clock buffers down.
     - 1,741 sg13g2_buf_8 leaf buffers, each for at most eight flops, draw 12.52 mW (6.76 mW internal, 5.77 mW switching); 615 of them clock ungated flops (11.36 mW).
     - about 3.4 mW at buf_4, whose internal energy the typical Liberty gives as half of buf_8's (0.038 against 0.076 pJ a cycle at 0.1 ns and light load), with 8.5 pF less at the group buffers; held to the 150 ps clock-pin slew at typical and the 0.3 ns skew
   * - Remove placement buffers that setup does not need.
     - 15,040 buffers from global placement (10,670 of them sg13g2_buf_1) draw 8.92 mW and take 141,443 um2, 7.3% of the cell area; their slack was not measured.
     - a part of 8.9 mW, to be found by a removal and repair trial

The SRAM selects offer nothing, since none is high without an access and the 12 macros draw 4.45 mW in all.
The gates with the highest duty clock small groups (17 flops at 0.867, 32 at 0.858), so they hold less than 0.13 mW of clock-pin power.
The 682 delay buffers of the tree (sg13g2_buf_2) draw 2.50 mW, most of it above the gates.

Recovery steps chosen
---------------------

Release 1.1 takes these steps, each against the figure above that it answers:

- Seventeen clock gates in the sequencer and the result path (DR30): the 1,328 and 651 ungated flops of those units that change in under 10% of cycles.
- Tree leaves and group buffers from sg13g2_buf_4, sized up only for slew: the 12.52 mW of the 1,741 sg13g2_buf_8 leaves.
- Shared tie cells: the 14,611 ties, 5.5% of the cell area.
- The macro pins handed back behind their placement buffers and a stop on any cell without a load: the 73 unloaded sg13g2_buf_1.
- Power recovery by downsizing in the ECO stage: the 15,040 placement buffers and their 8.92 mW (written, but off after it missed setup on r45's database).

The SRAM selects are left as they are, since none is high without an access.
Run r48c (runs/r48_release_1_1_trial.rst) drew 71.732 mW with the first four together, against 90.211 mW here.

Not run or not checked
----------------------

No OpenROAD power or timing session was run: the per-instance power is the sign-off check's, and no slack was read for any buffer.
The split of a flop's power into its clock pin and the rest is an estimate from the Liberty, averaged over the flop's functional states, not a per-pin report.
The unit of a flow-added cell is its nets' unit only where every synthesized cell that they join lies in one unit; the other 8,671 data buffers and the 512 upper tree cells have rows of their own.
The RTL run used the functional clock gate model of make bench (tb/clock_gate_cell.v), as make bench does; the sign-off activity used the kit's model on the final netlist.
The scripts were seen to fail on bad input: power_breakdown.py on a nets dump with a pin missing its direction (``final.nets:1001: cannot parse pin 'u_core.x/A'``), on an instances.tsv line of four fields, on a garbled probe line and on a missing report.json, cell_roles.tcl on a database that does not exist (7_groute.odb), and enable_duty.sh with a kit path that holds no SRAM model and against an activity log with one read's TRACE line removed (``the run differs from ...``).
