First routed top
================

Run r11 built the top from synthesis to its final database on the routed
views of the bank (run r7) and the sequencer (run r9), with the clock tree
and the south-channel crossings of the trial run t1 (commit ef7179b). Global
routing had no overflow, and detailed routing ended at 3 markers after 64
iterations. The flow's final report stopped on the power grid:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance FILLER_0_4129/VSS at location (223.560um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The GDS was streamed from the final database by hand (``do-gds``), and the
first part of ``signoff run`` and the flat timing script ran on it. The
sign-off run was stopped after its routing check, to free the cores for the
next run.

What it showed
--------------

============================== ============================================ =====================================
Check                          Finding                                      Fix
============================== ============================================ =====================================
grid                           94 VSS pins cut off in the row on the die's   The top's floorplan removes the rows
                               south edge, whose rail lay half outside       on the die's edges (run r13).
                               the die (core equal to die)
flat timing, func              setup -148.7 ps at SS, hold -113.2 ps at FF   The partitions' clock pins arrived
                               on the hop from the sequencer to the banks    389 to 510 ps; early pins now get
                                                                             buffers until within 20 ps of the
                                                                             latest (run r13).
electrical, clocks             clock slew 559 ps at u_reset/delay_n; a tree  The top's tree is built
                               buffer legalized out of a partition drove     obstruction-aware (run r14).
                               registers 145 um away
electrical                     scan_in[0] to [3] meet a partition's scan     The stitch gives such a chain an
                               input with no port buffer                     input buffer (run r14).
slack, hold                    core_clk to axi_clk paths miss hold by up to  Not fixed. The flow leaves hold
                               92 ps at FF (184 endpoints), because the      between the two clocks to sign-off,
                               flow SDC leaves them to sign-off              so an ECO stage must repair it one
                                                                             corner at a time.
routing                        2 shorts of VSS with op_data[100] and         Not fixed. The south pins must avoid
                               op_data[147] on M5 at the south edge, and 3   the M5 straps at the die's edge.
                               markers at partition scan pins
============================== ============================================ =====================================

Flat timing read the three levels' final netlists and SPEFs (about three
minutes a mode and corner):

.. code-block:: text

   flat_timing func SS: FAIL (setup slack -148.7 ps; hold slack -62.8 ps; hop mme_seq to mme_bank hold slack -13.7 ps)
   flat_timing func FF: FAIL (hold slack -113.2 ps; hop mme_seq to mme_bank hold slack -113.2 ps)
   flat_timing shift SS: FAIL (hold slack -39.2 ps; hop mme_seq to mme_bank hold slack -13.7 ps)
   flat_timing shift FF: FAIL (hold slack -113.2 ps; hop mme_seq to mme_bank hold slack -113.2 ps)

Runs r13 and r14
----------------

Run r13 removed the rows on the die's edges and balanced the partitions'
clock pins (8 buffers brought them within 20 ps of 510 ps at the slow
corner). Run r14 also built the tree obstruction-aware and added the scan
input buffers (commit ba78925). Both routed to 3 markers and passed the
flow's final report. Sign-off gave the same figures for both runs, so
neither of run r14's two changes reached the failing items: the stitch kept
the flow's port buffers of scan_in[0] to [3] and bypassed them, and the
west channel's registers still hang on a far tree buffer. The stitch now
shifts from the port buffer (not yet run).

=============================== ================ ================
Figure                          Run r11          Run r14
=============================== ================ ================
Grid                            94 VSS pins off  pass
Flat setup, func SS             -148.7 ps        -97.3 ps
Flat hold, func FF              -113.2 ps        -79.4 ps
Hop seq to bank, hold at FF     -113.2 ps        +147.8 ps (SS)
Sign-off setup, func SS         -176.1 ps        -75.3 ps
Sign-off hold, func FF          -91.8 ps         -79.4 ps
Clock slew at TT                n/a              339.9 ps
Routing                         2 shorts, 3      3 markers
                                markers
LVS                             not run          pass
IR drop (VDD)                   not run          2.60%
=============================== ================ ================

Flat timing of run r14 found both routed hops met at SS with +320.3 ps
(broadcast) and +441.4 ps (return) of setup slack, and the latency check
passed (7 of 10 cycles). The remaining misses are in ``signoff/pending``.
