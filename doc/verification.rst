Verification
============

The engine is verified against its specification by a cycle-accurate
reference model and a self-checking top-level testbench, by two Murphi models
of the protocol between sequencer and banks, and by the project's own
four-state check. This document says what each covers and what has been run.

Testbench
---------

The testbench (``tb/``) drives only the top's ports. The reference model
(``model/mme_ref.sv``) sees the same accepted operand beats, AXI writes and
``rd_ready`` values, and the bench checks in every cycle:

- the issue cycle of every operation, from ``trc_issue``;
- ``op_ready`` outside reset windows, by the rule of the interface;
- ``rd_valid`` and both slots of every read beat (data, memory id,
  end-of-cycle flag, valid), on bytes whose value the model knows;
- every AXI response, and that a response waiting on its ready stays
  unchanged;
- that every AXI output changes only at an ``axi_clk`` edge of the bench's
  own AXI master.

The model decides whether a core reset cancels an AXI write, from the
``axi_clk`` edges that took the write's address and its data, the edge that
answered the access before it, and the edge at which the readys fell. A write
can execute one AXI cycle after its last part is taken, and no earlier than
one AXI cycle after that answer. A write of which a part was taken by the
edge at which the readys fell, and that could not execute by then, must be
answered SLVERR, and the bench applies nothing of it. Every other write is
taken as executed. One to CTRL or STATUS must then be answered OKAY, one
outside the register map DECERR, and the bench applies it to its register
images when it is answered OKAY. Whether a PROGRAM, DESC or LENGTH write is
refused because the engine is not stopped is checked by the tests that make
such writes.

The AXI master takes its clock from ``axi_phase`` by the rule of the
interface: a phase high in cycle n gives an edge at the end of cycle n+1. It
launches and samples only at those edges, and never looks at the engine's
clock gate. Sign-off does not let a bench reach inside the design, so the
engine's ``axi_clk`` is compared with the master's at the ports, through the
AXI outputs, which come from registers on ``axi_clk``. The check fails on a
copy of the RTL whose phase register is inverted. An engine whose
``axi_clk`` missed an edge shows instead as an answer that comes late, which
``test=reset_access`` times exactly.

The operand driver sends full beats and, in ``test=backpressure`` and
``test=random``, beats of one operand (``op_valid`` = ``01``) at random, with
an upper half that the engine must ignore. The model counts the operands of
each beat in the ``op_ready`` rule.

============================= ===============================================
Run                           Covers
============================= ===============================================
``test=workload``             Two operations per clock over program lengths
                              1,024, 37, 100 and 1 across wraps; prints
                              ``peak_ops_per_kcycle`` and
                              ``read_latency_cycles``; activity for power
``test=hazards``              The six counterexamples of the Murphi models as
                              directed cases, then a supersede on both lanes
                              at once in each of the eight sub-banks of a
                              partition, then same-sub-bank pairs, RMW
                              followed by a read, narrow write or 64-bit
                              write at ages 1 to 3, an RMW that clears a
                              byte, a new operation entering IR1 behind a
                              busy sub-bank
``test=backpressure``         ``rd_ready`` toggling, single-cycle drops and
                              long stalls; a full read-return queue; operand
                              starvation; 20 stops and starts of a program of
                              47 with the operand queue full while stopped;
                              a stop with the last six operands held back,
                              with BUSY read and a LENGTH write tried while
                              the pass waits for them
``test=core_reset``           Core reset while running and while stopped,
                              transfers offered around assertion and release,
                              restart without reloading the program, and a
                              start with no LENGTH write after a reset, which
                              must run 1,024 operations
``test=axi_reset``            AXI reset while running; the streams keep
                              running
``test=axi``                  Register map, strobes, LENGTH range, SLVERR
                              while not stopped, DECERR, write and read
                              pending together, descriptor read-back, DESC
                              and PROGRAM writes of values that LENGTH
                              would take before a run
``test=random`` (seeds 1, 2)  Random programs, descriptors and stream
                              patterns
``test=xcheck``               Short run used by the four-state check
``test=dependent``            A program of three operations ending in a
                              read. The first operand of each pass is sent
                              only after the last read of the pass before
                              has been taken, so the third operand goes in a
                              beat of one operand. Each pass writes that read
                              plus one, and the run checks the chain over 40
                              passes. A pass whose read is not back within
                              200 cycles fails the run as a deadlock.
``test=programs``             RUN cleared after operations 0 to 3 of a
                              program of eight have issued, with operands of
                              later passes queued. The stop must land at the
                              end of the first pass whose entry 7 issues two
                              or more cycles after ``bvalid`` of the clear.
                              A new program is loaded and started while its
                              operands wait in the queue.
                              Then the end-of-cycle flag: a read followed by
                              20 writes, the same with bit 10 also on four
                              writes, and a program of writes only, which
                              must send no read beat. Then RUN is cleared
                              and set again in a program of 101, and the
                              stop cases of ``test=stops`` follow, as
                              described below.
``test=stops`` (inside        RUN first seen clear at issue in the cycle of
``test=programs``)            every entry of a pass, for program lengths 1,
                              2, 3 and 8, and at entries 0, 1,022, 1,023 and
                              three random ones for 1,024, each on lane 0;
                              also in the cycle after entry L-1 issues.
                              STATUS is read in a loop around each stop, and
                              the next pass after a restart must begin at
                              entry 0, as described below.
