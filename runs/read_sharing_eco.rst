Read-sharing ECO of the sequencer
=================================

Run s1 mapped the read-sharing change order onto the sequencer's routed
base revision with ``make eco-seq`` on 4 threads. The base was the routed
database of a clean ``make signoff`` of commit 1b920ee (31,888 cells, fill
and taps aside), copied into the build folder. The patched RTL adds no
register, so the stage places no flop.

Cause
-----

The stage's first form (commit 56253e0) mapped 22 spare gates and 426 new
ones, swept 207 freed gates, and its repair buffered the 18 word-select nets
that it drove anew with about 295 cells, several times the change order's
1% of the sequencer's cells. Two faults caused it:

- The difference was found by pairing base and patched gates of one kind
  from the changed endpoints backward. Synthesis had restructured the
  patched issue logic around the new compare, so the pairing failed at the
  endpoints and each endpoint's whole patched cone was copied. One SAME
  flag alone took 198 new gates.
- A net whose function changed was driven anew at its leaves, so the word
  selects of the read-return queue lost their buffer trees, and every
  sweep of a freed gate counted as a removed cell.

Fix
---

``flow/scripts/seq_eco_diff.py`` now simulates both netlists on biased
random patterns and takes, one at a time, the base net whose loads mend the
most changed endpoints when they take a patched net's function. A small
charge for each new gate breaks ties. The taken nets keep their gates, and
their first loads, buffer trees included, move to the new logic. ABC proves
every endpoint of the edited base against the patched netlist, and each
endpoint that the proof finds wrong gives a counterexample for a second
plan. The new logic is then mapped again for area. The edit
(``flow/scripts/seq_eco.tcl``) places new gates on spare cells and on freed
base gates of the same function within reach, and ties the remaining freed
gates low in place, so no base cell is removed.

The plan took 35 base nets. In the read-return queue they are one inverter
in the decoding that the word selects of 8 entries share, the selects of the
other 8, the 16 entries' write enables and the 4 bits of lane 1's index
in the first return stage. In the issue stage they are the two arrival
compares (``arrival_same``) and 4 nets that copy them into the ready flags.
The first plan, on random patterns alone, left out lane 0's 13-bit compare
with the held entries, and the proof found nine endpoints wrong:

.. code-block:: text

   seq_eco_diff: endpoint ('data', 'u_issue/ready1_q[3]') differs after the patch
   seq_eco_diff: 9 counterexamples added to the patterns
   seq_eco_diff: new logic mapped again for area, 321 gates to 255
   seq_eco_diff: plan 2, 255 new gates, 123 pins moved
   seq_eco_diff: every one of 5427 endpoints matches the patched netlist
   ECO: 16 new gates on spare cells
   ECO: 35 new gates on dead base gates, 204 new cells
   ECO: 20 dead base gates kept as spares
   ECO: 469 nets touched, 0 existing cells moved

The slow round's setup repair, limited to Vt swaps, sizing and pin swaps,
took the new compare's paths from -355.2 ps to +10.5 ps (304 cells resized,
275 of them by Vt), and its slew repair added 18 buffers on 17 nets. Hold at
FF stood at +13.1 ps, above the round's 10 ps margin, so hold repair added
nothing.

Results
-------

The fast round found 595 nets to route again (318 of them new) among
32,475 signal nets. Its detailed route stopped 36 minutes in, at 70% of the
first pass, on a pin of a net that no round had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rdq/word_q\[8\]\[49\]$_DFFE_PP_/SE does not have access point
   ECO: pin u_rdq/word_q\[8\]\[49\]$_DFFE_PP_/SE has no access point, wires of net net5437 destroyed
   ECO: detailed route 1 stopped on DRT-1231, 1 more nets to route

The round destroyed that scan-enable net's wires and started the route
again. Its first pass ended 49 minutes later with 3,858 markers, and the
second pass was stopped 117 minutes after the round began, with the run
that held it, so the variant has no routed database. The route was then
started again from the edit on eight threads (``make eco-seq-route
FLOW_CORES=8``); its outcome is not part of this record.

============================== ======================== =====================
Figure                         First form (56253e0)     This run
============================== ======================== =====================
Gates of the patch             448                      255, proven
On spare cells                 22                       16
On freed base gates            none                     35
New cells from the edit        426                      204
Freed base gates               207 swept                20 tied in place
Buffers added by repair        about 295                18 (slew)
Added cells, share of 31,888   2.5% before repair       0.70%, before routing
Base cells moved by the edit   n/a                      0
Setup WNS at SS, placed        n/a                      -355.2 ps, then +10.5 ps
Hold WNS at FF, placed         n/a                      +13.1 ps
============================== ======================== =====================

