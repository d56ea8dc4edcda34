r08: global route of the placed design
======================================

Run: `make groute` (4 threads) on the placed database of r06's netlist, with the flow of commit 3bcacfa.
It repeats r03 on the current netlist of 84,554 cells, with every net routed, to check the corridors (DR7) and find the overflow before detailed routing.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          338476        185131           54.70%             1 /  2 / 141
   Metal3          648089        416141           64.21%            11 /  1 / 554
   Metal4          836483        227117           27.15%             1 /  3 / 649
   Metal5         1091902        379238           34.73%             9 /  0 / 244

From reports/groute_corridors.txt: the south corridor uses 35.3% of its vertical tracks (peak gcell 72.2%), the north corridor 49.2% (peak 94.4%); 2,558 gcells are over capacity.

.. image:: r08_groute_congestion.png

Diagnosis.
Both corridors keep about half their vertical capacity free, so their width holds.
The overflow (1,588, against 3,423 in r03) lies in channel N east of the register-port gap, in the spine's centre, and in gcells on the SRAMs' pin edges, where the macros' obstructions and the Metal2 and Metal3 adjustments leave a capacity of zero (report lines such as `capacity:0 usage:1 overflow:1` on cor1_rdata and sol1 nets).
Timing on these parasitics, with ideal clocks, was -3.717 ns, against -1.828 ns on placement parasitics.
The global router in the routing flow therefore allows congestion only in the first, uncleaned full pass, and the adjustments over the pin edges are the next item to judge.