``test=reset_access``         Core reset swept over 12 cycles around a
                              PROGRAM write, then a PROGRAM read, while
                              stopped. Each access must be answered at the
                              time that the interface gives for it
                              (executed as the readys fall, executed before,
                              held through the reset, or accepted after it).
                              Every answer is OKAY but that of a write held
                              through the reset, which is cancelled: it must
                              be answered SLVERR at the first ``axi_clk``
                              edge after the readys rise again. The entry is
                              loaded before the access and read back after
                              the reset, and a cancelled write must leave it
                              as it was. An answer missing for 300 cycles
                              fails the run.
``test=reset_write`` (after   A CTRL write of RUN = 1 around a core reset of
``test=reset_access``)        two cycles, with the engine stopped, program
                              entries 0 to 3 and LENGTH = 4 loaded and no
                              operands. The reset is swept over 12 cycles
                              around a write whose address and data are
                              taken together. Then a PROGRAM read is
                              followed at once by the write, with the reset
                              from the cycle after the read is taken, so
                              that the read executes and the write waits for
                              its answer. Then the address is taken at the
                              edge at which the readys fall, or two or four
                              cycles before it, and the data is offered 4 or
                              10 AXI cycles after the address and taken
                              after the reset. One more write has its data
                              taken at that edge and its address offered 10
                              AXI cycles later.
                              Each write must be answered as the interface
                              gives it, response and edge. After the reset
                              ``trc_issue`` must stay 00 for 100 cycles and
                              CTRL and STATUS must read 0, unless the write
                              was taken after the reset. Such a write must
                              start the engine over LENGTH's reset value of
                              1,024, which is stopped at the end of its first
                              pass. The run prints the cases of each outcome
                              class and fails if one is missing.
============================= ===============================================

Sign-off allows twelve runs, so ``test=reset_write`` runs after
``test=reset_access`` in the run ``test=reset_access,reset_write``. The bench
runs every test that ``+test`` names, separated by commas, in turn, and you
can run either alone.

Every stop that the bench makes is checked at the ports. From ``bvalid`` of
the clear in cycle b and the issue cycles on ``trc_issue``, the bench finds
the first operation of entry L-1 that issues in cycle b+2 or later, and the
operations issued must end exactly there.

``test=programs`` ends by clearing RUN and setting it again in a program of
101 operations, each time with a CTRL write and checked cycle by cycle
against the model like every other run. A pass of 101 takes an odd number
of cycles, so the restarts meet the AXI edges in both phases. The bench
classifies what the issue stage makes of each restart and prints it with
its distance from the last issue of the pass, and the run prints the counts
at its end.

- RUN is set again at once after the clear, which is issued with the issue
  stage at five points across a pass and at every entry from 64 to 95. The
  stop is cancelled when the issue stage sees RUN set again no later than
  the cycle in which entry 100 issues. Otherwise the engine stops after
  entry 100 and starts again from idle. The run fails unless it reaches
  RUN seen set in the cycle of entry 100 (cancelled) and in the cycle after
  it (stopped).
- CTRL, STATUS and a LENGTH write come between the clear and the set. CTRL
  must read 0, STATUS must read BUSY 1 and the LENGTH write must be answered
  SLVERR, and the stop must be cancelled.
- The pass is held before its last entry while RUN is clear, once by
  ``rd_ready`` low from 45 entries before its end and once by holding back
  its last six operands. STATUS must read BUSY 1, and RUN set 40 cycles
  later must cancel the stop.
- RUN is set once the engine is stopped, with the operands of the next pass
  queued. Each must be a start from idle.

At the end every pass must be whole. The operations issued, counted from
``trc_issue``, must make whole passes of 101, and the link must carry three
end-of-cycle flags per pass.

``test=stops`` aims each clear at one issue cycle. It first measures, at the
ports, the cycles from a CTRL write queued at an ``axi_clk`` edge to its
``bvalid``, and from the release of a held operand to the issue of its
operation. For each case it holds the operands from an operation of the
chosen entry until the issue stage waits for it, then queues the clear and
releases the operands so that this operation issues on lane 0 in cycle
b+2. A case that misses its cycle fails. The cases are:

============ ================================================================
Length       RUN first seen clear as these entries issue on lane 0
============ ================================================================
1            0, and 0 one cycle after an issue of entry 0 on both lanes
2            0 and 1, and 1 and 0 one cycle after entries 0 and 1 issued
3            0 to 2, and the same one cycle after entries 1 and 2 or 2 and 0
8            0 to 7, and the same one cycle after entries 6 and 7 or 7 and 0
1,024        0, 1,022, 1,023 and three random entries, and 0 one cycle after
             entries 1,022 and 1,023
============ ================================================================

Each case checks that the operations issued end exactly after the first
issue of entry L-1 from cycle b+2, that lane 1 issues nothing beside a
stopping entry L-1 on lane 0, and that ``trc_issue`` stays 0 until the
restart. STATUS is read in a loop from about 48 operations before the end of
the pass. A read answered with ``rvalid`` rising in cycle r shows BUSY of
cycle r-1, which must be 1 up to the cycle of the stop and 0 after it.
STATUS answers only at ``axi_clk`` edges, so a read shows every other core
cycle, and each case starts its reads in another phase. The run fails
unless some read shows one of the two cycles up to a stop and some one of
the two cycles after one. RUN is then set again, and every read of the next pass must
carry the memory id and end flag of entries 0 onwards, while the model
checks its data, which depends on the operand that it takes.

The supersede cases of ``test=hazards`` take sub-bank k of two bank
partitions, one word on lane 0 and one on lane 1. Both words get a narrow
write in cycle 0 and a 64-bit write with the supersede tag in cycle 1, zeros
on one lane and ones on the other, and are read in cycle 5, after the
write-backs. The same follows in cycles 6, 7 and 11 with the patterns
swapped, so every data bit of each lane's path into the write buffer is seen
at 0 and at 1 in every sub-bank. Each case is judged like a counterexample,
by issue cycle, lane and tag of every operation and the latency of its reads.

