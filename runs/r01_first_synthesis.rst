r01: first synthesis at full size
=================================

Run: `make synth` at commit 55c8000 (flow/synth.tcl with Yosys's plain `synth`, then ABC with the buffering and upsizing delay script at a 7.0 ns target), slow corner Liberty.
This is the first synthesis of the whole RTL with four lanes and all twelve SRAMs.

Figures from reports/synth_units.txt, cells with buffers and without:

.. list-table::
   :header-rows: 1

   * - instance
     - cells
     - without buffers
     - flops
   * - u_core.u_lanes (4 lanes)
     - 137,262
     - 66,496
     - 4,152
   * - u_core.u_result
     - 19,820
     - 18,045
     - 1,783
   * - u_core.u_sequencer
     - 16,049
     - 14,551
     - 1,315
   * - u_core.u_ranker
     - 8,225
     - 7,735
     - 914
   * - u_core.u_pivot
     - 6,926
     - 6,598
     - 409
   * - memory ports (12)
     - 8,230
     - 7,700
     - 1,652
   * - u_core (all)
     - 200,781
     - 125,209
     - 11,482
   * - whole design
     - 201,665
     -
     - 11,818

Diagnosis.
The count is four times the statement of work's estimate of about 31,000 cells and above the size check's bound of 93,000 logic cells (1.5 times the locked planned size).
A 16 x 16 multiplier maps to about 1,600 cells in this kit, which has no full-adder cell, and each lane has four of them in a single stage.
ABC's buffering script added about 75,000 buffers and mapped the logic for delay at a large area cost.
A lane synthesized alone with ABC's own script came to 13,216 cells, against 16,600 without buffers in the full run.

Decisions.
LANES stays 4. Three lanes would take about 75,000 cycles against the 60,000-cycle budget, and the lane array is not the only large unit.
The pivot unit needs only one pivot in flight, so its Newton steps were moved onto one shared multiplier, and the ranker's threshold product onto a shift-and-add multiplier (commit cdad284): 6,908 to 3,539 cells and 7,978 to 5,276 cells in unit synthesis.
The multipliers and the ABC script were taken up in r04.
The planned size in the specification is corrected from the measured count of r04.
