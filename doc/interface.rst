Interface of the design-memory engine
=====================================

The engine is seen by the processor cluster through two streams and a trace,
and by the chip's control processor through an AXI4-Lite slave. This document
gives every port and register of ``mme_top`` and of its two partitions, and the
outcome wherever two requests can meet on one address or resource. Cycle
numbers count core clock cycles unless stated.

Conventions
-----------

Every stream uses valid/ready. A transfer takes place at a rising edge of its
clock when both valid and ready are high. A source that raises valid holds the
transfer stable until it is taken. A sink may lower ready at any time.

"Cycle n" is the core clock period that begins at rising edge n. A register
"loaded at the end of cycle n" shows its new value in cycle n+1.

Top-level ports
---------------

Clocks, resets and phase (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====================================================
Port           Dir   Function
============== ===== ====================================================
clk            in    Core clock, 900 MHz (1.111 ns). Also the scan clock
                     (100 MHz) in shift mode.
rst_n          in    Core reset, active low, asynchronous to the engine.
axi_rst_n      in    AXI reset, active low, asynchronous to the engine.
axi_phase      in    High in alternate core cycles. Registered, then used
                     as the enable of the gate that makes ``axi_clk``.
============== ===== ====================================================

``axi_clk`` is ``clk`` gated by the registered phase. If ``axi_phase`` is high
in cycle n, the register holds it in cycle n+1, and ``axi_clk`` rises at the
core edge that ends cycle n+1 (edge n+2). Neither reset moves the phase.

The chip's AXI master must launch every AXI input, and sample every AXI
output, at exactly these edges. Such an edge is the ``clk`` edge that follows
the edge at which the phase register samples ``axi_phase`` high (edge n+2
above). The edge that ends cycle n (edge n+1), where ``axi_phase`` is sampled,
is not an ``axi_clk`` edge. A master that works there is one core cycle early
and is not supported.

AXI4-Lite (west edge, on ``axi_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ==================================================
Port               Dir   Function
================== ===== ==================================================
s_axi_awvalid      in    Write address valid
s_axi_awready      out   Write address ready
s_axi_awaddr[15:0] in    Byte address; bits [1:0] are ignored
s_axi_wvalid       in    Write data valid
s_axi_wready       out   Write data ready
s_axi_wdata[31:0]  in    Write data
s_axi_wstrb[3:0]   in    Byte strobes, one for each byte of ``wdata``
s_axi_bvalid       out   Write response valid
s_axi_bready       in    Write response ready
s_axi_bresp[1:0]   out   0 OKAY, 2 SLVERR, 3 DECERR
s_axi_arvalid      in    Read address valid
s_axi_arready      out   Read address ready
s_axi_araddr[15:0] in    Byte address; bits [1:0] are ignored
s_axi_rvalid       out   Read data valid
s_axi_rready       in    Read data ready
s_axi_rdata[31:0]  out   Read data
s_axi_rresp[1:0]   out   0 OKAY, 2 SLVERR, 3 DECERR
================== ===== ==================================================

Processor-cluster streams and trace (south edge, on ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===================================================
Port              Dir   Function
================= ===== ===================================================
op_valid[1:0]     in    Operands valid: [0] the lower operand, [1] the
                        upper
op_ready          out   Operand beat ready (registered)
op_data[191:0]    in    Two operands; [95:0] is the lower, older in port
                        order
rd_valid          out   Read beat valid (registered)
rd_ready          in    Read beat ready
rd_data[143:0]    out   Two read slots; [71:0] is the older
trc_issue[1:0]    out   Operations issued in the previous cycle
================= ===== ===================================================

Test (south edge)
~~~~~~~~~~~~~~~~~

============== ===== ======================================================
Port           Dir   Function
============== ===== ======================================================
scan_en        in    Scan shift enable; 0 in functional mode
test_mode      in    Test mode: clock gates open, resets held off by scan;
                     0 in functional mode
scan_in[7:0]   in    Scan chain inputs
scan_out[7:0]  out   Scan chain outputs
============== ===== ======================================================

Formats
-------

Operand (96 bits)
~~~~~~~~~~~~~~~~~

========= =========================================================
Bits      Field
========= =========================================================
[31:0]    Offset within the user memory, in words of the memory
[95:32]   Write data; a narrow memory's data is at bit 32 upwards
========= =========================================================

Each operation consumes exactly one operand, reads included. Operands are one
continuous stream: the n-th operand since the core reset belongs to the n-th
operation issued since that reset, across emulation cycles and across stops.
Within a beat the lower operand comes before the upper one.

Read slot (72 bits)
~~~~~~~~~~~~~~~~~~~

========= =========================================================
Bits      Field
========= =========================================================
[63:0]    Read data, the memory's bytes zero-extended
[69:64]   User-memory id of the read
[70]      End-of-cycle flag, copied from the program entry
[71]      Slot valid
========= =========================================================

Program entry (32 bits)
~~~~~~~~~~~~~~~~~~~~~~~

========= =========================================================
Bits      Field
========= =========================================================
[0]       Kind: 0 read, 1 write
[6:1]     User-memory id (descriptor index)
[9:7]     Slice index
[10]      End of cycle. In a read entry it is copied to the read's slot.
          In a write entry it is stored and ignored.
[31:11]   Reserved, stored and ignored
========= =========================================================

Descriptor (28 bits)
~~~~~~~~~~~~~~~~~~~~

========= =========================================================
Bits      Field
========= =========================================================
[12:0]    Base word address
[14:13]   Log2 of the slice count (1, 2, 4 or 8 slices)
[17:15]   Byte lane of the memory's lowest byte
[19:18]   Width: 0 8 bits, 1 16 bits, 2 32 bits, 3 64 bits
[27:20]   Reserved, stored and ignored
========= =========================================================

Addressing
~~~~~~~~~~

For operation *n* with program entry *e* and operand offset *o*, the word
address is::

   word = (base + (o << log2_slices) + slice) mod 8192

The sub-bank is ``word[4:0]`` (bank partition ``word[4:3]``, sub-bank within it
``word[2:0]``) and the row is ``word[12:5]``. For widths below 64 bits the
memory occupies bytes ``lane`` to ``lane + bytes - 1`` of the word; bytes past
byte 7 are dropped. A 64-bit memory ignores ``lane``.

- A read returns ``(word_data >> 8*lane)`` masked to the width (the whole word
  for width 3).
- A 64-bit write replaces the word.
- A narrow write replaces only the memory's bytes with the low bytes of the
  write data, and leaves the other bytes of the word unchanged.

Stream behaviour
----------------

Operand stream
~~~~~~~~~~~~~~

A beat carries one or two operands. ``op_valid[0]`` marks the lower operand
(``op_data[95:0]``) valid and ``op_valid[1]`` the upper one
(``op_data[191:96]``). The upper operand is valid only together with the lower,
so ``op_valid`` is ``01`` or ``11`` for a beat. ``10`` is illegal, and the
engine may ignore bit 1 then. A beat is taken at a rising edge of ``clk``
when ``op_valid[0]`` and ``op_ready`` are both high, and it adds one operand
(``01``) or two (``11``) to the queue. ``op_data[191:96]`` is ignored in a beat
of one operand. A source that raises ``op_valid[0]`` holds ``op_valid[1]`` and
``op_data`` stable until the beat is taken.

The cluster sends full beats in normal operation. A beat of one operand lets it
send the last operand of an emulation cycle alone, when the next operand
depends on read data that the engine has not yet returned.

``op_ready`` is a register. It is high in cycle c+1 exactly when the engine is
out of reset and not in the early reset window (see Resets) and::

   count(c) + n(c-1) + 2*op_ready(c) + 2 <= OPQ_DEPTH

where ``count(c)`` is the number of operands held in the operand queue at the
start of cycle c and ``n(c-1)`` is the number of operands taken in cycle c-1
(0, 1 or 2). A beat taken in cycle c enters the queue at the end of cycle c+1,
and ``count`` includes its operands from cycle c+2. An operand leaves the queue
at the end of the cycle in which its operation issues. ``OPQ_DEPTH`` is 20.
Full beats sustain two operations per clock. Beats of one operand sustain at
most one.

Read stream
~~~~~~~~~~~

Reads return in port order. Each beat holds one or two reads, the older in slot
0. ``rd_valid`` and ``rd_data`` come from a two-entry output buffer, and
``rd_ready`` pops it in the same cycle. A read issued in cycle t is on the link
from cycle t+7 when ``rd_ready`` has been high. A beat carries two reads only
when both reached the output stage in the same cycle; a beat is never held
back to wait for a second read. Slot 1 of a one-read beat is all zeros.

The end-of-cycle flag of a slot is bit 10 of its read's program entry. The
compiler sets that bit on the last read of the program. The flag belongs to
its slot. Slot 1 of the beat whose slot 0 carries the flag can hold the first
read of the next emulation cycle. Only a read carries the flag. A
program without reads sends no read beats, and the cluster must not wait for
the flag then.

Trace
~~~~~

``trc_issue`` in cycle t+1 shows the issue decision of cycle t: ``01`` one
operation issued, ``11`` two, ``00`` none. ``10`` never occurs. Operations
issue in port order, so the n-th issued operation is the n-th of the stream.

Registers
---------

All registers are 32 bits wide and reached over AXI4-Lite. Unused bits read as
zero and ignore writes. Byte strobes apply to every writable register.

============ =============== ====== =========================================
Address      Name            Access Function
============ =============== ====== =========================================
0x0000       CTRL            RW     [0] RUN: 1 starts the engine; 0 stops it
                                    at the end of the pass being issued
0x0004       STATUS          RO     [0] BUSY: the engine is fetching or holds
                                    operations not yet issued
0x0008       LENGTH          RW     [10:0] operations in the program, 1 to
                                    1,024; reset value 1,024
0x1000-1FFC  PROGRAM[0:1023] RW     Program entries
0x2000-20FC  DESC[0:63]      RW     Descriptors, bits [27:0]
============ =============== ====== =========================================

- The engine is *stopped* when RUN is 0 and BUSY is 0.
- LENGTH, PROGRAM and DESC accept writes, and PROGRAM and DESC accept reads,
  only while the engine is stopped. Otherwise the access answers SLVERR and
  changes nothing.
- A LENGTH write whose bits [10:0], merged under the strobes with the current
  value, are 0 or above 1,024 answers SLVERR and changes nothing. Bits [31:11]
  are ignored.
- Writes to STATUS are ignored and answer OKAY.
- Any other address answers DECERR.
- A read answered SLVERR or DECERR returns zero.

Access timing
~~~~~~~~~~~~~

The slave accepts one write and one read at a time. ``awready`` is 0 from the
transfer of a write's address, and ``wready`` from the transfer of its data,
until the write's response is taken. ``arready`` is 0 from the transfer of a
read's address until its response is taken. A write executes once its address
and data are both held; a read executes once its address is held. At most one
access executes at an edge. When a write and a read are both pending, the
write executes, and the read executes at a later edge.

Execution is counted in ``axi_clk`` edges. An access executes at the first
edge at which it was already held (address and data for a write) before the
edge, no earlier access is waiting for its answer from the load port, and the
AXI readys are not held low by a core reset. A held access therefore executes
one AXI cycle after its last part is taken, when nothing blocks it.

CTRL and STATUS accesses, LENGTH reads, and every access answered SLVERR or
DECERR are answered at the edge at which they execute. A write to CTRL takes
effect at that edge. PROGRAM and DESC accesses and legal LENGTH writes made
while stopped go through the sequencer's load port, and are answered at the
third ``axi_clk`` edge after they execute (six core cycles). The next access
can execute at the edge after the answer.

Start and stop
~~~~~~~~~~~~~~

The sequencer sees RUN one cycle after CTRL. If ``bvalid`` rises at the
``axi_clk`` edge that begins core cycle b for a write to CTRL, the fetch sees
the new RUN from cycle b+1 and the issue stage from cycle b+2.

The fetch is idle after a core reset and after a stop. In the first cycle S in
which the fetch is idle and sees RUN set, it starts at program entry 0. This
is a start. While it runs, the fetch goes from entry L-1 (L is LENGTH) to
entry 0 without a gap, in the same group when the group has room, whatever
RUN is. A start and this wrap are the only ways in which the fetch goes back
to entry 0. From cycle S the fetch reads under its normal rule
(*Design-memory engine specification*, section Fetch), so its first group is
read in cycle S, and without stalls operation 0 issues in cycle S+4 and shows
on ``trc_issue`` in cycle S+5. BUSY is 1 from cycle S+1.

The stop is decided at issue. A pass ends with the operation of entry L-1. In
each cycle C in which the issue stage issues that operation, it looks at RUN.
If it sees RUN clear, the stop lands after that operation:

- No later operation issues in cycle C. When entry L-1 issues on lane 0, lane
  1 issues nothing in that cycle.
- The operations fetched beyond that pass are discarded from the fetch,
  decode and pre-issue queues at the end of cycle C. None of them has an
  operand, so the pairing of operations and operands is not changed.
- The fetch is idle and BUSY is 0 from cycle C+1. The reads of the pass have
  left the issue stage by then and return on ``rd_data`` as usual.

If the issue stage sees RUN set in cycle C, the next pass goes on without a
gap. So RUN cleared with ``bvalid`` rising in cycle b stops the engine after
the first operation of entry L-1 that issues in cycle b+2 or later. A clear
that the issue stage first sees in the cycle in which entry L-1 issues stops
the engine after that pass. A clear that it first sees one cycle later lets
the whole next pass issue, each operation with its own operand, and the stop
lands at that pass's end. Counted from a start, the engine therefore takes
exactly a whole number of passes of operands, and the first operation after
the next start is entry 0 with the next operand in stream order.

Setting RUN again before the stop lands cancels it. If a later write sets RUN
with ``bvalid`` rising in cycle b2, and no operation of entry L-1 issues in
cycles b+2 to b2+1, every port behaves in every cycle as if RUN had not been
cleared. Only a read of CTRL shows RUN as written. BUSY stays 1, and LENGTH,
PROGRAM and DESC accesses in between answer SLVERR.

A start always finds the fetch, decode and pre-issue queues empty, because
the fetch goes idle only at a stop. The earliest start after a stop in cycle C
is S = C+1.

The operand queue is not emptied by a stop. Operands that were accepted and
belong to later emulation cycles stay in the queue through the stop and the
next start, and go to the first operations of the next pass in stream order. A
start never discards an operand, and ``op_ready`` follows its rule throughout.

Resets
------

Each reset is synchronized inside the engine, asserted and released on its own
clock. A reset of one domain never resets the other.

================= ===========================================================
Reset             Effect
================= ===========================================================
rst_n (core)      Clears the sequencer, the bank partitions, CTRL (RUN = 0)
                  and LENGTH (1,024). Queued operands, operations and reads
                  are lost. Program and descriptor memories keep their
                  contents. ``rd_valid`` is low. The AXI readys are low,
                  because every register target is in the core domain. An AXI
                  access that executed before the readys fell completes and is
                  answered normally. A read that was accepted and has not
                  executed is executed and answered after the reset ends. A
                  write of which a part was taken and that has not executed
                  is answered SLVERR after the reset ends and changes
                  nothing.
axi_rst_n (AXI)   Clears the AXI slave. Accepted transactions that were not
                  answered are dropped. The streams and the sequencer keep
                  running, and a load-port access in progress completes.
================= ===========================================================

No port accepts a transfer while the logic behind it is in reset. The readys
fall early, and the core logic enters reset late enough for every load-port
access that has executed to complete.

Core reset
~~~~~~~~~~

The core reset is timed from the ``clk`` edges at which ``rst_n`` is sampled.
If ``rst_n`` is sampled low at the edge that ends cycle n, and sampled high
again at the edge that ends cycle m:

============================================ ================================
Event                                        Cycle or edge
============================================ ================================
``op_ready`` is 0                            From cycle n+5
AXI readys are 0                             From the first ``axi_clk`` edge
                                             after cycle n+3 begins (edge
                                             n+4 or n+5)
Last AXI access that executes                At that same edge
Its answer, for a load-port access           At the latest at edge n+11 (the
                                             end of cycle n+10)
Core registers take their reset value        At the edges that end cycles
                                             n+12 to m+11
First normal edge                            The edge that ends cycle m+12
AXI readys can be 1                          From the first ``axi_clk`` edge
                                             after cycle m+12 begins
``op_ready`` can be 1                        From cycle m+14
============================================ ================================

Between cycle n+5 and the first reset edge the sequencer goes on working. It
issues operations with the operands that it holds, and read beats can still be
taken from the read stream. What has not left the engine by the first reset
edge is lost. User memories keep their contents, except the bytes of writes
issued from cycle n+8 to the first reset edge, which are unknown. ``rd_valid``
and ``trc_issue`` are 0 from cycle n+13 until the first normal edge. ``rst_n``
must be low for at least two cycles.

An AXI access that executes at or before the edge at which the AXI readys fall
completes in the core before the first reset edge, and is answered OKAY, with
its read data for a read, at its normal time (see Access timing). An access
that was accepted and has not executed by that edge waits. A read executes at
the first ``axi_clk`` edge after the readys rise again, or at the next edge if
a write held through the reset is answered at that one, and is answered from
there at its normal time. A write of which the address or the data was taken
by that edge does not execute, whatever its address: it is answered SLVERR and
changes nothing, at the first ``axi_clk`` edge after the readys rise again, or
one AXI cycle after its other part is taken if that part is taken after the
reset. So after a core reset the engine stays stopped until a write of RUN = 1
that the slave takes after the reset. A response that was raised before or
during the core reset stays valid until the master takes it.

AXI reset
~~~~~~~~~

The AXI reset is timed from the ``axi_clk`` edges at which ``axi_rst_n`` is
sampled, and counted in ``axi_clk`` edges. Edge A+1 is the ``axi_clk`` edge
that follows edge A, two core cycles later. If ``axi_rst_n`` is sampled low at
edge A, and sampled high again at edge B:

============================================ ================================
Event                                        ``axi_clk`` edge
============================================ ================================
AXI readys are 0                             From edge A+2
Last AXI transfer that is taken              At that same edge
Last AXI access that executes                At that same edge
Slave registers take their reset value       At edges A+3 to B+2
First normal edge                            Edge B+3
AXI readys can be 1                          From edge B+4
============================================ ================================

An access that executes at or before edge A+2 takes effect. A response that
is valid before edge A+3 can still be taken at that edge, and is cleared there
otherwise. Every other access that was accepted is dropped without an answer,
including one whose last part is taken at edge A+2. A PROGRAM, DESC or LENGTH
access that has executed completes in the core, so such a write can change
its register without being answered.

``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 from edge A+3 until an access
taken after the reset is answered. The reset also sets ``s_axi_rdata``,
``s_axi_rresp`` and ``s_axi_bresp`` to 0 at edge A+3, and each keeps that
value until the next response on its channel. ``axi_rst_n`` must be low for at
least two AXI cycles. A core reset at the same time can hold the readys low
for longer (see Core reset).

``scan_out`` follows the chains only in shift mode.

Where requests meet
-------------------

================================= ============================================
Case                              Outcome
================================= ============================================
Two operations, one sub-bank,     The younger waits one cycle (it issues after
one cycle                         the older). In the read-sharing revision two
                                  reads of one word issue together (see
                                  Read-sharing revision).
Operation on a sub-bank whose     Waits until that slot has passed.
read-modify-write writes back in
its slot
Read or narrow write of a word    Sees the older write's merged word.
written by a narrow write one
cycle earlier
64-bit write of a word written    The 64-bit write wins; the older write-back
by a narrow write one cycle       writes the newer data.
earlier
Any access after a write to the   Sees that write (port order).
same word
Read and write of one word in     Port order decides.
the same emulation cycle
AXI write and read pending        The write executes first.
together
AXI access to PROGRAM, DESC or    SLVERR; nothing changes.
LENGTH while not stopped
Core reset after an AXI access    The access completes and is answered
executed                          normally, before the core logic enters
                                  reset.
Core reset after an AXI access    A read executes and is answered after the
was accepted and before it        reset ends. A write is answered SLVERR
executed                          after the reset ends and changes nothing.
Stop and start with operands of   The operands stay queued and go to the
a later pass accepted             first operations after the start.
RUN cleared and set again before  The stop is cancelled. The engine goes on
the last operation of a pass      with the pass in progress and the next.
issues
RUN first seen clear at issue in  The engine stops after that operation.
the cycle of entry L-1            Lane 1 issues nothing in that cycle.
RUN first seen clear at issue one The whole next pass issues, and the engine
cycle after entry L-1             stops at its end.
Operations fetched beyond the     Discarded. They had no operand, so the next
stopping pass                     start takes the next operand in order.
Beat of one operand               It adds one operand. The next beat's
                                  lower operand follows it in port order.
Write entry with bit 10 set       No effect. No slot carries the flag.
================================= ============================================

Read-sharing revision
---------------------

The engine is delivered in two revisions. The base revision is the one
described above. The read-sharing revision differs only where two reads of one
word meet at issue. Its ports, registers, formats, stream rules and latency are
those of the base revision. For the same program, descriptors and operands it
returns the same data for every read, in the same port order, so only issue
cycles, and with them the slots and beats that the reads take, can differ.

Issue of a shared read
~~~~~~~~~~~~~~~~~~~~~~

IR0 and IR1 are the two oldest operations not yet issued, IR0 the older. When
both are reads of the same word address, IR1 issues in the same cycle as IR0,
where the base revision holds it for one cycle. IR1 is then a *shared read*.
All 13 bits of the word address are compared, so the two reads can belong to
different memories and use different byte lanes and widths. Every other
condition on IR1 stays as in the base revision: IR0 issues, the sub-bank is not
busy, the read-return queue has an entry for each read, and the stop rule (see
Start and stop) allows it.

For a pair issued in cycle t, of which IR1 is a shared read:

================== ==========================================================
Port               What is seen
================== ==========================================================
``trc_issue``      ``11`` in cycle t+1, as for any two operations.
Lane 0 to the      IR0's read in cycle t+1, with its forward tag when it has
banks              one, as in the base revision.
Lane 1 to the      ``valid`` is ``00`` on both sides (``bc_w1_valid``,
banks              ``bc_e1_valid``) in cycle t+1. The other fields of lane 1
                   carry no meaning then, as in every cycle in which its
                   ``valid`` is ``00``.
``ret_w1``,        No bank answers lane 1 for the shared read, so both are
``ret_e1``         zero in cycle t+4.
``rd_data``        The shared read has its own slot, after IR0's in port order.
                   Its data is the word read for IR0, shifted and masked by
                   the shared read's own byte lane and width, with its own
                   memory id and end-of-cycle flag. It is on the link from
                   cycle t+7 when ``rd_ready`` has been high, like any read.
================== ==========================================================

A pair of reads of one word therefore takes one issue cycle and one sub-bank
access. The shared read takes its own read-return queue entry, so the queue
holds one entry for each read, as in the base revision.

Where reads of one word meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case gives IR0 and IR1 in one cycle. Cases not listed behave as in the
base revision.

================================= ============================================
Case                              Outcome in the read-sharing revision
================================= ============================================
Two reads of one word, any        IR1 shares IR0's read and issues with it.
memories, lanes and widths
Same sub-bank, other words, any   IR1 waits one cycle, as in the base
kinds                             revision.
One word, one or both of them a   IR1 waits one cycle, as in the base
write                             revision.
Two reads in different sub-banks  They issue together as in the base
                                  revision. They are never reads of one word,
                                  because the sub-bank is ``word[4:0]``.
Read, write and read of one word  The reads never meet at issue, because IR0
in port order                     and IR1 are neighbours in port order. Each
                                  pair waits one cycle as in the base
                                  revision, and the second read sees the
                                  write.
Sub-bank held by a                IR0 waits, and IR1 with it. Both issue,
read-modify-write in the slot     shared, in the first cycle in which the
                                  sub-bank is free.
Word written by a narrow write    IR0's read carries the forward tag and the
one cycle earlier                 bank returns the merged word from its write
                                  buffer on lane 0. Both reads return that
                                  word. Lane 1 carries ``valid`` ``00``, so
                                  its fields, ``fwd`` included, have no
                                  effect.
Word written by a 64-bit write    No tag, as in the base revision. Both reads
                                  return the word from the SRAM.
Read-return queue with one free   IR0 issues alone. IR1 issues in a later
entry (``rd_ready`` held low)     cycle on lane 0 and reads its sub-bank. A
                                  read of the same word behind it can then
                                  share it.
Read-return queue full            Neither issues, as in the base revision.
IR0 is entry L-1 and the issue    The stop comes first. IR1 issues nothing in
stage sees RUN clear              that cycle, shared or not.
IR1 is entry L-1 and the issue    IR1 issues with IR0, shared, and the stop
stage sees RUN clear              lands after it.
IR0 is entry L-1 and the issue    IR1 (entry 0 of the next pass) shares as in
stage sees RUN set                any other cycle. The wrap does not separate
                                  the pair.
Three or more reads of one word   They share in pairs, in the order in which
in a row                          they reach IR0 and IR1. A read that reaches
                                  IR0 without a partner reads its sub-bank on
                                  lane 0.
================================= ============================================

Partition ports
---------------

Both partitions register their inputs next to their pins, except
``rd_ready``, and drive their outputs from registers. The top adds no
register on any path between partitions.

Sequencer (``mme_seq``, instance ``u_seq``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stream ports ``op_*``, ``rd_*`` and ``trc_issue`` have the top-level names and
meaning. Scan ports ``scan_en``, ``test_mode``, ``scan_in[3:0]`` and
``scan_out[3:0]`` serve four chains.

======================= ===== ===============================================
Port                    Dir   Function
======================= ===== ===============================================
clk                     in    Core clock
rst_n                   in    Synchronized core reset (low), registered at
                              the pin
hold                    in    Early reset window: drops ``op_ready``
run                     in    CTRL.RUN
busy                    out   STATUS.BUSY
ld_req                  in    Load request (four-phase handshake)
ld_write                in    1 write, 0 read
ld_target[1:0]          in    0 PROGRAM, 1 DESC, 2 LENGTH
ld_index[9:0]           in    Entry index
ld_wdata[31:0]          in    Write data
ld_wstrb[3:0]           in    Byte strobes
ld_ack                  out   Load acknowledge
ld_rdata[31:0]          out   Read data, valid while ``ld_ack`` is high
bc_w0_* , bc_w1_*       out   Lanes 0 and 1 to the west banks (0 and 2)
bc_e0_* , bc_e1_*       out   Lanes 0 and 1 to the east banks (1 and 3)
ret_w0, ret_w1 [63:0]   in    Return words of lanes 0 and 1, west side
ret_e0, ret_e1 [63:0]   in    Return words of lanes 0 and 1, east side
======================= ===== ===============================================

The load port takes a LENGTH write at any time, but LENGTH must not change
from the cycle before a start until the stop. The top passes LENGTH writes
to the sequencer only while the engine is stopped.

Each broadcast lane ``bc_SL_*`` (side S, lane L) has these fields:

============= ===========================================================
Field         Function
============= ===========================================================
valid[1:0]    [0] the north bank of the side, [1] the south bank
write         1 write, 0 read
fwd           Forward tag: take the word from the write buffer
sup           Supersede tag: also load the write buffer
sub[2:0]      Sub-bank within the partition
row[7:0]      Row
lane[2:0]     Byte lane
width[1:0]    Width code; 3 is a 64-bit write
wdata[63:0]   Write data, narrow data at bit 0
============= ===========================================================

The load port uses a four-phase handshake on the core clock: the top raises
``ld_req`` with stable fields, the sequencer performs the access and raises
``ld_ack``, the top lowers ``ld_req``, and the sequencer lowers ``ld_ack``. A
32-bit PROGRAM write is a read-modify-write of its 64-bit word, merged under
the strobes.

Bank (``mme_bank``, instances ``u_bank0`` to ``u_bank3``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===================================================
Port                Dir   Function
=================== ===== ===================================================
clk                 in    Core clock
rst_n               in    Synchronized core reset (low), registered at the
                          pin
in0_*, in1_*        in    Lanes 0 and 1: ``valid`` (one bit, this bank),
                          ``write``, ``fwd``, ``sup``, ``sub[2:0]``,
                          ``row[7:0]``, ``lane[2:0]``, ``width[1:0]``,
                          ``wdata[63:0]``
ret0[63:0]          out   Lane 0 read word; zero when the bank does not
                          answer lane 0 in that cycle
ret1[63:0]          out   Lane 1 read word, likewise
scan_en, test_mode  in    Scan control
scan_in[3:0]        in    Scan chain inputs
scan_out[3:0]       out   Scan chain outputs
=================== ===== ===================================================

The top connects ``valid[0]`` of a side's lanes to the north bank and
``valid[1]`` to the south bank, and ORs ``ret`` of the two banks of a side into
that side's ``ret`` input of the sequencer.
