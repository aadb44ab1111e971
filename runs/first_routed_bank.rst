First routed bank
=================

Run r5 took the bank from its clock tree (run p4, with the M4 and M6 routing
derates) through global and detailed routing to the final database. Detailed
routing converged in four passes: 3,421 markers after the first, 361 after
the second, then 1 and 0. The flow's own final report then stopped on the
power grid:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance FILLER_0_2463/VSS at location (133.596um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

``signoff run`` was run on a copy of that database with ``--only
timing,placement,macros,grid,routing,antenna,size,structure`` (no GDS was
written, so drc and lvs were not run):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   FAIL  structure    fail latch: 16 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
   FAIL  grid         fail connected/VSS: 77 pins and shapes are cut off: PHY_EDGE_ROW_0_2_Left_1150/VSS, FILLER_0_349/VSS, ...
   FAIL  electrical   fail slew/func/SS: 15 pins over; worst u_lane0/merge_select[0]$_SDFF_PN0_/SI 0.3696 ns (at most 0.32)
                      fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2]
   FAIL  clocks       fail slew/func/TT: 70.419 ps (at most 60), u_lane0/forward_select[0]$_DFF_P_/CLK; 14 of 1105 pins over
   figures: setup_slack_ns=0.019689 hold_slack_ns=0.009687 wire_length_um=1.8857e+05 cell_area_um2=1739

Diagnosis and fixes
-------------------

============ ================================= ===================================
Check        Cause                             Fix for the next run
============ ================================= ===================================
grid         The core equalled the die, so     Core inset by one row (0.27 um) at
             the bottom row's VSS rail lay     the bottom and top of both
             half outside the die and its      partitions.
             fill, tap and end-cap cells had
             no via to the grid.
structure    The DLLx1 lockup latches of the   Listed under ``[[allow]]`` with
             scan chains are latches.          their reason.
electrical   Routing added slew on a few long  Repair keeps 20% slew and 10%
(slew)       scan and select nets that repair  capacitance margin.
             had left just under the limit.
electrical   ``buffer_ports`` had skipped the  The stitch adds a port buffer
(ports)      tied-off scan outputs.            where a scan output has none.
clocks       Stock leaf clusters gave 70 ps    Leaf clusters of at most 20 sinks
             of clock slew at TT.              within 40 um.
============ ================================= ===================================

Setup (+19.7 ps) and hold (+9.7 ps) were met in both modes at both corners,
and the router's checker found no marker. Not run: design, bench, gatesim,
equivalence, crossings, power, IR drop, DRC and LVS.

Second routed bank
------------------

Run r6 repeated the bank with those fixes (commit ``770ecff``). Detailed
routing converged in five passes (3,399, 359, 5, 0 markers), the flow's
power-grid report passed, and the GDS was written. The same ``signoff run``
subset gave:

.. code-block:: text

   PASS  grid, structure, placement, macros, size, parasitics, slack, corners, constrained, exceptions, sdc, routing
   FAIL  electrical   fail slew/func/SS: 3 pins over; worst scan_lockup_3_10/D 0.3307 ns (at most 0.32), _15544_/A 0.3278 ns
   FAIL  clocks       fail slew/func/TT: 93.944 ps (at most 60), u_lane0/merge_row[7]$_DFF_P_/CLK; 68 of 1105 pins over
   figures: setup_slack_ns=0.025159 hold_slack_ns=0.008056 cell_area_um2=1753.2 wire_length_um=1.7974e+05

============================ ============== ==============
Check                        Run r5         Run r6
============================ ============== ==============
Setup slack                  +19.7 ps       +25.2 ps
Hold slack                   +9.7 ps        +8.1 ps
Cut-off supply pins          77             0
Pins over the slew limit     15 (369.6 ps)  3 (330.7 ps)
Unbuffered scan outputs      2              0
Clock pins over 60 ps at TT  14 (70.4 ps)   68 (93.9 ps)
============================ ============== ==============

The smaller leaf clusters made clock slew worse, so cluster size was not the
cause; the leaf drivers and their wire lengths must be read next. DRC, LVS,
power and IR drop were not run.