The figures of this run come from the stage's own logs, with the base
read from its own extraction and the new nets from placement. Sign-off has
not judged them.

What run s1 left open
---------------------

Run s1 ended before its route, so sign-off, the scan shift simulation and
``make signoff``'s build of the revision came later (run s2 below). The
change adds no register, so the placement of new flops on clock leaves and
scan segments was neither needed nor written; the difference script stops
where a change adds or removes a register. The patched bench reads its test
cases from ``build/eco/tests/cases`` (commit bbf7ecc), and with it
``signoff run signoff/mme_top_eco.toml --only design,bench`` passed 15 of
15 runs on the patched RTL.

Run s2: the touched nets' route and sign-off
--------------------------------------------

Run s2 took run s1's edit and slow round (``6_eco_slow``, 595 touched nets)
and ran the fast round and its detailed route again, each time on eight
threads, with one change to the route at a time. The markers after each
pass of the detailed router were:

========================== ============== ============== ============== ==============
Route                      Pass 1         Pass 2         Pass 3         Pass 4
========================== ============== ============== ============== ==============
Only the touched nets'     4,175 (27.0    1,918 (26.4    1,861 (15.0    stopped
guides kept; the           min), after a  min)           min)
scan-enable net freed      first try
after DRT-1231             stopped 20 min
                           in on
                           DRT-1231
Every net's guides; the    2,617 (34.4    573 (34.6      stopped        
scan-enable net freed up   min, six       min)
front                      threads)
Every net's guides; the    2,135 (8.2     157 (6.7 min)  111 (0.9 min)  0 (0.6 min)
scan-enable net freed up   min)
front; the non-default
rules of the nets kept as
they are lifted for the
route
========================== ============== ============== ============== ==============

The second route's marker report after its second pass named the cause of
its slowness: 231 of its 573 markers were metal spacing on M1 and M2
between VDD or VSS and one of the clock tree's root nets, whose wires the
ECO had not touched. Those nets carry a non-default rule at double spacing.
Read back from the database, their vias on the pins of cells beside the
rails count against that spacing, though the base's route had routed them
clean. With the rules lifted from the 142 nets that keep their wires, and
put back after the route, a pass took a third of the time and the route
ended clean after four passes. The scan-enable net ``net5437`` is freed up
front (``ECO_SEQ_FREE_NETS`` in ``eco/eco.mk``), because its flop pin
``u_rdq/word_q[8][49]/SE`` had no access point in two routes, each time 20
minutes into the first pass.

.. code-block:: text

   ECO: net net5437 freed up front (ECO_FREE_NETS)
   ECO: 596 touched nets to route (318 new) of 32475 signal nets
   ECO: non-default rules lifted from 142 nets that keep their wires
   ECO: non-default rules put back on 142 nets
   ECO: 0 nets freed for pin access (DRT-1231), detailed route 17.4 minutes
   ECO: nets_rerouted 596 of 32475
   ECO fast after: setup WNS 155.0 ps, TNS 0.0 ps, 0 endpoints; hold WNS 11.9 ps, TNS 0.0 ps, 0 endpoints; 0 slew, 0 capacitance violations
   ECO fast after: 0 router markers

The fast round took 19.2 minutes in all. The flow's final stage then
crashed in its setup Vt query, which had several endpoints under its 5 ps
margin for the first time and read a path end left stale by its first
swaps (fixed in ``flow/scripts/setup_vt_query.tcl``, commit 2c3c044). Run
again, it found setup at SS at -22.3 ps on the query's own extraction and
reached +8.5 ps by swapping two cells, one of them a leaf buffer of the
clock tree (``clkbuf_3_4_0_clk_regs``). Sign-off of that result passed every
check but the frozen one, which refused the buffer's new Vt and twelve base
cells that the slow round had resized and moved. The query now leaves cells
that drive clock nets alone (commit 566f3c6); without the buffer its Vt
swaps reached only -1.0 ps, and the stage stopped.

The first rounds had repaired setup on placement estimates for the new
nets. Two more rounds (``make eco-seq-reroute``) now read the routed
result's own extraction: the slow one repaired setup at SS by Vt and size
again, from -22.3 ps to +10.5 ps, and touched 65 nets; the fast one, with a
hold margin of 3 ps, added nothing and routed those nets and the
scan-enable net again (66 nets, 13.7 minutes, clean after four passes):

