r03: global route of the floorplan with the bus nets
====================================================

Run: `make groute` at 23:06 on the netlist synthesized at 22:57 (RTL of commit ad0b7b0 with the core's work in progress, ABC's buffering script), core 2,934 x 1,837 um at 51.9% utilization, layer adjustments 0.65 (Metal2), 0.5 (Metal3), 0.15 (Metal4, Metal5).
It checks the corridor widths of the review's finding DR7 with every bus net routed.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          361206        215762           59.73%             0 /  3 / 661
   Metal3          693972        471446           67.93%            10 /  0 / 969
   Metal4          893092        287635           32.21%             1 /  3 / 1406
   Metal5         1169148        441655           37.78%            11 /  1 / 387
   Total          3117418       1416498           45.44%            22 /  7 / 3423

From reports/groute_corridors.txt: the north corridor (through rows B and C) uses 47.5% of its vertical tracks with a peak gcell at 100%, the south corridor (through row D) 50.6% with a peak at 83.3%.

.. image:: r03_groute_congestion.png

Diagnosis.
The corridors carry the buses with about half their vertical capacity free, so their 300 um width holds (DR7).
The overflow (3,423 in all, 5,108 gcells over capacity) sits in channel N between row A and rows B and C, at the mouths of the row-A gap, and in the spine's centre where the sequencer and the result path meet the lanes.
This netlist was 200,000 cells, most of them ABC's buffers; r04 repeats the run on the area-mapped netlist before any change of channel widths is judged.
Timing at global route was -14.4 ns, which is the sequencer path of r02.