Resets at the start
~~~~~~~~~~~~~~~~~~~

The bench follows the core reset timing of the interface, with the first
reset edge 12 cycles after ``rst_n`` is sampled low. It checks the stream
outputs and ``trc_issue`` from cycle 13, because they are unknown until that
edge.

The AXI outputs are judged by the AXI reset instead. If the ``axi_clk`` edge
that ends cycle L is the first to sample ``axi_rst_n`` low, the slave's
registers take their reset at the third ``axi_clk`` edge after it, at the end
of cycle L+6. The bench checks from cycle L+8 that every AXI ready and valid
is 0 and that the response fields read 0, until two cycles after the reset
ends. The AXI outputs change only at ``axi_clk`` edges, so cycles L+7 and L+8
see the same values.

The reset at power-up is treated the same way. ``axi_rst_n`` is low from time
0 and the first edge of the master's ``axi_clk`` ends cycle 1, so the bench's
AXI master neither samples an AXI output nor counts a transfer before cycle
9, and the check that outputs change only at ``axi_clk`` edges and the
four-state check of the AXI outputs start there. The AXI readys must also be
0 from cycle 4, as the core reset timing of the interface gives for the core
reset at power-up.

Gate-level simulation starts every run from random register values. Before
the bench waited for the AXI reset, every gate-level run of the bank
partition failed from the third random start with ``ERROR cycle 1: AXI read
data with no read open``, because the master took a random
``s_axi_rvalid`` as a response. The check of the AXI outputs in reset was
seen to fail on a copy of the RTL whose ``s_axi_rvalid`` has no reset, where
the four-state check reports ``ERROR cycle 9: AXI output high in AXI reset
(awready 0 wready 0 arready 0 bvalid 0 rvalid x)``.

Results
~~~~~~~

Results on the sources before the stop at issue, from ``signoff run --only
design,bench,coverage``: all twelve runs pass, in 1.4 s of simulation
together. The workload gives 2,000 operations per 1,000 cycles and a read
latency of 7 cycles. Coverage is 100% of lines (658) and branches (284).
The bank partition's configuration runs the first six runs through the top
and covers 100% of the bank's lines (81) and branches (29).

Sign-off's gate-level simulation of the bank partition passes all six runs
on the synthesized and on the final netlist, each from three random starts
and from all ones, with the other partitions and the top in RTL.

============================= ===============================================
Run                           Figures
============================= ===============================================
``test=dependent``            40 passes with 46 beats of one operand. The
                              counter chain is intact.
``test=programs``             With the stop at issue: RUN is cleared with
                              5 operations issued and 15 operands queued,
                              and the program of eight stops after 24, at
                              the end of the pass whose entry 7 issues two
                              cycles after ``bvalid``. Every read of both
                              flag programs carries the flag (9 of 9), and
                              the program of writes only sends no read
                              beat. The restarts give 25 cancelled stops
                              and 18 starts after a stop, 5,555 operations
                              in 55 whole passes of 101.
``test=stops``                28 cases, each stopping exactly after its pass
                              (run inside ``test=programs``). 94 STATUS
                              reads, 15 showing one of the two cycles up to
                              a stop and 1 one of the two after it.
``test=reset_access``         For writes and for reads alike, 2 accesses
                              executed as the readys fell, 3 before, 2 were
                              held through the reset and 5 accepted after it.
                              The 2 writes held through the reset were
                              cancelled.
``test=reset_write``          Of 20 CTRL writes, 3 executed before the
                              readys fell and 2 as they fell, 3 were held
                              through the reset and cancelled (2 of the
                              sweep and the one after the read), 7 were
                              cancelled with a part taken after the reset,
                              and 5 were taken after the reset, each of
                              which started the engine for one pass of
                              1,024 operations. With ``test=reset_access``
                              the run takes 22,378 cycles.
``test=hazards``              All 8 supersede cases issue as intended, with
                              32 supersedes and their 32 reads on the link
                              7 cycles after issue. The run takes 6,630
                              cycles.
``test=backpressure``         149 beats of one operand
``test=random``               468 and 388 beats of one operand
============================= ===============================================

The rows of ``test=reset_access`` and ``test=reset_write`` are from the
bench check of run k1's sign-off of ``mme_top`` (record *Core reset and a
held AXI write*), in which all twelve runs pass. A read held through a core
reset behind a cancelled write is not tested.

The stop was specified at first at the fetch's wrap, and the fetch runs
ahead of issue, so with a short program the engine completed several passes
after the one that was issuing when RUN was cleared. The specification now
decides the stop at issue. On the RTL that stops at the fetch's wrap, with
the model and bench of the new rule, ``test=stops`` fails at its first case,
a program of eight with RUN first seen clear as entry 0 issues. The model
stops after operation 120 and the RTL goes on issuing (``ERROR cycle 13251:
trc_issue 11, model 00 (operation 120, pre-issue queue 0)``).
``test=programs`` fails in its first stop in the same way (``ERROR cycle
941: trc_issue 11, model 00 (operation 24, pre-issue queue 0)``).
Every other run except ``test=backpressure`` fails there too, at the
first stop whose end differs. ``test=axi`` fails where entry L-1 issues on
lane 0 with RUN clear and the RTL issues lane 1 beside it (``trc_issue 11,
model 01``). On the RTL that stops at issue, all twelve runs pass.

The RTL before one-operand beats and the longer core reset fails
``test=dependent`` at the first beat of one operand (``trc_issue 11, model
01``), because it takes every beat as two operands. It fails
``test=reset_access`` because it answers every access that executed before
the readys fell 6 to 10 cycles late, after the reset, although no access went
without an answer. These runs used the earlier reset timing in the bench.