.. code-block:: text

   ECO slow before: setup WNS -22.3 ps, TNS -149.5 ps, 10 endpoints; hold WNS 19.6 ps, TNS 0.0 ps, 0 endpoints; 0 slew, 0 capacitance violations
   ECO: 2 cells of the source moved by legalization
   ECO slow after, not routed: setup WNS 10.5 ps, TNS 0.0 ps, 0 endpoints; hold WNS 19.6 ps, TNS 0.0 ps, 0 endpoints; 0 slew, 0 capacitance violations
   ECO: 66 touched nets to route (10 new) of 32477 signal nets
   ECO: 0 nets freed for pin access (DRT-1231), detailed route 13.7 minutes
   ECO fast after: 0 router markers

The first fast round ran in a scratch build with the committed scripts of
commit 9c01f39, on a copy of run s1's ``6_eco_slow``; its result was copied
into run r23's build as ``6_eco_routed``, where the two later rounds, the
final stage and the sign-off below ran at commit 5e2a51b.

Sign-off and the revision's own scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mme_seq_eco.toml --record`` and ``make
signoff-mme_top_eco``'s steps (the patched sequencer's views one corner a
session, ``make eco-top``, then ``signoff run signoff/mme_top_eco.toml
--record``) gave:

.. code-block:: text

   SIGNOFF PASS mme_seq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mme_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

================================ ====================== ======================
Figure                           mme_seq_eco            mme_top_eco
================================ ====================== ======================
Setup at SS, func                +5.7 ps                +0.3 ps (the base's
                                                        latch borrow)
Hold at FF, func                 +11.6 ps               +15.3 ps
Shift, setup / hold at SS        +4,778 / +40.2 ps      +1,043 / +50.3 ps
Clock-pin slew at TT             48.3 ps                35.3 ps
Port-register skew               30.1 ps                37.8 ps
Static IR drop                   0.67%                  1.93%
cells_added / moved / resized    224 / 13 / 258         0 / 0 / 0
nets_rerouted                    862                    0
Mutants, all / control           100% / 100%            100% / 95% (survivor
                                                        in the fetch queue,
                                                        see below)
================================ ====================== ======================

The ECO's size by ``make eco-size``: 224 cells added and 13 moved against
the base netlist's 31,888, 0.74% against the change order's 1%. The
revision's own scripts on the same build all passed: scan shift through
every chain of the patched sequencer and of the read-sharing top (8 chains,
9,202 registers), the four-state check on the patched RTL, model and bench,
flat timing (func setup 0.0 ps at SS, the latch borrow, and +149.3 ps at
FF; hold +41.6 ps at SS and +11.7 ps at FF; shift hold +40.6 ps at SS and
+11.7 ps at FF), read latency (7 of 10 cycles, hops +399.4 ps and +458.6
ps), the IR sum (2.56% VDD, 2.40% VSS), the grid check (VDD 16,045 and VSS
16,105 shapes, all as in the base) and its fault target. The floorplan,
scan and SLVT targets passed but for the sequencer's utilization, 57.3%
against 55 to 57% with the clock tree, which stands open in the pending list
(``check_floorplan/mme_seq_eco/utilization``); SLVT is 1.1% of the
sequencer's cells and 1.4% of the top's. ``make handoff
HANDOFF_REVISION=share HANDOFF_RUN=s2`` then wrote 51 files.

The top's mutant draw left one survivor of control logic: bit 0 of the
slot number inverted in the fetch queue's write (``slot <
32'(group_size_q)``), the same mutant that an earlier run of the top's draw
proved equivalent (*Verification*, section Read-sharing revision). It
differs only for a group of one entry, which the fetch never forms, so no
test can catch it; it is listed here as a survivor that was not proved
equivalent in this run.

Run s2 is not a clean build. Its slow repair round is run s1's on four
threads; its later rounds ran on eight. A clean ``make signoff`` now builds
this revision from the base's routed sequencer in the same order, and has
not yet been run.

Rebuild check
~~~~~~~~~~~~~

``make signoff-mme_seq_eco FLOW_CORES=8`` ran in a fresh clone of commit
5dc63ba whose build held only a copy of run r23's base sequencer and the
run-time Liberty. It replayed the whole stage from the committed files: the
same plan (255 gates, 123 pins moved, every one of 5,427 endpoints proved),
the same 12 cells moved by the first slow round (+10.5 ps), the same
markers in each pass of both routes (2,135, 157, 111, 0; then 247 and on to
0), and the final stage's same 20 swaps (-19.5 ps to +5.7 ps). Its
``6_1_fill.odb``, ``6_final.odb``, ``6_final.v`` and ``6_final.def`` are
byte for byte those of run s2, and its SPEF differs only in its date line.
Its scan shift simulation passed, and its sign-off gave the same figures
and ``SIGNOFF PASS mme_seq_eco: 29 passed``. The top of the revision was not
rebuilt in this check.
