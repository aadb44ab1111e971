Global routing of the bank
==========================

The first global route of the bank (run p3, placed and treed on the derived
floorplan) did not converge: after 30 extra iterations it still overflowed,
and the run was stopped. A global route of the same database with
``-allow_congestion`` gave the figures below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              209008         64086           30.66%             3 /  0 / 183
   M3              263576        101277           38.42%             0 /  0 /  0
   M4              202878         36856           18.17%             2 /  0 / 276
   M5              253684         31767           12.52%             0 /  0 /  0
   M6              214455         94539           44.08%             2 /  0 / 155
   Total          1143601        328525           28.73%             7 /  0 / 614

Diagnosis
---------

All overflow was horizontal, and 415 of the 590 congested cells lay between
x = 70 and 90 um, over the third SRAM column and the gap beside it. The
SRAMs block M1 to M4, so wires between the bank's pins on the east edge and
the western pair of columns (lane inputs one way, read words the other)
cross the eastern columns on M6 alone. The platform derates every layer by
25%, and the partition's M6 straps take another 7% of M6.

Fix
---

M4 and M6 carry no cell pins, so they are derated less: 15% on M4 and 5% on
M6 (``flow/scripts/fastroute.tcl``), the other layers keep 25%. The settings
are stored at the floorplan, so they are also applied before global routing
for runs that restart later.

============================== ============ =========== ============
Global route of the bank       Overflow     M6 usage    Congested
                               edges                    cells
============================== ============ =========== ============
25% on every layer             614          44.1%       590
15% on M4, 10% on M6           not counted  not counted 1
15% on M4, 5% on M6 (run p4)   0            35.7%       0
============================== ============ =========== ============

Run p4 re-placed the bank, with the repair buffers now connected to the
supplies before detailed placement, and routed it globally without overflow
(215,558 um of wire). A trial with M2 at 20% as well gave 17 congested cells
instead of 1, so M2 keeps 25%.
