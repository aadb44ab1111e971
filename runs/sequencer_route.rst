Sequencer route with padded cells
=================================

Run r9 rebuilt the sequencer from the RTL of commit c0327ac (one-operand
beats, start only from an idle fetch) with the cell padding that the first
detailed route of run r3 called for: two sites on each side of a cell in
global placement and one in detailed placement, so that pins spread and M2
and M3 pin access loosens. It ran on eight threads.

Placement and tree
------------------

Padding did not move utilization out of its band. The placer's minimum
feasible density rose to 0.68 and it placed at 0.75. After the tree the
sequencer stood at 56% and after the global-route repairs at 57%, with no
setup or hold miss at the tree (``tns 0``). The stitch put 4,604 registers on
four chains of 1,151 and added 68 lockup latches. Each of the four SRAM clock
pins got a leaf buffer of its own.

Global routing found no overflow. M3 carried most demand:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              211627         99016           46.79%
   M3              305475        191298           62.62%
   M4              257323         55049           21.39%
   M5              241891         63634           26.31%
   M6              215127          1309            0.61%

Detailed routing
----------------

============ ================ ================ ==============
Pass         Run r3 markers   Run r9 markers   Run r9 elapsed
============ ================ ================ ==============
0            8,088            9,506            27 min
1            1,173            1,346            37 min
2            1,011            1,055            29 min
3            stopped          22               17 min
4 and later                   6, then 2        about 1 min each
============ ================ ================ ==============

Run r3's pass 2 left 1,011 markers and run r9's 1,055, but run r9's third
pass cleared all but 22, where run r3 had stalled. The last two markers are
M4 spacing at two SRAM read-data pins, the lowest data pin of a program SRAM
and of a descriptor SRAM:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:prog_rdata\[0\] inst:u_prog1/u_macro
           bbox = (16.6960, 139.2000) - (16.7200, 139.2480) on Layer M4
   violation type: Metal Spacing
           srcs: net:desc_rdata\[0\] inst:u_desc1/u_macro
           bbox = (14.5940, 91.2000) - (14.6300, 91.2480) on Layer M4

Run r10 tried, in parallel, a stronger derating of the pin layers at global
routing alone (0.45 on M2 and M3 in place of 0.25) on run r9's tree. It moved
wire up (M4 32.8%, M5 44.4% of their resources) and its first pass ended at
7,778 markers against 9,506. It was stopped once run r9 had converged, so its
later passes are not known.
