Core reset and a held AXI write
===============================

A core reset lowers the AXI readys, and the slave kept a write that it had
taken before they fell but had not executed. Its write channel is cleared
only by the AXI reset, and the hold of the core reset only delayed
execution, so the write executed at the second ``axi_clk`` edge after the
readys rose. A CTRL write of RUN = 1 taken at the edge at which the readys
fell, or waiting behind a PROGRAM read for the load port, then loaded RUN
into the run register that the reset had just cleared, while LENGTH had
been set back to 1,024. The engine started passes of 1,024 entries over
program entries that the job never loaded. The bench did not see it,
because it applied every write that the engine answered OKAY, so the
engine decided its own outcome.

Fix
---

Commit fd1b997 makes the slave mark a write of which it holds the address or
the data, not yet executed, at any edge at which it sees the hold. When
the hold ends the write executes without effect and is answered SLVERR, at
the first ``axi_clk`` edge after the readys rise. Held reads still execute after the
reset. The reference model now predicts, from the edges that took a
write's parts, the answer before it and the edge at which the readys fell,
whether a core reset cancels the write, and the bench checks every write's
response against it. The interface (Resets, Core reset, Where requests
meet), the integration notes and the plan state the outcome.

``test=reset_write`` sweeps the reset over 12 cycles around a CTRL write of
RUN = 1 taken in one transfer, puts the write behind a PROGRAM read, and
takes its address and data on either side of the reset. On the earlier
slave it fails at the first held write, and ``test=reset_access`` fails at
its first held PROGRAM write (single Verilator runs of the bench, built as
sign-off builds it):

.. code-block:: text

   ERROR cycle 16456: AXI write 0000 <= 00000001, address taken at 16443 and data at 16443,
     readys fell at 16443: response 0, expected 2 for a write that the core reset cancels
   ERROR cycle 1440: AXI write 11ac <= c5076b72, address taken at 1419 and data at 1419,
     readys fell at 1419: response 0, expected 2 for a write that the core reset cancels

Run k1
------

The build folder was empty, so run k1 built every level again at eight
threads a level from the files of commit fd1b997: the bank and the
sequencer side by side (``make flow-LEVEL-gds`` and their views), the top
from synthesis (``make top-closure``, 30 minutes), and the read-sharing
sequencer by its ECO stage; then each level's sign-off with ``--record``
and the project's scripts of both revisions, step by step as ``make
signoff`` orders them.

The partitions' files equal release run r25's byte for byte. No file that
their builds read has changed. Their GDS differs only in the write dates
of its header.

=============================== ================ ================
Level                           ``6_final.v``    ``6_final.def``
=============================== ================ ================
``mme_bank``                    30297765a5a40cb7 b52c298fc352799e
``mme_seq``                     a9e9ad0ae8c83de5 96dc623c3b782b46
``mme_seq`` (read-sharing)      ba35ec156d56e8ed b3c16698f39ac8e2
=============================== ================ ================

The top's netlist has one register more (``write_cancelled``) and, as
synthesized, 1,634 cells against run d1's 1,639. Its global route had no
overflow (114,257 um), and the flow's slow-corner setup slack was +13.8 ps
after the repair at global routing. The routed base passed sign-off's
timing and electrical checks, so no ECO stage ran. The first sign-off run of
the top failed only its levels check (``no run of its own has judged this
GDS``), because it started while the partitions' own runs were still
writing their reports. It was run again once they had ended:

.. code-block:: text

   SIGNOFF PASS mme_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mme_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mme_seq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mme_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

============================ =================== =====================
Top (base revision)          Run d1              Run k1
============================ =================== =====================
Setup at SS                  +32.6 ps            0.0 ps (borrow)
Hold at FF                   +7.5 ps             +15.4 ps
Shift setup / hold at SS     +1,038 / +55.2 ps   +1,026.1 / +50.2 ps
Clock-pin slew at TT         30.3 ps             57.0 ps (limit 60)
Port-register skew           33.9 ps             24.9 ps
Static IR drop VDD / VSS     2.18% / 2.10%       2.18% / 2.10%
Wire length                  107,943 um          108,011 um
Cell area                    303.7 um2           298.5 um2
Power at TT                  241.0 mW            241.0 mW
============================ =================== =====================

The top's setup slack at SS is 0.0 ps at the lockup latches behind the
banks' scan outputs (``scan_lockup_4_0`` and ``scan_lockup_5_3``), which
borrow up to 29 ps of the 450 ps that their open phase allows. The paths
out of those latches have +215 ps, and the worst path between registers
+188.7 ps. The clock-pin slew's worst pin is ``scan_lockup_q[0]``.

Own scripts
-----------

Every step passed: scan shift through every chain, the four-state check,
floorplan, scan and SLVT targets (SLVT 0.7% at the top), flat timing, read
latency, the IR sum (2.80% VDD and 2.77% VSS with the sequencer), both
tops' pad maps, the cuts beside the sequencer (west 406 nets on 530
tracks, 76.5%; east 308 on 507, 60.7%), the channels' global-route use (no
gcell over 100%), and the base revision's hand-off views. For the
read-sharing revision: scan shift through the top's chains, the four-state
check on the patched tree, the targets (the sequencer's utilization OPEN at
57.3%, as the pending list holds), flat timing (func setup 0.0 ps at SS,
the latch borrow, worst register path +5.7 ps; hold +41.6 ps at SS and
+11.7 ps at FF), read latency (hops +382.5 and +449.4 ps), the IR sum
(2.80% and 2.77%), the change order's size (224 added, 13 moved, 0.74%),
the grid check and its fault, the data slew query's fault, and the hand-off
views.

Flat timing of the base top, across its partitions:

.. code-block:: text

   flat_timing func SS: PASS (setup slack 0.0 ps, hold slack 43.5 ps)
   flat_timing func FF: PASS (setup slack 138.2 ps, hold slack 11.7 ps)
   flat_timing shift SS: PASS (setup slack 1026.1 ps, hold slack 43.5 ps)
   flat_timing shift FF: PASS (setup slack 1067.5 ps, hold slack 11.7 ps)
   latency: PASS (7 of 10 cycles, both routed hops meet the core clock)

Flat setup at SS is again the lockup latches' borrow (up to 40.6 ps); the
worst path between registers is inside the sequencer, +7.5 ps, as in run
d1. The routed hops have +386.0 ps (broadcast) and +447.4 ps (return).

Sign-off's frozen check still has no key for a power grid alone (sign-off
1.6d), so the 'tool:' row stays and ``make eco-grid-frozen`` stands in.
Not run: ``make signoff`` in one piece, and ``--release``.
