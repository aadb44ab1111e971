Top on the smaller outline
==========================

The top is built again on a smaller die; the plan's section *Floorplan*
derives the outline. The partitions are release 1.1's: their build folders
were copied from release run r25 into the build of these runs, so their
netlists, DEF, GDS and views are that run's files, and only the top's stages
ran. Each trial ran the top's flow from its floorplan with the partitions'
views of run r25, at four threads up to global routing. The trials' widths,
c and AXI slave region were given through the trial variables of
``flow/scripts/top_macros.tcl`` (``TOP_UPRIGHT_CHANNELS``, ``TOP_CHANNEL_C``,
``TOP_AXI_REGION``) and, at c = 6.48 um, ``DIE_AREA`` and ``CORE_AREA``;
run d1's settings are now the committed ones.

The figures at placement come from ``make channel-cuts`` (nets across the
cut below each north bank against the upright tracks of the channel beside
the sequencer) and from ``make congestion``: the global router runs again on
the database with the flow's layer adjustments, and each channel's gcells
are read from its congestion map, by layer; a gcell over 100% overflows.
The cut counts of runs f1 and f3 come from the script's first form, which
also counted nets that pass the west edge channel; their databases were
built over before the script was corrected.

Trials
------

===== ===== ==================== ========================= ============= ============= ==========================
Run   c     Upright channels     AXI slave                 West cut      East cut      Global routing
      (um)  (um)                                           (placed)      (placed)
===== ===== ==================== ========================= ============= ============= ==========================
f1    4.32  4.32, 9.936, 7.776   free                      504 nets,     308 nets,     not run
                                                           108.6%        84.3%
f2    4.32  4.32, 9.936, 7.776   region over the whole     n/a           n/a           not run: detailed
                                 channel between the west                              placement stopped
                                 banks, kept                                           (DPL-0036)
f3    4.32  4.32, 9.936, 7.776   as f2, released after     422 nets,     308 nets,     5,866 overflowing edges
                                 global placement          90.9%         84.3%         after the tree
q1    4.32  4.32, 7.344, 7.344   as f3                     402 nets,     308 nets,     placement map: M5 722 and
                                                           119.4%        92.2%         M7 447 gcells over west
                                                                                       of the sequencer
f4    4.32  4.32, 9.936, 7.776   L: 60 um of the west edge 389 nets,     308 nets,     stopped, not converging
                                 channel and the first 50  83.8%         84.3%
                                 um of the channel
f5    4.32  4.32, 9.504, 8.208   as f4                     391 nets,     308 nets,     stopped, not converging
                                                           88.2%         79.9%
f6    6.48  4.32, 11.232, 10.8   as f4                     391 nets,     308 nets,     stopped, not converging
                                                           73.7%         60.7%
f7    4.32  4.32, 9.504, 8.208   first 75 um of the        402 nets,     308 nets,     9,284 overflowing edges
                                 channel between the west  90.7%         79.9%         after the tree
                                 banks, released
d0    6.48  4.32, 11.232, 10.8   as f7                     402 nets,     308 nets,     0 overflow; routed and
                                                           75.8%         60.7%         signed off: IR drop over
                                                                                       the top's share
d1    6.48  4.32, 11.232, 10.8   as f7; M8 and M9 straps   402 nets,     308 nets,     0 overflow; routed and
                                 2.0 um wide               75.8%         60.7%         signed off
===== ===== ==================== ========================= ============= ============= ==========================

Release 1.1's placed top (run r25), counted by the present script: west
cut 410 nets on 552 tracks (74.3%), east cut 324 nets on 547 tracks
(59.2%), 11.664 um channels.

Run f1 left the AXI slave free: it spread from the channel between the
west banks down the channel west of the sequencer to 50 um above the die's
south edge. Run f2 held it to a region over the channel between the west
banks, which the detailed placer keeps for the region's own cells: 168
control and reset cells that global placement had left over the west
banks found no row within reach (DPL-0036). From run f3 on, the region
steers global placement only and is released before repair and detailed
placement.

