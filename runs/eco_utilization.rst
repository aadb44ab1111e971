Utilization of the read-sharing sequencer
=========================================

The read-sharing change order adds 224 cells, 28.9 um2, on the base
sequencer's frozen outline. The base stood at 56.99% of its core (cells
4,344 um2 and SRAMs 1,580 um2 over 10,394 um2), so the revision came out at
57.28% against the specification's 56% and the floorplan check's band of 55
to 57% with the clock tree. Getting back under 57.0% takes about 29.3 um2
out of the sequencer's other cells. The outline, and so the die cost, is the
base's in either case.

Runs u1 and u2 tried it on a copy of run r23's build with run s2's ECO
stages in place, on four threads (the make files run eight), while the
release run held the other cores.

Where the area can come from
----------------------------

- Spare cells: 16 of the 40 are unused, 1.49 um2 in all.
- Resizes of the change order's own cells: 10 BUFx16f and a few x2 gates,
  a few um2.
- Cells of the base with setup slack to spare. Counted on s2's database at
  SS with its extraction, 1,170 combinational cells with more than 200 ps
  could shrink to the smallest cell of their family, 98 um2 in all; with
  more than 50 ps, 1,760 cells and 134 um2.

Only the last is large enough. Resizes do not count against the change
order's 1% (sign-off's ``cells_added`` and ``cells_moved``), and a smaller
cell of one family fits where the larger stood.

Area recovery by setup slack (run u1)
-------------------------------------

``flow/scripts/eco_area.tcl`` sizes cells down in the slow repair round on
the routed extraction (``6_eco_slow2``), largest gain first, to the
smallest size of the cell's family and Vt that keeps ``ECO_AREA_SLACK`` ps
of setup slack on the cell's output and adds no slew or capacitance
violation. Sequential cells, clock-tree cells, hold cells and cells without
an output are left as they are. Trials of the round alone (placement,
target 56.85%):

=============================== ======== ======== ======= ============
Trial                           Slack    Sized    um2     Utilization
=============================== ======== ======== ======= ============
Smallest size only              60 ps    505      18.1    57.11%
Smallest size only              40 ps    612      23.0    57.06%
Smallest size that passes       40 ps    741      29.6    57.00%
Smallest size that passes       25 ps    804      33.3    56.96%
=============================== ======== ======== ======= ============

With the last, the round touched 1,331 nets, and the fast round routed
them with the other touched nets. The route stopped once on a pin without
access (DRT-1231, ``u_rdq/word_q[7][45]`` pin SI) and started again with
that net freed; the second route went 11,361, 798, 533, 307, 304 markers
and then stayed at 304 for 60 passes (91 minutes). The markers were EOL
keep-out (117), metal spacing (65), shorts (58), recheck (35), EOL spacing
(23) and cut spacing (6), each between a net routed anew and a net that
kept its wires, which the router does not rip up. A round by hand then
freed the 178 signal nets that the markers named (11 names with escaped
characters or on the clock tree were left out) and routed them: 2,551, 32,
5, 5 and then 0 markers in 45 minutes.

The final stage, GDS and scan shift simulation passed. Sign-off ran until
it was stopped to give the release run the machine; of the checks that
ended, two failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 44 pins over; worst u_opq/_17502_/B1 0.3478 ns (at most 0.32)
   FAIL  frozen       6 of 7 items passed
         fail placement: 1 changes: u_rdq._15490_ (was 45.36 98.82 MX, is 45.036 98.82 MX)

and placement, grid, size, structure, design, crossings, parasitics,
slack, corners, macros, equiv, bench, coverage, lvs, routing, clocks and
constrained passed.

Causes: the sequencer's constraints set no slew limit and the Liberty's
is looser than sign-off's 0.32 ns, so the trials' slew count did not see
the pins that sizing pushed over it; and legalization left a sized cell
free to move, and it moved one site.

Fixes and run u2
----------------

- The trials set ``set_max_transition`` to ``ECO_AREA_MAX_SLEW`` (300 ps)
  on the design, so a sizing that puts a pin over it is undone.
- Sized base cells are held in place with the unchanged ones during
  legalization. Held at first with the repair's own new buffers too, they
  failed the site check (DPL-0033, two buffers); only base cells that
  stand where they stood are held now.
- ``ECO_MARKER_ROUNDS`` makes the round by hand part of the stage: after
  the route, every signal net named in a marker, outside the clock tree, is
  freed and routed again, for at most that many rounds.
  ``DETAILED_ROUTE_END_ITERATION`` ends a route that has stopped improving.
  No run has reached these rounds yet.

Run u2's slow round with these: 796 cells sized, 32.29 um2, 56.97%, setup
+10.7 ps at SS and no slew or capacitance violation at 300 ps; two cells
moved by legalization, as in run s2.

Run u2's route (four threads, eight passes, two marker rounds) stopped on
the same pin without access as run u1's first route
(``u_rdq/word_q[7][45]`` pin SI, net ``u_rdq/_02759_``) and started again
with that net freed. It had not ended when this record was written, so
run u2 has no routed result or sign-off here. Naming that net in
``ECO_SEQ_FREE_NETS`` for a route after area recovery would save the
restart; it has not been tried.

State
-----

The stage is in the make files but off: ``make eco-seq
ECO_SEQ_AREA_UTILIZATION=56.85`` runs it, and ``make signoff`` builds the
read-sharing revision without it, as in release 1.0. The utilization stays
open in the pending list until a run with area recovery signs off at
``mme_seq_eco`` and ``mme_top_eco``, frozen check included, from a clean
``make signoff`` at eight threads. Sizing about 800 base cells is a larger
change to the base sequencer than the change order's own 237 cells,
though it counts against neither ``cells_added`` nor ``cells_moved``.
