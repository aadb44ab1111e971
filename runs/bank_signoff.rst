First whole sign-off of the bank
================================

Run r7 rebuilt the bank from its placement of run r6 (commit c0327ac) with
two changes to the clock tree and the repair margins, routed it on four
threads and ran the whole ``signoff run signoff/mme_bank.toml``. Every
physical check passed. The run failed only on the gate-level simulation, on
the pending rows that the fixes had made stale, and on the missing record row.

Clock-pin slew
--------------

Run r6 failed sign-off's clock slew at TT on 68 of 1,105 pins
(93.9 ps against 60). Reading the TT parasitics showed four leaf nets, each
driven by a BUFx12 with 20 to 23 registers and one SRAM clock pin. The
SRAM's clock pin alone loads a net with about 50 fF, as much as fifty
registers:

.. code-block:: text

   clknet_leaf_16_clk_regs  fanout 22  BUFx12  slew at driver 73.1 ps
    Pin capacitance: 57.06-59.53
    Wire capacitance: 14.60-14.60

The tree-completion hook now gives each SRAM clock pin a BUFx16f of its own,
driven from the net above the nearest register leaf, so the SRAM sees as many
stages as the registers and no register shares its leaf.

Data slew
---------

The three pins over 320 ps in run r6 sat on one net: a scan hop of 62 um from
``buffer_row[37]`` (SDFHx1) to a lockup latch, 331 ps after routing although
repair had aimed at 80% of the limit. Repair now aims at 70%
(``SLEW_MARGIN = 30``).

Results
-------

=========================== ================ ================
Figure                      Run r6           Run r7
=========================== ================ ================
Setup, func SS              +25.2 ps         +29.7 ps
Hold, func FF               +8.1 ps          +10.4 ps
Clock slew at TT            93.9 ps (fail)   45.4 ps
Data slew over 320 ps       3 pins           none
Clock arrival at SS         359 ps           364 ps
Clock skew                  70 ps            83 ps
Port-register skew          19.7 ps          20.7 ps
Router markers              0                0
DRC (judged rules)          not run          0
LVS                         not run          pass
IR drop                     not run          0.45% (3.2 mV)
Power (workload, TT)        not run          54.0 mW, 52.4 in the SRAMs
Utilization                 56.6%            56.6%
=========================== ================ ================

Detailed routing converged in four passes (3,361, 332, 4 and 0 markers) in
about 25 minutes, against 50 for run r6.

What failed
-----------

- ``gatesim``: every run stops at cycle 1 with "AXI read data with no read
  open". Sign-off starts the gate-level runs from random register values, and
  the bench's AXI port monitor judges ``s_axi_rvalid`` before the AXI reset
  has reached the slave. The RTL runs start from zero and pass.
- Four mutants survive in the bank (a supersede hit bit, a write-buffer data
  bit and the merge-select condition); they need sharper tests.
- ``record``: ``runs/signoff.csv`` has no row yet.
- The pending rows for slew, clock slew, LVS and DRC named misses that this
  run no longer has, so sign-off failed them until they were removed.
