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
  unchanged.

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
============================= ===============================================

Results of the landing that these figures come from (commit ``1112036``):
all nine runs pass, 2,000 operations per 1,000 cycles, read latency 7
cycles, 100% of lines (656) and branches (284) covered.

Mutants
-------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic. The bench catches 29 of 30 and 20 of 20. The survivor is a
lost reset of the fetch unit's start detector (``run_last_q``). It cannot be
seen at the ports under legal inputs: the detector takes its reset at the
same edge as CTRL.RUN, and RUN is already 0 in the last reset cycle of any
reset at least two cycles long, which the specification requires. A
one-cycle reset does show it, as expected.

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