On a slave that executes a write held through a core reset after the reset,
``test=reset_write`` fails at its first held write, with the reset 7 cycles
after the edge (``ERROR cycle 16456: AXI write 0000 <= 00000001, address
taken at 16443 and data at 16443, readys fell at 16443: response 0, expected
2 for a write that the core reset cancels``), and CTRL and STATUS then read
1. ``test=reset_access`` fails at its first held PROGRAM write in the same
way (``ERROR cycle 1440``). The other eleven runs pass on that slave. These
were single Verilator runs of the bench, built as sign-off builds it.

The fetch that started at entry 0 whenever RUN rose fails the restarts of
``test=programs`` at the first one, in which the fetch saw RUN set again at
entry 34 of the pass. It went back to entry 0, so 13 cycles later the read
beat of operations 787 and 788 differs from the model (``read beat of
operations 787/788: 000000000000000000c00000000000000000, model
da0000000000000000b400000000337ecf17``) and ``trc_issue`` follows. The bench
before the restarts passed on that fetch. Both runs used the current RTL
with only the fetch unit taken from the earlier sources.

Mutants
-------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic. On the current sources the bench catches 30 of 30 and 20 of
20 at the top. Six more were proved to change no output, and one, which
changes only a bank's idle SRAM pins, was set aside by sign-off's rule. The
survivor of the RTL before one-operand beats, a lost reset of the fetch
unit's start detector (``run_last_q``), went with that register.

The bank partition's draw was run through the top with the bank's six runs,
and then also with a bench of the bank alone, described below:

============================= ============= ============= =================
Mutants of ``mme_bank``       All modules   Control       Survivors
============================= ============= ============= =================
Before the supersede cases    28 of 30      18 of 20      4
With the supersede cases      30 of 30      18 of 20      2
With the bank's own bench     30 of 30      20 of 20      0
============================= ============= ============= =================

The supersede cases catch a lane-1 supersede lost in sub-bank 5
(``u_lane1.hit[5]`` stuck at 0 in ``supersede``) and a data bit of a lane-0
supersede stuck at 1 in sub-bank 1 (``wdata0[22]``). Both failed
``test=hazards`` on the read that follows the write-back.

The two survivors of the top's runs make the write buffer of sub-bank 0 or 5
load the merge logic's output in every cycle without a supersede, merge or
not (``merge_select0[s] || merge_select1[s]`` stuck at 1 in the load of
``buffer``, numbers 94 and 95 of the draw). The buffer is read only in the
cycle after a merge or a supersede has loaded it, by the write-back and by a
forward-tagged operation of age 1, and the sequencer sends no forward tag in
any other case, so no traffic at the top's ports can show them. A probe in a
copy of the RTL counted 9,806 uses of a write buffer over all twelve runs,
and none of an entry that had not been loaded in the cycle before.
Sign-off's proof sees the bank alone with free tags, where the mutants do
change its outputs, so it cannot set them aside.

The bank's own bench (``tb/mme_bank_tb.sv``, top ``mme_bank_tb``) drives
the pins of ``mme_bank`` alone and checks ``ret0`` and ``ret1`` in every
cycle against a reference of the bank pipeline in the specification. An
operation on the pins in cycle p reads its SRAM word at the end of p+1,
where a supersede also loads the write buffer. At the end of p+2 a read
loads that word, or with a forward tag the write buffer's word, into the
return register, which shows it in cycle p+3, and a narrow write merges into
the write buffer. The write-back follows at the end of p+3, and a supersede
wins over a merge at the same edge. The bench takes from the specification
that a write buffer entry is loaded only by a merge or a supersede of its
sub-bank and otherwise keeps its word. It keeps to one access per sub-bank
in each slot and sends nothing in a write-back's slot, but it sends forward
and supersede tags freely. It compares only the bytes that its reference
knows, and a directed read with an unknown byte fails.

============================= ===============================================
Run                           Covers
============================= ===============================================
``test=forward``              In each sub-bank, with the first write on
                              either lane, two 64-bit writes and a narrow
                              write that loads the buffer, a read of another
                              row, then after five idle cycles a
                              forward-tagged read, a forward-tagged narrow
                              write merged from the buffer and read back,
                              and a forward-tagged read of another row.
                              531 cycles, 64 reads, every byte known.
``test=random`` (seed 1)      2,000 cycles of random traffic over eight rows
                              of every sub-bank, with a forward tag on about
                              30% of reads and narrow writes and a supersede
                              on about 30% of 64-bit writes. 2,055 cycles,
                              1,233 reads, 1,226 with every byte known.
============================= ===============================================

It runs as an ``[[extra_bench]]`` of ``signoff/mme_bank.toml``, so that
sign-off counts it for coverage and mutants. ``signoff run
signoff/mme_bank.toml --only coverage,mutants --out build/signoff_mut_bank``
gives 30 of 30 and 20 of 20, with 100% of the bank's lines (81) and
branches (29). Both mutants fail ``test=forward`` in its first
forward-tagged read of their sub-bank (``ret0 fed6b0927c5e3800, expected
01294f6d835cc7e5`` in sub-bank 0). Both runs pass on the RTL, and both
fail on hand-made copies of the RTL with either mutant. Sign-off does not
count an extra bench at a release, where the top's runs alone give 30 of 30
and 18 of 20, within the bars of 85% and 70%.