Run f3's global routing after the tree stopped on GRT-0116 with 5,866
overflowing edges (M2 1,450, M3 844, M4 824, M5 2,299, M6 33, M7 416). The
router's congestion report holds 3,080 gcells, 2,993 of them over the
partitions, where no track is free, on a few nets of the AXI slave and its
port buffers (``u_axi_slave/_0555_``, an ICG output to 18 loads, over 259
gcells; the slave's clock net over 142) that run 50 to 100 um along the
channel between the west banks. Held to that channel, the slave is a strip
4.32 um high whose own nets run along it, over the channel's horizontal
tracks, and the router sent them over the banks. The map of run f3's
placement also showed M5 in the channel east of the sequencer over 100% in
665 gcells, from y = 40 to 160 um, with M3 beside it at about 77%: at 7.776
um that channel carries the east bank's nets at a higher share of its
tracks than the west one at 9.936 um, where the load port adds only near
the sequencer's pins. Run q1 gives the channel west of the sequencer the
7.344 um of equal channels: its cut carries 402 nets on 337 tracks.

Runs f4 to f6 put the slave in an L along the west edge channel. Their
placement maps overflowed that 4.32 um column on every layer (run f4: 58,
97, 57, 81, 15 and 60 gcells on M2 to M7), and the global router's
congestion rounds repeated for over 20 minutes after the tree, with the
non-default rules of the slave's clock nets dropped to reduce congestion;
the three runs were stopped there. Run f7 takes the first 75 um of the
channel between the west banks, as release 1.1's slave took the west half
of its channel, and gives the east channel more: its placement map had no
overflow, but after the tree the global router stopped with 9,284
overflowing edges (M2 2,594, M3 1,694, M4 797, M5 3,480, M6 54, M7 665),
5,086 gcells, 4,970 of them over the partitions, again on the slave's port
buffer nets and ports (``s_axi_rdata[31]``) along the 4.32 um channel.

So c = 4.32 um does not route: the channel between the west banks, 4.32 um
high, cannot carry the AXI slave's ports and nets beside the slave, and the
west edge channel, 4.32 um wide, cannot hold the slave either. Runs d0 and
d1 take the fallback, c = 6.48 um, with channels of 4.32 um at the west
edge, 11.232 um west of the sequencer and 10.8 um east of it: a die of
375.84 x 187.92 um, 70,628 um2, 4.4% under release 1.1's.

Run d0 routed clean and passed sign-off's timing and electrical checks in
its base flow, but its top dropped 2.39% on VDD and 2.26% on VSS against
the 2.25% share, with the 1.6 um M8 and M9 straps of release 1.1 and one
row of pads fewer; its LVS also failed, on a GDS merged through a KLayout
technology file that had been copied from the trial's folder and so named
the partitions' LEF by a path that no longer held (the banks' mirror lost
its offset). Run d1 widened the straps to 2.0 um and was built afresh in
the build folder, technology file included.

Run d1
------

Run d1 is the top's flow, at eight threads, of the settings that commit
3667cd3 holds, on release run r25's partition files (``make
flow-mme_top-gds``, 28.5 minutes), then the steps of ``make signoff`` after
the partitions, with ``--record``: the top's closure and sign-off, the
read-sharing top and the project's scripts of both revisions. The
read-sharing sequencer is run r25's. Up to global routing it equals run d0,
which ran those stages at four threads: the same placement cut counts and a
global route of 114,132 um without overflow.

No file that the partitions' builds read has changed since release 1.1:
the changes are in the top's configuration, its macro, pin-region, grid and
placement hooks, its sign-off files and the project's own scripts;
``flow/common.mk``, ``flow/flow.mk``, the shared hooks and the constraints
are as in 1.1. The partitions' files of run d1 are release run r25's
(SHA-256, first 16 digits, equal in both builds):

=============================== ================ ================ ================
Level                           ``6_final.v``    ``6_final.def``  ``6_final.gds``
=============================== ================ ================ ================
``mme_bank``                    30297765a5a40cb7 b52c298fc352799e c75ee87b4546e4e2
``mme_seq``                     a9e9ad0ae8c83de5 96dc623c3b782b46 dfa43bb1df37e19e
``mme_seq`` (read-sharing)      ba35ec156d56e8ed b3c16698f39ac8e2 9660ea51691bf48b
=============================== ================ ================ ================

Release 2.0's release run builds the partitions again and compares them
with these.

.. code-block:: text

   SIGNOFF PASS mme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mme_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The base top passed sign-off's timing and electrical checks as routed, so
``make signoff`` ran no ECO stage on it (release 1.1's top took one, which
routed 31 of 3,822 nets again). ``make signoff``'s read-sharing step first
stopped, because the flow's ``gds`` target writes no ``6_final.sdc``, which
the read-sharing top copies and which release 1.1 had only from its ECO
variant; ``top-closure`` now makes that file for a base that passes, and
the step ran again. Every other step passed. The summary's first line names
the checkout's parent, c4d3e90, with the changes that commit 3667cd3 holds.
The read-sharing sequencer's own steps (its sign-off, the change order's
size, its grid and the two fault checks) were not run, since its files are
run r25's:

