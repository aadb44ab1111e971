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
                              directed cases, then same-sub-bank pairs, RMW
                              followed by a read, narrow write or 64-bit
                              write at ages 1 to 3, an RMW that clears a
                              byte, a new operation entering IR1 behind a
                              busy sub-bank
``test=backpressure``         ``rd_ready`` toggling, single-cycle drops and
                              long stalls; a full read-return queue; operand
                              starvation
``test=core_reset``           Core reset while running and while stopped,
                              transfers offered around assertion and release,
                              restart without reloading the program
``test=axi_reset``            AXI reset while running; the streams keep
                              running
``test=axi``                  Register map, strobes, LENGTH range, SLVERR
                              while not stopped, DECERR, write and read
                              pending together, descriptor read-back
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
                              later passes queued; a new program loaded and
                              started while its operands wait in the queue.
                              Then the end-of-cycle flag: a read followed by
                              20 writes, the same with bit 10 also on four
                              writes, and a program of writes only, which
                              must send no read beat.
``test=reset_access``         Core reset swept over 12 cycles around a
                              PROGRAM write, then a PROGRAM read, while
                              stopped. Each access must be answered OKAY at
                              the time that the interface gives for it
                              (executed as the readys fall, executed before,
                              held through the reset, or accepted after it),
                              and the entry is read back after the reset. An
                              answer missing for 300 cycles fails the run.
============================= ===============================================

The bench follows the core reset timing of the interface, with the first
reset edge 12 cycles after ``rst_n`` is sampled low. It checks every output
from cycle 13, because the outputs are unknown until that edge.

Results on the current sources, from ``signoff run --only
design,bench,coverage``: all twelve runs pass, in 1.3 s of simulation
together. The workload gives 2,000 operations per 1,000 cycles and a read
latency of 7 cycles. Coverage is 100% of lines (658) and branches (284).

============================= ===============================================
Run                           Figures
============================= ===============================================
``test=dependent``            40 passes with 46 beats of one operand. The
                              counter chain is intact.
``test=programs``             RUN is cleared after 5 operations with 15
                              operands queued. The program of eight stops
                              after 40 operations, at the wrap of the pass
                              that the fetch had reached, and operation 0 of
                              the new program takes operand 40, with 20
                              operands queued at the start. Every read of
                              both flag programs carries the flag, and the
                              program of writes only sends no read beat.
``test=reset_access``         For writes and for reads alike, 2 accesses
                              executed as the readys fell, 3 before, 2 were
                              held through the reset and 5 accepted after it.
``test=backpressure``         149 beats of one operand
``test=random``               468 and 388 beats of one operand
============================= ===============================================

Note that a stop takes effect at the fetch's wrap, and the fetch runs ahead
of issue. With a short program the engine therefore completes several passes
after the one that was issuing when RUN was cleared, and the cluster must
supply their operands.

The RTL before one-operand beats and the longer core reset fails
``test=dependent`` at the first beat of one operand (``trc_issue 11, model
01``), because it takes every beat as two operands. It fails
``test=reset_access`` because it answers every access that executed before
the readys fell 6 to 10 cycles late, after the reset, although no access went
without an answer. These runs used the earlier reset timing in the bench.

Mutants
-------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic. On the current sources the bench catches 30 of 30 and 20 of
20. Six more were proved to change no output, and one, which changes only a
bank's idle SRAM pins, was set aside by sign-off's rule. The survivor of the
RTL before one-operand beats, a lost reset of the fetch unit's start
detector (``run_last_q``), went with that register.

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

Not yet run
-----------

Gate-level simulation of the synthesized and final netlists, equivalence,
the scan shift simulation and the change-order revision's tests.