The sequencer partition's draw, run through the top with the six runs that
the sequencer's design description lists (``test=workload``, ``hazards``,
``backpressure``, ``core_reset``, ``axi_reset`` and ``axi``), gave the first
three rows below on the RTL that stopped at the wrap. The stop at the end of
the pass being issued moved the draw, and the last two rows are on that RTL,
before and after the sequencer's own bench (described below):

============================= ============= ============= =================
Mutants of ``mme_seq``        All modules   Control       Survivors
============================= ============= ============= =================
Before the cases below        26 of 30      18 of 20      6
With the LENGTH and queue     28 of 30      18 of 20      4
cases
With the BUSY and reset       28 of 30      20 of 20      2
cases
Stop decided at issue         29 of 30      20 of 20      1
With the sequencer's own      30 of 30      20 of 20      0
bench
============================= ============= ============= =================

The last two rows are ``signoff run signoff/mme_seq.toml -j 4 --only
mutants --out build/so_seq_mut`` and, with the bench added, ``signoff run
signoff/mme_seq.toml -j 4 --only coverage,mutants --out build/so_seq_mut2``,
which also covers 100% of the sequencer's lines (429) and branches (180).
The top's draw on the same RTL (``signoff run signoff/mme_top.toml -j 4
--only design,bench,coverage,mutants --out build/so_top_mut``) gives 30 of
30 and 20 of 20, with six more proved equivalent and one set aside, and
coverage of 100% of lines (681) and branches (292).

A sequencer's LENGTH register that also takes PROGRAM and DESC writes
(``ld_target == TARGET_LENGTH`` stuck at 1) went unseen because every run
wrote LENGTH after its last load. ``test=axi`` now writes a descriptor
byte and a program entry of 7 after LENGTH and then runs 23 operations,
and the mutant fails on the ninth (``read beat of operations 8/-1``).
LENGTH reads cannot show it, because the top answers them from its own
copy in ``mme_control``.

An operand queue that writes the upper operand of the beat register into
entry 12 in every cycle in which the write pointer is 11
(``accept && beat_valid[1]`` stuck at 1) needs a queue of 19 or 20 whose
entry 12 is still waiting. ``test=backpressure`` reached that state only
after its last stop, and the run ended before those operands issued. It now
stops and starts a program of 47 twenty times with the queue filled while
stopped, so that every entry in turn waits beside the write pointer, and
the mutant fails on the first restart (``read beat of operations
4032/4033``).

A BUSY without its pending term (``group_total > issue_count`` stuck at 0 in
``u_fetch.busy``, number 93) falls once the fetch stops at the wrap, while
fetched operations still wait to issue, and the top then takes PROGRAM, DESC
and LENGTH writes. In the sequencer's runs every stop drained before the
next STATUS read or load, and ``test=programs``, which holds a stopped pass,
is not among them and reads no STATUS while it holds one. ``test=backpressure``
now ends with a stop of its program of 47 whose last six operands are held
back. Once the fetch has stopped, STATUS must read BUSY 1 and a LENGTH
write must answer SLVERR, and the mutant fails on both (``AXI read 0004:
data 00000000, expected 00000001``).

A LENGTH register that loads whenever the load port's target is LENGTH
(``start & ld_write`` stuck at 1 in ``u_load.length``, number 90) needs no
request. The top keeps its load fields after an access, so after a LENGTH
write and a core reset the sequencer takes the old value again in the first
cycle after the reset, while the specification gives LENGTH its reset value
of 1,024. Every run wrote LENGTH before each start. ``test=core_reset`` now
loads a program of 1,024 entries, runs it with a LENGTH of 37, resets the
core while stopped and sets RUN without a LENGTH write, and the pass must
have 1,024 operations. The mutant wraps after entry 36, and the read beat
of operation 37 differs from the model (``read beat of operations 37/-1``).
The run takes 17,092 cycles instead of 4,016.

The survivor of the stop at issue is the one that the RTL before it also
left in the fetch unit (``group_select`` of slot 1 from head entry 1 stuck
at 0, number 1 of the draw). Slot 1 takes head entry 1 only in a wrap whose
group holds no program entry, that is with 0 entries remaining. The
remaining count starts at LENGTH, falls only while it is above the group's
word count, and restarts at LENGTH minus the restart pointer, which is at
least 1 for every LENGTH from 1 to 1,024. It reaches 0 only when LENGTH
changes in the cycle before a wrap, because the restart pointer then comes
from the new LENGTH and the restarted count from the old one. The top
passes a LENGTH write to the sequencer only while the engine is stopped,
with RUN set at least one AXI access later, so no run of the top shows it.
The other survivor of the earlier RTL (``fetch_read & stop`` stuck at 0 in
the fall of ``u_fetch.busy``) went with BUSY's pending term, since BUSY is
now the fetch's running flag.

The sequencer's own bench (``tb/mme_seq_tb.sv``, top ``mme_seq_tb``) drives
the pins of ``mme_seq``, with the RTL of the four bank partitions around it,
connected as in ``mme_top`` with the returns ORed by side. It steps the
reference model with the sequencer's pins in every cycle, with hold and the
core reset one cycle later for the pin registers, and a LENGTH write from
the edge after its request reaches the pin register. In every cycle it
checks ``op_ready``, ``trc_issue``, ``busy`` and the read beat against the
model, and every launch register: which side and bank each lane is valid
for, the kind, tags, sub-bank and row, and for a write the byte lane, width
and data. A load read must return the model's entry, descriptor or LENGTH.

