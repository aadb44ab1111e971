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
with that net freed. Run u2 has no routed result or sign-off: it did not finish, and run u3
took its place at eight threads.

Run u3: area recovery at eight threads
--------------------------------------

``make signoff-mme_seq_eco FLOW_CORES=8 ECO_SEQ_AREA_UTILIZATION=56.85``
from commit 56671d6, which frees that net (``u_rdq/_02759_``) up front in
the route after area recovery, on a copy of run r23's build (05:40 to
06:59 UTC on 2026-12-22). Up to the slow round on the routed extraction
the stage repeats run s2. The area round then took 919 candidates and
sized 796 of them (123 were undone by their trial), 32.29 um2, from 57.28%
to 56.97%, with setup at +10.7 ps at SS. The fast round routed 1,323 nets
with both nets freed up front and without a restart; the route went
11,354, 480, 251, 4 and 0 markers in 20.3 minutes. The final stage's setup
swaps took 21 cells to SLVT (-26.6 ps to +5.9 ps), and hold stood at
+9.8 ps at FF.

Sign-off failed one check, electrical: 39 signal pins over the 0.32 ns slew
limit in both modes at SS, the worst ``u_rdq/_19766_/A1`` at 0.3378 ns
(0.294 ns at TT, 0.284 ns at FF). Every other check passed, frozen included.
The read-sharing top signed off on u3's sequencer views passed 29 checks
and failed only its levels check, on the sequencer's failing report (setup
+0.3 ps, hold +15.3 ps).

Cause: area recovery had sized buffers down, such as ``u_rdq/place5323``
(BUFx3 to BUFx2), ``u_rdq/place4624`` (BUFx5 to BUFx2) and
``u_rdq/wire6260`` (BUFx16f to BUFx2). The trials judged slew on the
extraction of the routes before the round (266 ps on the worst of these
pins), and routing the sized cells' nets again made some of them longer
(``net5322`` from 14.8 fF to 18.5 fF), which raised slew by up to 74 ps.
Holding the trials to a lower bar would have given the area back: at
245 ps, 8.7 um2 fewer and about 57.05%.

Fix (commit fcbca86): after area recovery, the final stage runs a query of
its own after the base's final swaps (``flow/scripts/eco_final_vt.tcl``,
``flow/scripts/data_slew_query.tcl``). In a slow-corner session on the
routed extraction, the driver of every signal pin off the clock tree over
``ECO_SEQ_DATA_SLEW_BAR`` (300 ps) takes its SLVT twin, which keeps the
outline, pins and wires, for up to three passes; registers, latches, clock
gates and the tree's drivers keep their cells. A fast-corner session then
stops the stage if hold fails. ``make eco-data-slew-fault`` adds 200 ps of
hold uncertainty to the constraints and must see that session stop.

Run u4: the final stage again on run u3's route
-----------------------------------------------

``make eco-seq-finish`` from commit fcbca86 on run u3's routed database,
then ``make eco-seq-scan``, the sequencer's part of ``make eco-targets``
and ``signoff run signoff/mme_seq_eco.toml --record``:

- Data slew: 214 signal pins over 300 ps, 13 drivers swapped to SLVT, 45
  pins stay over 300 ps, the worst at 315.5 ps; hold at FF +9.8 ps as
  before.
- Scan shift simulation passed; utilization 57.0% (cells 4,342 um2 and
  SRAMs 1,580 um2 over 10,394 um2), inside the floorplan check's band.
- **SIGNOFF PASS** at ``mme_seq_eco``, 29 checks: setup +6.2 ps, hold
  +13.2 ps, cell area 4,288.3 um2, power 24.304 mW.

The read-sharing top's sign-off on u4's sequencer and the revision's own
scripts were running when the machine of that build stopped; the build
folder, its databases and its record row were lost with it, so run u4
has no top result. The worst signal slew leaves 4.5 ps to the limit.

Run u5: clean build with area recovery
--------------------------------------

