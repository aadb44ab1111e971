Release run of both revisions
=============================

Run r24 is the release run: one ``make signoff FLOW_CORES=8
SIGNOFF_ARGS=--release`` in a fresh clone of commit f03e73b with an empty
build folder, started at 22:47 UTC on 2026-12-21. It builds both revisions
from the committed files: the bank, the sequencer and the top of the base
revision from RTL to GDS, the read-sharing sequencer by its ECO stage on
that run's routed base sequencer, and the read-sharing top on the
read-sharing sequencer's views. It then runs each revision's own scripts
and writes the hand-off views of both.

The sign-off record stopped the first two runs
------------------------------------------------

The bank's and the sequencer's sign-off ran as soon as each level was
built, and both stopped at once:

.. code-block:: text

   signoff run signoff/mme_bank.toml --record --release
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The make files passed ``--record`` to every sign-off run and added
``SIGNOFF_ARGS`` behind it. A release compares its figures with
``runs/signoff.csv`` (within 2%, and slack within 2% of the period) and
may not write that file. Commit 575cd9d leaves ``--record`` out when
``SIGNOFF_ARGS`` holds ``--release``; it changes the sign-off lines of
``Makefile`` and ``eco/eco.mk`` and nothing that the flow reads. It was
pulled into the release checkout at 00:32 UTC while the base sequencer
routed, so every step after the partitions ran from commit 575cd9d's make
files. The partitions' sign-off ran again by hand on the built databases,
with the command that the make files now give:

.. code-block:: text

   signoff run signoff/mme_bank.toml --release
   SIGNOFF PASS mme_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/mme_seq.toml --release
   SIGNOFF PASS mme_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run's summary (``build/signoff/summary.txt``) therefore lists the
partitions' step as failed; the two lines above stand for it.

The rebuild repeats run r23
---------------------------

At eight threads a level the flow repeats exactly. The partitions' routed
DEF and netlists are equal to run r23's, byte for byte apart from the
DEF's date line, and sign-off's record check found every main figure of
both partitions within its bounds of ``runs/signoff.csv`` (17 of 17 items
each).
The read-sharing sequencer's ECO stage replayed run s2's: the same markers
in each pass of its routes, ending clean (16.4 minutes for the second
route), and a routed netlist and DEF equal to s2's. The top's variant is
``eco`` again, with a netlist and DEF equal to r23's, and the read-sharing
top's netlist and DEF equal to s2's.

Sign-off
--------