The specification gives no time at which a LENGTH write that the top would
refuse takes effect, so ``test=length`` keeps to cases where that time does
not matter. Its program's entries 0 to 2 are equal, and LENGTH goes from 1
to 2 and back while the engine runs. With L of 1 or 2 every group reaches
entry L-1 and is filled to four entries from the head register, so every
group is the same for any such time, and the model's groups serve. A trial
ends at L = 1, where every operation ends a pass, so its stop is known as
well. Other values are not tested. A probe of the same trials with LENGTH
going from 2 to 3 found 14 groups whose slot 3 had no source, so that an
all-zero entry was fetched in its place. The sequencer therefore needs
LENGTH unchanged from the cycle before a start until the stop, which the
top ensures.

============================= ===============================================
Run                           Covers
============================= ===============================================
``test=length``               24 trials over four equal-entry programs (a
                              read, a narrow write, a 64-bit write and a
                              read of another memory). A LENGTH write of 2
                              is requested 12 to 19 cycles after RUN is set,
                              a write of 1 nine to eleven cycles later, and
                              RUN is cleared 40 cycles after that.
                              Operands have gaps in a quarter of the trials.
                              2,564 cycles, 3,099 operations.
``test=random`` (seed 1)      14 rounds of random descriptors and programs
                              of 1 to 100 entries, and one of 1,024, loaded
                              while stopped and read back, each run for 60
                              to 359 cycles (700 for 1,024 entries) with
                              random operand gaps, one-operand beats and
                              ``rd_ready``, and hold raised for three cycles
                              in some rounds. RUN is then cleared, and in
                              some rounds set again one to four cycles
                              later. 13,527 cycles, 6,013 operations.
============================= ===============================================

It runs as an ``[[extra_bench]]`` of ``signoff/mme_seq.toml``, so that
sign-off counts it for coverage and mutants. The mutant fails
``test=length`` in its second trial, in the group after a LENGTH change
seen in the cycle of a wrap (``launch side 0 lane 1: write 0 fwd 0 sup 0 sub
7 row 14, expected 1 0 0 7 70``). A probe in a copy of the bench, which
reads the fetch's remaining count, found 11 fetch reads with 0 entries
remaining in ``test=length``, in 11 of its 24 trials, and none in
``test=random``. Both runs pass on the RTL. On a hand-made copy of the RTL
with the mutant, ``test=length`` fails and ``test=random`` passes. Sign-off
does not count an extra bench at a release, where the top's runs alone give
29 of 30 and 20 of 20.

Read-sharing revision
---------------------

The read-sharing revision's model, bench and case files are patches that
``make eco-tree`` applies after the sequencer's RTL patch, in the copy of the
tree in ``build/eco``. The base revision's files stay as they are.

The model lets IR1 issue beside IR0 when both are reads of one 13-bit word
address and every other condition of rule 2 holds (*Design-memory engine
specification*, section Read-sharing revision). Such a shared read carries no
tag, takes its own read-return queue entry, and is extracted from the same
word with its own lane and width. A pair that shares is not counted as a pair
stall. The top-level bench counts a pair as shared when the model's IR0 and
IR1 read one word and both issue in one cycle, and prints ``shared reads`` at
the end of every run. The sequencer's own bench expects lane 1's valid bits
low on both sides for such a pair and ignores lane 1's other fields then. It
ends ``test=random`` with 200 cycles of reads of one word through two
memories of one base, which must give at least 50 shared reads.

Sign-off allows twelve runs, so the cases run inside ``test=hazards``. You can
run them alone with ``+test=sharing``. The directed cases are judged like the
counterexamples, by the issue cycle, lane, tag and waits of every operation
and by reads on the link 7 cycles after issue.

================================ ============================================
Case                             Intended outcome
================================ ============================================
1: two 64-bit reads of one word  Both issue in cycle 0, on lanes 0 and 1
2: three pairs of reads of one   Each pair shares. The pairs are 32 bits at
word through two memories        lane 4 with 8 bits at lane 3, 16 bits at
                                 lane 7 with 64 bits, and 32 bits at lane 6
                                 with the four-slice memory of another base
3 and 4: reads in one sub-bank,  The second read waits one cycle
rows that differ in one bit,
each of the eight bits
5: reads in one row, sub-banks   Both issue together
that differ in one bit, each of
the five bits
6: one word, read then write,    The second waits one cycle
and write then read
7: read, narrow write and read   The write and the second read each wait one
of one word                      cycle, and the second read takes the forward
                                 tag beside a read of another sub-bank
8: two reads of a sub-bank held  Both wait on the busy sub-bank and share in
by a read-modify-write           cycle 3
9: narrow write in cycle 0, two  They share. IR0 carries the forward tag and
reads of its word in cycle 1     the shared read none.
10: 64-bit write in cycle 0, two They share, with no tag
reads of its word in cycle 1
11: four reads of one word       The first issues beside a read of another
                                 sub-bank, the next two share, and the last
                                 issues beside another read
12: the pass's last beat, two    They share, and the stop lands after entry
reads of one word, RUN clear     L-1 on lane 1
Read-return queue, ``rd_ready``  Nineteen reads fill the output buffer and 15
held low                         queue entries. Of three reads of one word
                                 the first issues alone into the last entry,
                                 and the other two wait on the full queue and
                                 share in cycle 7, two cycles after
                                 ``rd_ready`` rises.
Wrap: a program of three reads   Every operation but the last of a run issues
of one word, started eight times beside its neighbour, across the wraps. The
and cleared after 40 to 75       stops must include entry L-1 alone on lane 0
cycles while operands keep       with entry 0 of the next pass in IR1, and
coming                           entry L-1 shared on lane 1.
================================ ============================================

``signoff run signoff/mme_top.toml -j 2 --only design,bench,coverage`` in
the revision's tree passes all twelve runs, with 100% of lines (681) and
branches (296). The same command on the base tree gives the base figures.
The workload keeps neighbouring operations in different sub-banks, so it
shares nothing and its figures are the same in both revisions.