``make signoff FLOW_CORES=8 ECO_SEQ_AREA_UTILIZATION=56.85`` from a fresh
clone of commit fcbca86 with an empty build folder, 11:32 to 16:40 UTC on
2026-12-22 (307 minutes). Its ECO stage repeats runs u3 and u4 line for
line: 796 cells sized (123 undone), 32.29 um2, 57.28% to 56.97%; the fast
round routed with no restart to 0 markers (25.9 minutes, beside the top's
build); 21 setup swaps (-26.6 ps to +5.9 ps); data slew 214 pins over
300 ps, 13 drivers swapped, worst 315.5 ps, hold +9.8 ps at FF.

.. code-block:: text

   PASS  partitions built and signed off  170 min
   PASS  read-sharing sequencer built and signed off  91 min
   PASS  top built and signed off  95 min
   PASS  read-sharing top built and signed off  28 min
   FAIL  read-sharing: floorplan, scan and SLVT targets  0 min
   SIGNOFF PASS mme_seq_eco: 29 passed
   SIGNOFF PASS mme_top_eco: 30 passed
   check_floorplan: utilization  STALE 57.0% (cells 4342 + macros 1580 over core 10394 um2)

Every other step passed: both revisions' scan, four-state, flat timing,
latency and IR scripts, ``eco-size`` (224 added, 13 moved, 0.74%), the grid
check and its fault, and both hand-off views. The one failure is the pending
list's utilization row, which the floorplan check reports as stale once the
target passes; the row is removed with this record. Sign-off's figures for
``mme_seq_eco``: setup +6.2 ps at SS, hold +13.2 ps at FF, shift +4,775 /
+41.7 ps at SS, cell area 4,288.3 um2, utilization 56.97%, power 24.304 mW,
0 router markers, 993 cells resized, 224 added, 13 moved. ``mme_top_eco``:
setup +0.3 ps, hold +15.3 ps, as before. ``runs/signoff.csv`` holds run
u5's figures.

After the run, ``make eco-data-slew-fault`` ran on u5's build. Its first
form added 0.2 of hold uncertainty, which the constraints' picosecond units
read as 0.2 ps, and the query's hold check passed (+17.6 ps); with 200 ps it
stopped as it must: ``Data slew: the swaps leave hold at -182.2 ps at the
fast corner``.

Run x1: area recovery that keeps the margin
-------------------------------------------

Run u5's recovery took its area largely from buffers. The ECO stage's area
recovery now has a margin mode (``flow/scripts/eco_area.tcl``), which the
make files give whenever recovery is asked for: no buffer is sized, since
every buffer in the sequencer was put there by repair or by the tree; nor
the driver of a net with more than 8 loads or a pin box over 30 um (half
perimeter); and a size is kept only while every pin of the cell's output net
stays at or under 224 ps at SS on the routed extraction, 70% of sign-off's
320 ps, which is the margin that the base flow repairs to (``SLEW_MARGIN``
30).

