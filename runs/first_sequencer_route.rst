First detailed route of the sequencer
=====================================

Run r3 routed the sequencer from its clock tree of run p3 (core equal to the
die, the platform's routing derates). Global routing found no overflow; M3
carried the most demand (53.9% of its resource) and M6 almost none:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              211593         87402           41.31%             0 /  0 /  0
   M3              305464        164641           53.90%             0 /  0 /  0
   M4              230702         46795           20.28%             0 /  0 /  0
   M5              241891         52221           21.59%             0 /  0 /  0
   M6              166320          1722            1.04%             0 /  0 /  0

Detailed routing did not converge in the time a session allows, and the run
was stopped after its third pass:

============ ================ ==============
Pass         Markers after    Elapsed
============ ================ ==============
0            8,088            36 min
1            1,173            52 min
2            1,011            46 min
============ ================ ==============

After pass 2 most markers were spacing and end-of-line rules on M2 and M3
next to cell pins (219 metal spacing and 75 shorts on M3, 246 end-of-line
keep-outs and 54 end-of-line on M2). The bank converged in four passes.

Diagnosis
---------

The sequencer is the densest partition: 4,250 um\ :sup:`2` of cells, 4,597 of
them scan flops, in the 8,800 um\ :sup:`2` that its SRAMs leave, against
1,810 um\ :sup:`2` in the bank's 7,600. Its M4 to M6 tracks stay nearly empty
while pin access on M2 and M3 is crowded, so the markers come from local pin
density, not from the global route.

Next run
--------

Pad cells by one site in detailed placement and two in global placement so
that pins spread, take the M4 and M6 derates that the bank now uses so that
the router moves more wire up, and route on eight threads. Not run in this
session.