Every configuration ran with ``--release`` (the release bars: nothing may
be open, the design's own bench alone binds the coverage, and the record
check compares the main figures with ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS mme_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mme_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mme_seq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mme_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

=============== ========= ========= ======== ========== ============ ==========
Level           Setup SS  Hold FF   Power    Cell area  Added/moved  Record
=============== ========= ========= ======== ========== ============ ==========
mme_bank        +17.5 ps  +10.3 ps  54.0 mW  1,748.6    n/a          17 of 17
mme_seq         +7.5 ps   +13.1 ps  24.3 mW  4,290.9    n/a          17 of 17
mme_top         +0.3 ps   +15.3 ps  241.0 mW 292.2      n/a          18 of 18
mme_seq_eco     +5.7 ps   +11.6 ps  24.3 mW  4,320.6    224 / 13     17 of 17
mme_top_eco     +0.3 ps   +15.3 ps  241.0 mW 292.2      0 / 0        18 of 18
=============== ========= ========= ======== ========== ============ ==========

Each level ran one check more than in runs r23 and s2: the record check,
which a run with ``--record`` leaves out. Power is sign-off's at TT over
its workload, and cell area its ``cell_area_um2`` in um2. The top's setup margin is the lockup latch's
borrow, as in run r23.

The run's own steps
-------------------

``build/signoff/summary.txt`` of the run:

.. code-block:: text

   commit f03e73b
   started 2026-12-21 22:47 UTC, FLOW_CORES 8
   PASS  run-time Liberty  0 min
   FAIL  partitions built and signed off  173 min
   PASS  read-sharing sequencer built and signed off  95 min
   PASS  top built and signed off  128 min
   PASS  scan shift through every chain  10 min
   PASS  four-state check  0 min
   PASS  floorplan, scan and SLVT targets  0 min
   PASS  flat timing  6 min
   PASS  read latency  5 min
   PASS  IR drop summed over the levels  0 min
   PASS  read-sharing top built and signed off  49 min
   PASS  read-sharing: scan shift through every chain of the top  4 min
   PASS  read-sharing: four-state check  0 min
   PASS  read-sharing: floorplan, scan and SLVT targets  0 min
   PASS  read-sharing: flat timing  6 min
   PASS  read-sharing: read latency  5 min
   PASS  read-sharing: IR drop summed over the levels  0 min
   PASS  read-sharing: cells added and moved within 1% of the sequencer's  0 min
   PASS  read-sharing: sequencer's power grid against the base's  0 min
   PASS  read-sharing: the grid check fails on a moved strap  0 min
   PASS  hand-off views, base revision  1 min
   PASS  hand-off views, read-sharing revision  1 min
   finished 2026-12-22 04:58 UTC, 371 min

The partitions' step stands as failed because its two sign-off calls
stopped on the record error above; the two runs by hand passed. The
read-sharing targets pass with the sequencer's utilization OPEN
(``check_floorplan: utilization  OPEN  57.3% (cells 4374 + macros 1580 over
core 10394 um2)``), which the pending list holds. The own scripts' figures
repeat those of runs r23 and s2: flat timing of the read-sharing top (func
setup 0.0 ps at SS, the latch borrow; hold +41.6 ps at SS; shift hold
+11.7 ps at FF), read latency 7 of 10 cycles with the routed hops at +399.4
and +458.6 ps, the IR sum 2.56% VDD and 2.40% VSS, and the change order's
size 0.74% of the sequencer's cells.

Hand-off views
--------------

``make handoff`` wrote 44 files for the base revision and 52 for the
read-sharing revision, manifests included, into ``build/handoff/base`` and
``build/handoff/share``. Each manifest names the run as ``make signoff of
commit 575cd9d`` and the build as that of commit f03e73b's ``make
signoff``. They are not committed.

Release
-------

Both revisions signed off at every level with ``--release``. The bench,
which checks the issue cycle of every operation on ``trc_issue`` against
the revision's reference model, passed in each level's sign-off (its bench
check), on the base tree for the base levels and on the patched tree for
the read-sharing levels. The commit that records
this run is tagged 1.0. The read-sharing sequencer's utilization is not
signed off: it stays in the pending list and in the README's open items.
The whole run took 371 minutes on 15 cores, eight threads a level.


Release 1.1
===========

Run r25 is the release run of 1.1: one ``make signoff FLOW_CORES=8
SIGNOFF_ARGS=--release`` in a fresh clone of commit e498946 with an empty
build folder and the lock beside it, 21:16 UTC on 2026-12-22 to 02:02 UTC
on 2026-12-23 (286 minutes). Nothing was pulled in during the run.

.. code-block:: text

   SIGNOFF PASS mme_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mme_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mme_seq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mme_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``build/signoff/summary.txt``: every one of its 23 steps passed (partitions
152 min, read-sharing sequencer 67, top 88, read-sharing top 27, the rest
under 10 each). The top's variant is ``eco`` again. Sign-off's figures equal
those of runs r23 and s2: setup +17.5 / +7.5 / +0.3 ps and hold +10.3 /
+13.1 / +15.3 ps for bank, sequencer and top; +5.7 / +11.6 ps for the
read-sharing sequencer at 57.28%; power 54.0, 24.3 and 24.3 mW. Flat timing
reads func setup 0.0 ps at SS and +149.3 at FF, hold +43.5 at SS and +11.7
at FF (read-sharing +41.6 and +11.7); the hops +402.9 and +456.5 ps
(read-sharing +399.4 and +458.6); the IR sum 2.557% VDD and 2.401% VSS.
SLVT shares: bank 0.2%, sequencer 0.1% (43 of 31,879), read-sharing
sequencer 1.1% (347 of 32,103), top 1.4%. The floorplan check lists the
read-sharing utilization as OPEN (57.3%, pending).

``make handoff`` wrote 45 files for the base revision and 53 for the
read-sharing one (manifests included, not committed), with the arc report:

.. code-block:: text

   liberty_arcs: PASS mme_top .../mme_top_slow.lib: cell mme_top, 42 of 479 signal pins without an arc, 42 of them unread offset bits, 0 others
   liberty_arcs: PASS mme_seq .../mme_seq_slow.lib: cell mme_seq, 38 of 1037 signal pins without an arc, 38 of them unread offset bits, 0 others
   liberty_arcs: PASS mme_bank .../mme_bank_slow.lib: cell mme_bank, 0 of 308 signal pins without an arc, 0 of them unread offset bits, 0 others
   liberty_arcs: PASS 9 views

and the same at the fast and typical corners and for the read-sharing
revision. ``runs/signoff.csv`` holds the figures of runs r23 and s2, which
r25's record check found within bounds; it was not renewed.

RTL changes after the freeze
----------------------------

The RTL was frozen at commit c0327ac. Later RTL changes need a reason from a
report, a review finding or a failing test. Since then two changes have been
made, and the read-sharing revision's RTL is a patch (``eco/rtl.patch``):

- Commit a29477f (top): The top chains the partitions' scan segments, with
  lockup latches between banks. Reason: The routed top's equivalence and RTL
  checks found 16 partition scan inputs wired otherwise than in the RTL.
- Commit 0d68137 (sequencer): The stop lands at the end of the pass being
  issued: the issue stage decides it, lane 1 waits beside a stopping last
  entry, and the operations fetched beyond the pass are discarded. Reason:
  Design review case S3: the stop landed at the fetch's next wrap, several
  passes after the issuing pass for short programs, so the cluster had to
  supply operands for emulation cycles that it might never compute.

