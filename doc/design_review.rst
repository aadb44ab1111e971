Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. Each row gives the failing case, its severity,
the fix now in the specification, and the test or run that covers it. A
bench run is named by its plusargs (for example ``test=hazards``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The AXI clock was divided from the core clock with its phase taken
       from the AXI reset release, and no port carried it. A master on the
       opposite phase had 78 ps of window instead of 1,189 ps, and a ready
       held for 2.222 ns was counted twice by a master on ``clk``.
     - high
     - The ``axi_phase`` input, registered, enables the gate that makes
       ``axi_clk``. Neither reset moves the phase.
     - ``test=axi``, ``test=axi_reset`` and ``test=core_reset`` (master on
       ``axi_phase``, access in the first cycle after each reset);
       ``s_axi_*`` timed on ``axi_clk`` by sign-off.
   * - R2
     - With ``rd_ready`` registered at the partition pin and high in cycles
       k and k+1, beat D0 was taken at edge k+1 and offered again.
     - high
     - ``rd_ready`` pops the two-entry output buffer directly.
     - ``test=backpressure`` (``rd_ready`` toggling every cycle, single-cycle
       drops, long stalls; every beat once and in order).
   * - R3
     - A beat offered in the last cycle before reset completed on the edge
       that cleared the queue, and an AXI write on that edge was answered
       into a port already in reset.
     - high
     - An early synchronizer stage drops ``op_ready`` and the AXI readys
       before the logic enters reset and keeps them low until it has left.
     - ``test=core_reset`` and ``test=axi_reset`` (transfers offered in every
       cycle around assertion and release).
   * - R4
     - Fetch read one word per cycle. An even program put the end entry
       alone in a word, 1,024 operations and an end entry did not fit, and
       an odd count needed a pad.
     - high
     - LENGTH register, no end entry, both program SRAMs read each cycle
       into a 12-entry fetch queue, head register for the wrap.
     - ``test=workload`` (lengths 1, odd, even and 1,024, 2,000 operations
       per 1,000 cycles across wraps).
   * - R5
     - Read sharing between lanes was blocked because the frozen banks
       aligned read bytes to bit 0, and widening them later cost about 280
       cells against 190 allowed.
     - high
     - Banks return whole words; the sequencer extracts bytes for each
       read-return entry.
     - ``test=hazards`` (same-word reads with different lanes and widths
       stall in the base revision); the change-order revision's own runs.
   * - R6
     - 138 mW of SRAM on 0.08 mm\ :sup:`2` with one source point per bump
       exceeded the top's share of the drop limit.
     - high
     - 0.75% for each partition and 2.25% at the top; bumps modelled as
       16 um pad footprints.
     - Sign-off ``ir`` at each level with those sources, and the project's
       own sum of the levels' drops for each rail.
   * - R7
     - An RMW to word W at t and a 64-bit write of D to W at t+1: with the
       buffer written only by RMW, the write-back at t+4 put the old merge
       over D.
     - medium
     - A supersede-tagged write loads the write buffer and wins over the
       merge.
     - ``test=hazards`` (RMW, 64-bit write, read to one word); the pipeline
       model.
   * - R8
     - After reset fetch filled the queues from an unloaded program; a
       descriptor rewritten while running reached some operations and not
       others; a 32-bit write into a 64-bit word had no mask.
     - medium
     - Loads only while stopped (SLVERR otherwise); RUN is reset by the
       core reset only; a stop ends at a wrap and empties the queues;
       32-bit program writes are read-modify-writes under the strobes.
     - ``test=axi`` (load while running answers SLVERR and leaves memory
       unchanged; load, start, run).
   * - R9
     - The kit's 256x64 model ORs writes, so an RMW cannot clear a byte,
       and its 64x28 model is an empty stub.
     - medium
     - The project's own SRAM models; SRAM timing figures are estimates.
     - ``test=hazards`` (an RMW that clears a byte); ``test=axi``
       (descriptor read-back).
   * - R10
     - With the sequencer's return pins registered and top register
       stages, the latency reached 9 of 10 cycles.
     - medium
     - No top register stage on broadcast or return paths. Latency 7.
     - ``bench_read_latency_cycles`` goal at the top; routed hop timing at
       each level.
   * - R11
     - The operand credit loop is five to six cycles, so two operations per
       clock need about 12 entries; OPQ_DEPTH = 8 gave 1.3 to 1.6.
     - medium
     - The specification derives the minimum depth (12); the engine uses
       16.
     - ``test=workload`` at the chosen depth (2,000 per 1,000 cycles).
   * - R12
     - The floorplan's widths summed to 406 um on a 400 um die; at 400 um
       the partitions reached 56.8% and 56.7%.
     - low
     - Banks 160 x 94 um, sequencer 42 x 188 um, die 398 x 200 um. Revised
       after the first placement (below).
     - The project's floorplan check (outline, utilization, channel widths).

Review of the first revision
----------------------------

After the first synthesis and placement, the specification was revised: the
outline was derived from placed areas, the write record was reduced to the
two writes of age 1, OPQ_DEPTH was set to 20, and the head register holds
entries 0 to 2. The revision went through the same review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The head register is the only copy of entries 0 to 2 that a wrap
       reads. Reset with the other registers, it reads zeros after a core
       reset, and a restart without reloading the program (LENGTH 5) issues
       operations 5 to 7 to memory 0.
     - high
     - The head register has no reset, like the program SRAMs, and the
       specification says so. A scan test writes the program, descriptor and
       sub-bank SRAMs at random and changes the head register, so it is
       followed by loads of the descriptors, the program and LENGTH, and
       every user memory is unknown after it.
     - ``test=core_reset`` (restart without reload at LENGTH 5, 2 and 3).
   * - V2
     - The size table rested on the sequencer's placement at OPQ_DEPTH 16
       without scan. Four more entries and SDFH flops put it near 57%.
     - medium
     - The outline was derived again from placements with scan flops,
       the clock tree and hold buffers at OPQ_DEPTH 20. The depth stays at 20
       because the requirements make it the sizing parameter.
     - Run records *First placement of the partitions* and *Placement on
       the derived floorplan*; the floorplan check.
   * - V3
     - Origins off the site and track grids: the north banks at y = 98.67
       put their M4 and M6 pins between the top's tracks.
     - low
     - Every origin and size on a 0.432 x 2.16 um grid; partition pins on
       M4 and M5 only.
     - The floorplan check (pin sides and layers).
   * - V4
     - The hop length was given as 99 um; a broadcast bit feeds two banks,
       so its net is about 111 um.
     - low
     - Corrected in the specification; still about 25 ps of wire.
     - Routed hop timing at the top (not yet run).

The review found the two-entry write record sound: it worked the forward,
supersede, same-sub-bank and age-2 cases and found that keeping only the
writes of age 1 never changes an outcome, as the pipeline model also shows.


Second review of the plan
-------------------------

A second review worked five more cases through the plan and the interface,
without running anything. Each case became a test or a check, which was run on
the RTL before and after its fix. Case S6 was found while S3 was fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A program of three operations ends in a read, and the first operand
       of the next pass is computed from that read, like a memory output
       that feeds user logic. A beat always carried two operands, so
       operand 2 could only travel with operand 3, which the cluster cannot
       form before operation 2 has returned its data. Operation 2 waits for
       its operand, and the engine and the cluster deadlock.
     - high
     - ``op_valid[1:0]`` marks each half of the beat, and a beat of one
       operand adds one operand. ``op_ready`` counts the operands taken in
       the previous cycle: count(c) + n(c-1) + 2*op_ready(c) + 2 <=
       OPQ_DEPTH.
     - ``test=dependent`` (40 dependent passes; a pass whose last read is not
       back within 200 cycles fails as a deadlock); beats of one operand at
       random in ``test=backpressure`` and ``test=random``. The earlier RTL,
       which takes every beat as two operands, failed at the first beat of
       one operand.
   * - S2
     - The testbench's AXI master took its edges from the same toggle that
       drove ``axi_phase``, with no rule between the phase and the edge, so
       an engine whose ``axi_clk`` ran one core cycle off would have passed.
     - medium
     - The interface fixes the edge: a phase high in cycle n gives the edge
       at the end of cycle n+1, and a master one cycle early is not
       supported. The master derives its edges from ``axi_phase`` by that
       rule, and the bench fails when an AXI output changes at any other core
       edge. Sign-off does not let a bench reach inside the design, so the
       engine's ``axi_clk`` is compared at its ports.
     - Every run (200 to 3,300 AXI output changes each); seen to fail on a
       copy of the RTL with the phase register inverted.
   * - S3
     - RUN is cleared after operations 0 to 3 of a program of eight have
       issued, with operands 4 to 7 and operands of later passes accepted.
       The plan said neither which operations the stop completes nor where
       the queued operands go after a new program is loaded and started.
     - medium
     - The stop is decided at issue. It lands after the first operation of
       entry L-1 that issues with RUN seen clear there (two cycles after
       ``bvalid`` of the clear), lane 1 issues nothing beside it, and the
       operations fetched beyond that pass are discarded. They have no
       operand yet, so a stop never empties the operand queue, and the
       queued operands go to the first operations after the start. BUSY is
       0 from the next cycle. RTL changed after the freeze for this case
       (the fetch wraps without looking at RUN, and the issue stage and the
       fetch discard). The earlier RTL stopped at the fetch's next wrap,
       several passes after the issuing pass for short programs.
     - ``test=programs``, which now ends with ``test=stops``: 28 stop cases
       at every entry of programs of 1, 2, 3 and 8 and at entries 0, 1,022,
       1,023 and three random ones of 1,024, and for each length with RUN
       first seen clear one cycle after entry L-1, checking the operations
       consumed, BUSY around the stop and the restart. Every stop of every run is checked
       at the ports. The earlier RTL fails ``test=stops`` at its first case
       and ``test=programs`` at its first stop.
   * - S4
     - A program whose last operation is a write (a read, then 20 writes).
       The plan said that the compiler flags the last read, but not what bit
       10 does in a write entry, or what a program without reads sends.
     - low
     - Bit 10 is copied to the slot of a read only and has no effect in a
       write entry. A program without reads sends no read beats, so the
       cluster must not wait for the flag.
     - ``test=programs`` (every read flagged with 20 writes after it, also
       with bit 10 on four writes; no read beat from a program of writes
       only).
   * - S5
     - The engine is stopped, a 32-bit PROGRAM write is accepted at the last
       AXI edge before the readys fall, and the core reset follows. The reset
       could cut the load-port access short, and the plan did not say
       whether it completes or is answered. The earlier RTL lost the
       completion of an access that had executed in the reset, ran the
       access again afterwards, and answered it 6 to 10 cycles late.
     - high
     - An access that executes at or before the edge at which the readys
       fall completes and is answered OKAY at its normal time. The core
       enters reset at the end of cycle n+12, after the latest answer at
       edge n+11, and the slave takes that answer during the hold. A read
       accepted and not executed executes at the first ``axi_clk`` edge after
       the readys rise, and is answered from there. A write of which a part
       was taken and that has not executed is answered SLVERR after the reset
       and changes nothing.
     - ``test=reset_access`` (reset swept over 12 cycles around a PROGRAM
       write and a PROGRAM read; exact answer time for each case, read-back
       after the reset, 300-cycle time-out on BVALID and RVALID). It failed
       on the earlier RTL.
   * - S6
     - RUN is cleared and set again before the fetch reaches the wrap. The
       fetch started at entry 0 whenever RUN rose, so it cut the pass in
       progress short although the operands of its remaining operations had
       been accepted, and every later operation took another operation's
       operand.
     - high
     - The fetch starts at entry 0 only when it is idle, after a core reset
       or after a stop. RUN set again before the stop lands cancels it, and
       every port behaves as if RUN had not been cleared. The reference
       model follows the same rule. With the stop decided at issue (S3),
       the fetch goes idle only at a stop, when nothing is left to issue.
     - ``test=programs`` (restarts of a program of 101 with RUN seen set
       again up to the cycle of entry 100 and one cycle after it, with CTRL,
       STATUS and LENGTH accesses in between, with the pass held by reads or
       by operands, and from idle; every pass must be whole). The earlier
       fetch failed at the first restart.


Review of the read-sharing revision
-----------------------------------

The change order got a review of its own with the same method. It had
only the interface specification, the plan and the RTL patch
(``eco/rtl.patch``), and it worked two reads of one word with
different lanes and widths, a forward tag on IR0, a write to the word in the
cycle before, a read-return queue with one or no free entry, a stop with
either issue register as the last entry of the pass, a pass wrap, three
reads of one word, core resets in mid-traffic and the queue's wrap from
entry 15 to entry 0, in a harness around the issue stage and the
read-return queue (three random seeds of 30,000 operations, 0 errors, and
1,709 and 1,813 errors on two deliberately broken copies of the patch). It
found no functional fault in the patch.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A narrow write to word X, then a pair of reads of X. The interface
       said that no tag of IR1 reaches the banks, but lane 1 carries the
       forward tag with ``valid`` ``00`` (87 to 94 times in 30,000 random
       operations), as idle lanes do in the base revision.
     - low
     - The interface now says that lane 1's fields, the tag included, have
       no effect while its ``valid`` is ``00``. The RTL is unchanged.
     - Directed cases of the revision's bench (reads across a write to the
       word), which judge the merged word in both slots.
   * - R2
     - The same program on both revisions sent 6 beats against 7, with the
       same data for every read. The interface said that every read slot
       carries the same data and that the queue fills as in the base
       revision.
     - low
     - The interface now says the same data for every read in the same port
       order, and one queue entry for each read.
     - The bench's data and order check against the model, on both
       revisions.
   * - R3
     - A shared pair on queue entries 15 and 0. The plan did not say that
       the word goes to entry 0 after entry 15, nor that the sub-bank mark
       acts only when IR1 issues (112 to 132 such pairs per harness run,
       all correct).
     - low
     - The plan now says both.
     - Random runs of the revision's bench.
   * - R4
     - The compare that lets IR1 follow IR0 now takes all 13 bits of the
       word address, the adder's last bits, on the path from the descriptor
       SRAMs to ``ready1_q`` (15 to 18 gate levels in a generic synthesis).
       Not shown to fail.
     - medium until timed
     - Time the revision's sequencer at SS. Should it miss, compare the
       adder's inputs (memory, slice and offset) in place of its sum, which
       would narrow sharing to reads of one memory.
     - Sign-off of the revision's sequencer, not yet run.