In a tree that ``make eco-tree`` builds, the twelve runs and
``+test=sharing`` pass as single Verilator runs of that tree's bench, which
read the tree's own case files (``+cases``). ``test=reset_access`` and
``test=reset_write`` give the same classes and figures as in the base
revision.

================================ ================ ===========================
Figure                           Base revision    Read-sharing revision
================================ ================ ===========================
``peak_ops_per_kcycle``          2,000            2,000
``read_latency_cycles``          7                7
Shared reads, workload           none             0
Shared reads, other runs         none             ``hazards`` 521,
                                                  ``backpressure`` 52,
                                                  ``programs`` 14, ``random``
                                                  seed 2 9, ``core_reset`` 2
``test=hazards`` cycles          6,602            10,478
================================ ================ ===========================

``+test=sharing`` was also run under Icarus Verilog with the error limit
raised, so that every case is judged. On the base RTL with the revision's
model, ``trc_issue`` and the read beats differ in cases 1, 2 and 8 to 12,
the queue case and all eight wrap rounds (first ``trc_issue 01, model 11
(operation 2, pre-issue queue 0)``). On the revision's RTL with the base
model the same cases differ (``trc_issue 11, model 01``). On the base RTL and
model no port differs, and the expectations of the same cases miss
(``sharing case 1: operation 3 in cycle 1 lane 0 ... intended cycle 0 lane
1``), with 24 to 40 operations of each wrap round issued alone. Cases 3 to 7
have the same outcome in both revisions and pass in all three. With the
bench's own error limit, ``test=sharing`` and ``test=hazards`` fail in all
three. A copy of the revision's RTL that leaves lane 1's valid bits set for
a shared read passes ``test=sharing`` under Icarus Verilog, because the bank returns the same
word on lane 1, and fails the sequencer's ``test=random`` (``launch side 1
lane 1: valid 01, expected 00``).

The revision's timing moved the stops of ``test=backpressure``, and the
operand queue mutant described above (``accept && beat_valid[1]`` stuck at
1, which writes entry 12 in every cycle in which the write pointer is 11)
survived the sequencer's draw. ``test=backpressure`` now ends with 20
restarts of a program of seven that writes two words and reads them back.
The clear follows each start at once, so each restart runs exactly one pass,
and the queue fills again while stopped. The two oldest operands of every
restart are the writes' data, and 20 passes of seven move them through every
entry of the queue. The run takes 7,968 cycles instead of 6,956.

================================ ============= ============= ================
Mutants of the revision          All modules   Control       Survivors
================================ ============= ============= ================
Sequencer, before the restarts   29 of 30      20 of 20      1 (the queue
                                                             mutant)
Sequencer, with them             30 of 30      20 of 20      0
Top                              30 of 30      20 of 20      0
================================ ============= ============= ================

The sequencer's rows are ``signoff run signoff/mme_seq.toml -j 2 --only
mutants`` in the revision's tree, and the queue mutant fails
``test=backpressure``. The top's row is ``signoff run signoff/mme_top.toml
-j 2 --only mutants``, with three more proved equivalent and one set aside.
Six of the top's mutants lie in the revision's new logic, and all are
caught, among them a word compare of the pre-issue flags stuck at 1, which
fails ``test=hazards``. An earlier run of the top's draw left one survivor
that this run proved equivalent: bit 0 of the slot number inverted in the
fetch queue's write (``slot < 32'(group_size_q)`` for slot 1 read as slot
0). It differs only for a group of one entry, and a group holds four entries
at a wrap and three or four otherwise, so no input can show it. In run s2
the read-sharing top's sign-off drew it again, and there it survived
without a proof (30 of 30 and 19 of 20); it is listed as a survivor.

Models
------

``make model`` checks two Murphi models with rumur (about 2,000,000 states
and four minutes in all):

- The pipeline model issues up to two operations per cycle into two
  sub-banks of two rows, with the scoreboard, the write record, the write
  buffer and the bank stages cycle by cycle. It checks one access per
  sub-bank per slot, that every read returns the last earlier write, order,
  and that IR0 never waits more than two cycles.
- The message model follows lane messages, return words and write-backs
  through the channel and bank stages into the read-return queue, and
  reports any message that its state does not expect.

Each model is run again with a rule broken (no forward tag, no supersede, no
scoreboard, a return expected a cycle early, a tag on any write) and must
fail. To finish within five minutes, the models leave out fetch, decode, the
operand queue, byte extraction and the emulation-cycle wrap, give one
sub-bank a single row, carry data on one word only, and use a two-entry
read-return queue in the message model.

Four-state check
----------------

``make xcheck`` runs the short bench test under Icarus Verilog, which keeps
X. It fails if any control output (``op_ready``, ``rd_valid``,
``trc_issue``, the AXI valids, readys and responses) is unknown after reset.
It was seen to fail on a copy of the RTL whose read-output registers had no
reset.

Checks on the layout
--------------------