.. code-block:: text

   commit c4d3e90 with changes started 08:11
   PASS  top built and signed off  25 min
   FAIL  read-sharing top built and signed off  0 min
   PASS  scan shift through every chain  5 min
   PASS  four-state check  0 min
   PASS  floorplan, scan and SLVT targets  0 min
   PASS  flat timing  4 min
   PASS  read latency  3 min
   PASS  IR drop summed over the levels  0 min
   PASS  both tops' pad maps agree and lie on the die  0 min
   PASS  nets across the cuts beside the sequencer  0 min
   PASS  global-route use of the top's channels  0 min
   PASS  read-sharing top built and signed off (again, with the base's final SDC)  24 min
   PASS  read-sharing: scan  3 min
   PASS  read-sharing: four-state check  0 min
   PASS  read-sharing: targets  0 min
   PASS  read-sharing: flat timing  5 min
   PASS  read-sharing: read latency  3 min
   PASS  read-sharing: IR sum  0 min
   PASS  hand-off views, base revision  0 min
   PASS  hand-off views, read-sharing revision  0 min
   finished 09:21

Before and after
----------------

The top against release run r25 (sign-off's figures at SS, TT and FF, the
project's scripts of the same runs):

============================================ ================================ ================================
Item                                         Release 1.1 (r25)                Run d1
============================================ ================================ ================================
Outline                                      384.48 x 192.24 um, 73,912 um2   375.84 x 187.92 um, 70,628 um2
Channels: west edge, west and east of        11.664, 11.664, 11.664; 10.8     4.32, 11.232, 10.8; 6.48
``u_seq``; between banks and south (um)
West cut, placed (nets, tracks, use)         410, 552, 74.3%                  402, 530, 75.8%
East cut, placed                             324, 547, 59.2%                  308, 507, 60.7%
Overflow at global routing                   0                                0 (no channel gcell over 100%)
Top's cells (sign-off count), cell area      2,509, 292.2 um2                 2,635, 303.7 um2
Signal wire length, vias                     112,542 um, 26,737               107,943 um, 28,273
Setup at SS and FF, functional               +0.3 ps (latch borrow), +149.5   +32.6 ps, +215.1 ps
                                             ps
Hold at FF and SS                            +15.3 ps, +50.3 ps               +7.5 ps, +55.2 ps
Clock-pin slew at TT, port-register skew     35.3 ps, 37.8 ps                 30.3 ps, 33.9 ps
Flat timing, func setup at SS and FF         0.0 ps, +149.3 ps                +7.5 ps, +214.8 ps
Flat timing, func hold at SS and FF          +43.5 ps, +11.7 ps               +43.5 ps, +7.5 ps
Flat timing, shift hold at SS and FF         +39.3 ps, +11.7 ps               +20.4 ps, +7.0 ps
Routed hops at SS (broadcast, return)        +402.9 ps, +456.5 ps             +373.8 ps, +474.7 ps
Read latency (bench)                         7 cycles                         7 cycles
Top's IR drop, VDD and VSS                   1.93%, 1.73%                     2.18%, 2.10%
Summed with the worst partition              2.56%, 2.40%                     2.80%, 2.77%
Bump pads, VDD and VSS                       60, 60 (8 rows)                  53, 52 (7 rows)
M8 and M9 straps                             1.6 um                           2.0 um
Power at TT (workload)                       241.0 mW                         241.0 mW
Router markers                               0                                0
ECO stage                                    variant eco, 31 of 3,822 nets    none
                                             routed again
Top's flow and sign-off                      88 minutes (flow, ECO stage and  28.5 minutes flow, 25 minutes
                                             sign-off, 8 threads)             closure check and sign-off
============================================ ================================ ================================

Flat timing also times the paths through the partitions' budgeted inputs
(``scripts/flat_timing.tcl``, run d1): through the sequencer's ``rd_ready``
setup +102.5 ps and hold +80.2 ps at SS, hold +43.8 ps at FF; through the
five partitions' ``rst_n`` hold +160.5 ps at FF (setup +361.5 ps at SS);
through the scan inputs in shift mode hold +31.1 ps at FF and +59.4 ps at
SS. Every such path is met across the hierarchy. These are flat slacks of
whole paths; the arrival at each pin is not read against its budget.

The read-sharing top is the base top of run d1 with run r25's
read-sharing sequencer swapped in, frozen against the base (ports, netlist,
placement, clock tree, pins, pin order, base layers, outline and M1 to M9,
0 changes each). Sign-off reads setup +35.8 ps at SS and hold +7.5 ps at
FF; flat timing func setup +5.7 ps at SS (the sequencer's own path) and
hold +41.6 ps at SS and +7.5 ps at FF, shift hold +22.1 ps at SS and +7.5
ps at FF; the routed hops +370.3 ps (broadcast) and +476.9 ps (return) at
SS; the IR sum 2.80% on VDD and 2.77% on VSS; SLVT 0.5% at the top. The
hand-off views of both revisions passed the arc check at every corner
(the top 42 of 479 pins without an arc, all unread offset bits); the hand-offs hold 44 files (base) and
52 (read-sharing), manifests included, and are not committed.

``runs/signoff.csv`` took the tops' rows from run d1's ``--record`` runs,
whose figures moved with the outline; the partitions' rows are unchanged.

Weaknesses: the partitions were not built again here, so their rebuild
byte for byte is left to release 2.0's release run. The budget figures
that flat timing now writes were not seen to fail on their own; flat
timing's hold at FF is 7.0 to 7.5 ps, down from 11.7 ps in release 1.1,
and the top's sign-off hold at FF +7.5 ps, down from +15.3 ps.