Review of the smaller outline
-----------------------------

The plan for a smaller die, with the partitions as released in 1.1, was
worked through five cases: the nets that cross each channel against its
tracks, the east-west wires, the bump pads on the smaller die, the
read-sharing top's pad map and the limits on the outline. Each row gives
the failing case, its severity, the fix and the test or run that covers it.
The runs are those of the record *Top on the smaller outline*.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Equal 7.344 um channels at c = 4.32 um overflow the cut below
       ``u_bank0``: every west pin of ``u_seq`` lies below its SRAM stack,
       so the bank 0 side's broadcast and return nets, the load port and
       control, and the west crossings all pass the channel beside ``u_seq``
       below the bank (run q1: 402 nets on 337 tracks, 119.4%).
     - serious
     - Upright channels sized from what they carry, and the AXI slave held
       next to its pins. At c = 4.32 um no split routed: the channel between
       the west banks could not carry the AXI slave's ports and nets
       (5,866 and 9,284 overflowing edges after the tree, runs f3 and f7),
       so the engine takes the fallback c = 6.48 um with channels of 4.32,
       11.232 and 10.8 um and the slave in the first 75 um of the channel
       between the west banks.
     - ``make channel-cuts``, which fails over 100% (run q1 fails; run d1:
       402 nets, 75.8% west and 308 nets, 60.7% east) and ``make
       congestion`` on global routing, which fails on any gcell of a
       channel over 100% (run d1: none on M2 to M7, the router's overflow
       0 on every layer).
   * - D2
     - The plan sent the top's east-west wires across ``u_seq`` on M7, which
       runs upright while ``u_seq`` blocks M1 to M6; an early trial stopped
       on GRT-0116 with six such nets over the sequencer.
     - medium
     - The crossings (the partitions' reset, the east clock, the scan links
       between banks) stay buffered in the south channel
       (``CROSSING_BLOCK``), beside the stream, trace and scan ports.
     - The clock tree stage's log (run d1: ``Crossings: 9 nets buffered
       under mme_seq``) and ``make congestion`` (run d1: no gcell of the
       south channel over 100% on any layer).
   * - D3
     - The smaller die holds one row of bump pads fewer: 7 rows instead of
       8, 53 VDD and 52 VSS pads instead of 60 and 60, about 13% more
       current each, so the top's drop rises toward its 2.25% share.
     - medium
     - A pad map made for the new floorplan (``make bump-sources``). The top
       exceeded its share with the 1.6 um straps, so the M8 and M9 straps
       were widened to 2.0 um, the deck's maximum; the pads stayed.
     - Sign-off's ``ir`` at the top and ``scripts/ir_sum.py`` per rail, both
       revisions: in run d1 the top dropped 2.18% on VDD and 2.10% on VSS
       against 2.25%, 2.80% and 2.77% with the worst partition against 3%;
       with 1.6 um straps (run d0) 2.39% and 2.26%, which failed.
   * - D4
     - ``make bump-sources`` wrote the pad map into the base top's sign-off
       file only, and the read-sharing top's file kept release 1.1's 120
       pads, 15 of them with source points off a die of 371.52 x 185.76 um.
     - low
     - The target writes both files and then runs ``make bump-compare``,
       which fails unless both hold the same pads, all on the die.
     - ``make bump-compare``, seen to fail with the new map written into
       the base file only (225 pads differing) and to pass after ``make
       bump-sources``; a step of ``make signoff``.
   * - D5
     - Both top limits allow 74,000 um2, so a build at release 1.1's outline
       passes them.
     - low
     - The project's floorplan check holds the top to its derived outline
       (375.84 x 187.92 um, 70,628 um2) and channel widths. The limits are
       locked; they take the released outline as their die-area goal only
       when the lock does.
     - ``scripts/check_floorplan.tcl`` (``make targets``), seen to fail on
       release 1.1's routed top (outline and 9 of 11 channels) and on run
       f7 at c = 4.32 um, and to pass on run d1.