Sign-off's gate-level simulation and equivalence have run on every level's
routed netlist (runs r15, r19 and the top's ECO variants of run r20), and the
scan shift simulation (``make scan``) flushes a pattern through every chain
of the routed top with its partitions (8 chains, 9,182 registers).

Flat timing (``make flat-timing``) and the ECO rounds read the kit's
sequential Liberty through run-time copies whose clock gates pass the clock
whatever their enables (``flow/scripts/ungated_liberty.tcl``), as sign-off
times them. The copy stops on a Liberty file without such a clock gate; it
was seen to do so on the kit's AO library. Before the copies, flat timing
read +6.1 ps of shift-mode hold at FF on the top's variant eco4, where
sign-off read -14.1 ps; with them it reads -15.8 ps.

The ECO's port clearance (``flow/scripts/eco_ports.tcl``) stops where it
finds no free track for a port; it was seen to do so on the routed top with
a clearance of 100 mm. The no-route slew round (``flow/scripts/eco_vt.tcl``)
stops where a pin's driver has no SLVT twin or a pin stays over the limit;
it was seen to stop on the top's variant eco6 with the slew limit lowered
to 100 ps, where a pin's driver was the sequencer partition.

The read-sharing sequencer keeps the base revision's power grid. Sign-off's
frozen check compares a layer's wires, vias and fill together, and the
sequencer's grid shares its layers with the signal wires that the ECO routes
again, so ``make eco-grid-frozen`` (``scripts/grid_frozen.tcl``) compares
only the supply nets: every special wire and via, by layer or via, box and
shape kind, and the supply ports. It fails where a database has no supply
net or a supply net has no special wire. ``make eco-grid-frozen-fault``
moves one M5 strap of VDD by a track in a copy of the revision's database
(``tests/faults/grid_moved_strap.tcl``) and must see the check fail; it was
seen to fail so on the ECO's placed database before routing (``VDD 16045
shapes in the base, 16045 checked, 1 lost and 1 added``).

With area recovery, the read-sharing stage's final step swaps the drivers
of signal pins over a slew bar for their SLVT twins and then checks hold in
a fast-corner session (``flow/scripts/data_slew_query.tcl``), which stops
the stage on a hold miss. ``make eco-data-slew-fault`` runs that session on
the routed revision with 200 ps of hold uncertainty added and must see it
stop with the check's message. It was seen to stop so on run u5's routed
sequencer (``hold at -182.2 ps``); its first form, with 0.2 read as
picoseconds, left hold at +17.6 ps and was corrected.

``make handoff`` checks the Liberty views of every level at every corner
(``scripts/liberty_arcs.py``): it lists the signal pins that no timing arc
touches and fails on any that is not one of the unread offset bits that the
interface description names (``op_data[31:13]``, ``op_data[127:109]`` and
bits [1:0] of either AXI4-Lite address), and on a view that is missing or
cannot be parsed. In run v1 it was seen to fail on the top's views written
as release 1.0 wrote them (``VIEW_GATED_CLOCKS`` empty), from the top's
placed database: 154 of 479 pins without an arc, as in the hand-off of
release 1.0, of which 112 are not unread bits (every AXI4-Lite port but the
four unread address bits, ``axi_rst_n`` and ``scan_out[4]``). With
``axi_clk`` removed, the same database's views at all three corners left
only the 42 unread bits, and the bank's and the sequencer's placed views
passed (0 of 308 and 38 of 1,037 pins without an arc, the 38 all unread).
Views written from the top's floorplan also lack arcs on the eight
``scan_out`` bits, because the chains are stitched at placement; hand-off
views come from the routed top.

``make sram-rails`` (``scripts/sram_rail_vias.tcl``) fails where an SRAM
supply rail has no via to M5, or a level has no SRAM; it was seen to fail on
run v1's bank before its grid stage (880 rails without a via).

The top's floorplan check (``scripts/check_floorplan.tcl``) holds the top
to the outline and channel widths that the plan derives. It was seen to
fail on release 1.1's routed top (run r25): die 384.48 x 192.24 um against
375.84 x 187.92 um, and 9 of 11 channels off their width, the west edge
channel at 11.664 um against 4.32 um among them; and on trial f7's placement
at c = 4.32 um of the record *Top on the smaller outline* (outline and 7
channels off). It passes on run d1's routed top.

``flow/scripts/channel_cuts.tcl`` counts the nets across the cut below
each north bank against the upright tracks of the channel beside the
sequencer and fails over 100%, or when a net has a pin that is not placed
yet. It was seen to fail on trial f1 (504 nets on 464 tracks, 108.6%) and
on trial q1 (443 nets on 337 tracks, 131.6%; both counted with the
script's first form, which also counted nets that pass the west edge
channel, and 402 nets, 119.4%, on q1 with the present form), and to stop
on the top's floorplan database, whose ports and cells are not placed.

``make congestion`` (``scripts/congestion_map.tcl`` and
``scripts/congestion_channels.py``) fails when a gcell of a channel is over
100% on any layer, or a table or channel is missing. It was seen to fail on
trial q1's placement (722 gcells of M5 over in the channel west of the
sequencer) and on trial f3's placement (665 gcells of M5 in the channel
east of it), and to pass on release 1.1's placed top and on run d1's
global route.

``make bump-sources`` writes the pad map into both tops' sign-off files
and then runs ``make bump-compare``, which fails unless both files hold
the same pads and every source point lies on the die. It was seen to fail
with the new pad map written into the base top's file only, as the target
wrote it before (53 and 52 pads against release 1.1's 60 and 60, 225 pads
differing, 15 of the old pads with points off the new die).

Run s2 ran the read-sharing revision's checks on run r23's build:
sign-off's gate-level simulation passed 12 of 12 runs on the patched
sequencer's routed netlist and 24 of 24 on the read-sharing top, and its
equivalence (against the resynthesized patched RTL) and RTL checks passed
at both levels. The scan shift simulation flushed every chain of the
patched sequencer (4) and of the read-sharing top with its partitions (8
chains, 9,202 registers), and the four-state check passed on the patched
RTL, model and bench.

Not yet run
-----------

The release run of 2.0: both revisions on the smaller outline from one
clean checkout with ``signoff run --release`` on every level, the
partitions built again. Run d1 built only the two tops, on release run
r25's partition files.