Run x1 ran the repair round that holds the recovery (``6_eco_slow2``, with
``ECO_SEQ_AREA_UTILIZATION=56.85`` at four threads) on run r25's routed
read-sharing sequencer (``6_eco_routed``, the same database as run s2's),
copied into a scratch build, with commit e498946's flow and this record's
``eco_area.tcl``:

.. code-block:: text

   ECO area: utilization 57.28%, target 56.85%, 45.02 um2 to recover
   ECO area: 184 cells with 50 ps of setup slack could size down
   ECO area: margin mode, output nets held to 224 ps; left out: 639 buffers,
     116 drivers of over 8 loads, 40 of nets over 30 um, 0 of nets already over the target
   ECO area: 177 cells sized down (7 undone), 6.49 um2 recovered, utilization 57.28% to 57.22%
   ECO area: the target 56.85% is not reached

With 10 ps of setup slack kept in place of 25 (``ECO_SEQ_AREA_SLACK=10``),
232 cells sized down for 8.85 um2, to 57.20%. The band's upper edge, 57.00%,
needs 28.89 um2. ``make eco-area-headroom`` (``flow/scripts/area_headroom.tcl``)
gives the reason, on the same database at SS:

.. code-block:: text

   Area headroom: utilization 57.28%; 57.00% needs 28.89 um2 and 56.85% 44.48 um2
   combinational cells off the tree                                25723 cells,  2367.56 um2
   of them with a smaller size, whatever their slack                1073 cells,   129.05 um2,  49.13 um2 to recover
   with over 50 ps of setup slack                                  24632 cells,  2245.25 um2
     buffers among them with a smaller size                          589 cells,    69.24 um2,  26.30 um2 to recover
     logic cells among them with a smaller size                      308 cells,    35.76 um2,  13.21 um2 to recover
     of these, at most 8 loads, 30 um and 224 ps                     170 cells,    18.85 um2,   6.07 um2 to recover

Almost every combinational cell has slack to spare, but 96% of them are
already the smallest of their family at their Vt. Sizing every cell that
has a smaller size, whatever its slack, would recover 49.13 um2; of the
39.51 um2 on cells with over 50 ps, 26.30 um2 are on buffers, which hold
the slew margin. The logic that margin mode may size gives 6.07 um2, a
fifth of what the band needs. The band therefore cannot be reached by
sizing down with the base's margin kept, and release 1.1 is built without
area recovery. Routing x1's result was not run, since it stays outside the
band.

The sequencers' figures beside each other. Slew is at SS on each one's
sign-off extraction (``make eco-slew-margin``, ``flow/scripts/signal_slew.tcl``),
but for u5, whose build is lost: its figures are the data slew query's on
the flow's own extraction.

========================== =============== =============== ================= ================
Figure                     Base sequencer  Read-sharing,   Read-sharing with Margin mode
                           (r25, as r23)   no recovery     recovery (u5)     (x1, not routed)
                                           (r25, as s2)
========================== =============== =============== ================= ================
Worst signal slew at SS    260.4 ps        223.2 ps        315.5 ps after    not routed
                                                           13 SLVT swaps
Signal pins over 300 ps    0               0               214 before the    not routed
                                                           swaps, 45 after
Signal pins over 224 ps    169             0               not read          not routed
Cells resized (sign-off)   none            258             993               258 and 177
                                                                             sized down
SLVT share                 0.1%            1.1%            pass, not read    not routed
Setup at SS / hold at FF   +7.5 / +13.1 ps +5.7 / +11.6 ps +6.2 / +13.2 ps   25 ps kept on
                                                                             each sized cell
Power (TT, workload)       24.289 mW       24.310 mW       24.304 mW         not routed
Utilization                57.00%          57.28%          56.97%            57.22%
Nets routed again          none            862             not read          not routed
(sign-off)
========================== =============== =============== ================= ================

The read-sharing revision without recovery resizes 258 base cells, all in
its own repair rounds: the setup repair on the new compare's paths, limited
to Vt swaps, sizing and pin swaps, and the final stage's Vt query (record
*Read-sharing ECO of the sequencer*). A resize keeps the cell's place, and a
Vt swap its outline and pins. The change order's own count stays at 224
cells added and 13 moved.

State
-----

Run u5 reached the band only by spending the base flow's slew margin. Its
recovery sized cells down largest gain first, long-net buffers among them
(``u_rdq/wire6260`` from BUFx16f to BUFx2, say); routed again, they left
214 signal pins over 300 ps at SS, the worst at 315.5 ps against sign-off's
320 ps, and 13 SLVT swaps were needed to pass. The base flow repairs with a
30% slew margin, which the recovery spent for 0.3 points of utilization on
an outline whose die cost does not change. With the margin kept (run x1),
sizing down reaches 57.20% at best, so area recovery is off by default
(``ECO_SEQ_AREA_UTILIZATION ?=``, empty), as in releases 1.0 and 1.1, and
the utilization stays open in ``signoff/pending``: 57.3% against 56%, from
the change order's 29 um2 on the base's frozen outline, which stood at
56.99%. Asked for, recovery runs in margin mode; only an empty
``ECO_SEQ_AREA_SLEW_TARGET`` gives u5's form.
