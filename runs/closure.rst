Closure of the sequencer and the top
====================================

Runs r19 and r20 closed the misses that run r17 (the sequencer) and run
r18 (the top, ECO variant eco3) had left. Both started from the routed
databases of those runs; nothing before the final stage was rebuilt.

Sequencer (run r19)
-------------------

In run r17 one clock pin, ``u_rdq/has_word_q[6]``, read 61.9 ps of slew at
TT against 60. It sits 30 um from its leaf buffer ``clkbuf_leaf_37_clk_regs``
(a BUFx12 with 21 sinks), and the slew is mostly the wire's. The final
stage's hook ``flow/scripts/clock_leaf_vt.tcl`` now swaps that buffer for
its SLVT twin, which has the same outline and pins and changes no wire
(``CLOCK_LEAF_SLVT`` in the sequencer's configuration, commit 1637262).
Before the change, an OpenSTA session on the routed database with
sign-off's extraction at TT read 61.85 ps at the pin, 59.54 ps with the
LVT twin and 58.30 ps with the SLVT twin. ``make flow-mme_seq-refinish``
reran the final stage, then ``make flow-mme_seq-abstract`` wrote the
views, one corner a session.

``signoff run signoff/mme_seq.toml --record``: **SIGNOFF PASS** (27
checks), recorded in ``signoff.csv``. Clock slew 58.3 ps at TT, setup
+4.6 ps at SS, hold +10.8 ps at FF, IR drop 0.67%, clock latency 341 ps,
skew 85 ps, port-register skew 38 ps, utilization 56.9%, power 24.2 mW.
The DRC deck ran on 36 of the die's 114 windows. A later commit moved the
hook's twin check into ``flow/scripts/slvt_twin.tcl``, shared with the
top's ECO; it makes the same swap.

Top (run r20)
-------------

Four ECO variants, each from the one before, starting at run r18's base:

========= ========== ================================================= ==========================
Variant   Commit     Change                                            Sign-off
========= ========== ================================================= ==========================
eco4      598b1b2    write the routed result before extraction;        shift hold -14.1 ps at FF
          (from      constraints read after the parasitics;            (51 endpoints); one pin
          base)      sign-off's extraction of base as the rounds'      at 336.6 ps of slew; the
                     parasitics                                        M4 marker at scan_in[5];
                                                                       DRC, LVS, levels pass
eco5      7d44ab8's  gated clocks timed as sign-off times them         slack, electrical and
          ECO                                                          clocks pass; the M4
                                                                       marker stays
eco6      7d44ab8    five south ports moved clear of bank u_bank2;     routing, slack and clocks
                     route from scratch                                pass; one new pin at
                                                                       340.3 ps of slew
eco7      e7e7b04    SLVT twin for that pin's driver, no new wire      **SIGNOFF PASS**
========= ========== ================================================= ==========================

The cause of eco3's routing errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's routing check of eco3 found 2,407 minimum-area errors on M2
where its router had counted one marker, and its nets held none of the
router's patches (the RECT shapes that meet minimum area): the DEF of
eco3's ``6_1_fill.odb`` has no RECT in its NETS section, the base
variant's 4,005. Loading the base variant's ``6_final.odb`` in OpenROAD
and counting the patches after each of the ECO's last steps gave:

.. code-block:: text

   before: 4005
   [INFO DPL-0001] Placed 0 filler instances.
   after fill: 4005
   after connect: 4005
   after extract: 0

``extract_parasitics`` rewrites the wires in memory, and the ECO wrote its
database after its own extraction. The round now writes first. Variant
eco4's database keeps 4,027 patches, and its sign-off finds only the M4
marker that the base variant has too.

Gated clocks
~~~~~~~~~~~~

In eco4 the shift round had read +5.7 ps of hold where sign-off found
-14.1 ps on 51 AXI registers. The kit's ICG cells pass the clock only
"when" ENA or SE is high, and shift mode holds the test enable at 1, so
OpenSTA passed no rising edge through any clock gate: the AXI registers
behind ``u_axi_gate`` were untimed, and the port budgets took another
reference register (``scan_lockup_4_0``, where sign-off took
``u_control/load_rdata[20]``). The rounds and flat timing now read
run-time copies of the sequential Liberty without that condition
(``flow/scripts/ungated_liberty.tcl``). Variant eco5's shift round then
read sign-off's figures exactly:

.. code-block:: text

   ECO fast before: setup WNS 1081.9 ps, TNS 0.0 ps, 0 endpoints; hold WNS -14.1 ps, TNS -218.2 ps, 51 endpoints; 0 slew, 0 capacitance violations
   ECO: 140 nets changed
   ECO fast after: setup WNS 1081.9 ps, TNS 0.0 ps, 0 endpoints; hold WNS 11.4 ps, TNS 0.0 ps, 0 endpoints; 0 slew, 0 capacitance violations

Ports and the last slew pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The south ports' region begins at bank u_bank2's east side, and
``scan_in[5]`` stood 48 nm from it; its M4 wire kept the one spacing
marker through every route. ``ECO_PORT_CLEARANCE = 0.5`` moved
``scan_in[5]``, ``scan_in[7]``, ``scan_out[3]``, ``scan_out[5]`` and
``scan_out[6]`` by 1.25 to 1.54 um to free tracks, and eco6's route ended
at 0 markers.

That route from scratch moved one more long net over the slew limit:
``load_wstrb[1]``, from the AXI block at the west edge to the sequencer's
``ld_wstrb[1]`` (160 um, 40.9 fF), read 340.3 ps at its INVx2 driver. The
no-route round ``make flow-mme_top-eco-vt`` (``flow/scripts/eco_vt.tcl``)
swapped the driver for its SLVT twin, which read 234.9 ps. On eco4 the same
kind of swap had not sufficed for the pin that the ECO then mended with a
buffer (336.6 to 324.9 ps at the far end of a 128 um net); there the ECO
round did it.

Commands, from run r18's base. Each round's parasitics are sign-off's
extraction of its source variant: for base, from run r18's partial sign-off
of it (``build/signoff_top_base``), for eco4 from its whole sign-off, and
for eco5 and eco6 from runs of only the checks named here; ``--only
parasitics`` gives them in half a minute.

.. code-block:: text

   make flow-mme_top-eco ECO_VARIANT=eco4 FLOW_CORES=8 ECO_PARASITICS=$PWD/build/signoff_top_base/parasitics/SS.spef
   signoff run signoff/mme_top.toml -D variant=eco4 -j 8
   make flow-mme_top-eco ECO_FROM=eco4 ECO_VARIANT=eco5 FLOW_CORES=8 ECO_PARASITICS=<eco4's parasitics/SS.spef>
   signoff run signoff/mme_top.toml -D variant=eco5 --only parasitics --out build/signoff_top_eco5_par
   make flow-mme_top-eco ECO_FROM=eco5 ECO_VARIANT=eco6 FLOW_CORES=8 ECO_PARASITICS=$PWD/build/signoff_top_eco5_par/parasitics/SS.spef
   signoff run signoff/mme_top.toml -D variant=eco6 -j 8 --only slack,electrical,clocks,routing --out build/signoff_top_eco6_t
   make flow-mme_top-eco-vt ECO_FROM=eco6 ECO_VARIANT=eco7 FLOW_CORES=8 ECO_PARASITICS=$PWD/build/signoff_top_eco6_t/parasitics/SS.spef
   signoff run signoff/mme_top.toml -D variant=eco7 -j 8 --record

Each ECO with routing took about 35 minutes on 8 threads (its detailed
route 16 to 24), the no-route round 20 seconds and its final report and
GDS about 5 minutes.

Sign-off of eco7
~~~~~~~~~~~~~~~~

``signoff run signoff/mme_top.toml -D variant=eco7 -j 8 --record`` at
commit e7e7b04: **SIGNOFF PASS** (29 checks), recorded in ``signoff.csv``.
The levels check read the bank's run r15 and the sequencer's run r19, both
SIGNOFF PASS on the same GDS and RTL.

============================== =============================================
Check                          Result
============================== =============================================
slack                          setup +3.7 ps at SS (port rd_ready into the
                               sequencer; 0.0 ps where a lockup latch
                               borrows); hold +28.7, +19.0 and +15.4 ps at
                               SS, TT and FF, alike in both modes
clocks                         clock slew 47.5 ps at TT; port-register skew
                               55.3 ps (limit 55.55); latency 784 ps, skew
                               299 ps over the top's own registers
electrical                     pass
ir                             1.93% on VDD, 1.73% on VSS (limit 2.25)
routing                        pass, no rule broken
drc                            pass on 156 of the die's 780 windows; the
                               whole run took 38 minutes
lvs, equiv, rtl, gatesim,      pass
bench, coverage, mutants,
power, crossings, levels
============================== =============================================

The project's own checks on eco7:

- IR drop summed with the worst partition (``scripts/ir_sum.py``): VDD
  2.56%, VSS 2.40%, against 3%.
- SLVT share (``scripts/slvt_share.tcl``): 17 of 2,614 cells, 0.7%; the
  sequencer 43 of 31,883, 0.1%.
- Scan shift simulation (``scripts/scan_shift.sh`` on eco7 with the
  partitions' final netlists): all eight chains pass.
- Flat timing (``scripts/flat_timing.sh``): func SS setup -15.8 ps on one
  path, the core reset from ``u_reset/delay_n[8]`` into ``u_bank1/reset_n``
  through the bank's own input hold buffer, and hold -13.0 ps on the port
  rd_ready into ``u_seq/u_rdq/rd_valid``, whose flat port budget counts
  from a register inside the sequencer; shift SS hold -10.2 ps on two
  such input paths into the sequencer; func FF and shift FF pass. The
  routed hops meet setup at SS with +324.5 ps (broadcast) and +481.2 ps
  (return). These stay in the pending list. Flat timing now sets the
  functional exception to the partitions' scan inputs through those pins,
  which removed the -208 ps of latch-to-bank scan paths that eco3 showed.

The chain as one target
~~~~~~~~~~~~~~~~~~~~~~~

``make top-closure TOP_CHAIN="c4 c5 c6 c7"`` (commit 046a1ac) ran the
whole chain again from run r18's base with the committed stage: the first
round already moved the five ports and repaired the shift-mode hold that
sign-off sees (-14.7 ps on 59 endpoints before it), the three routed rounds
ended at 0 router markers, and the last round found the same pin as eco6,
``u_axi_slave/_0709_/Y`` at 339.8 ps, and took it to 234.5 ps. The third
round's slow corner read -1.0 ps of setup on port rd_ready into the
sequencer, which repair could not mend; sign-off of the end result read
+5.1 ps there. The chain took 1 hour 50 minutes on 8 threads.

``signoff run signoff/mme_top.toml -D variant=c7 -j 10 --out
build/signoff_top_c7``: **SIGNOFF PASS** (30 checks, its figures within the
recorded tolerances of eco7's row): setup +5.1 ps at SS, hold +12.2 ps at
FF, clock slew 47.3 ps, port-register skew 53.1 ps, IR drop 1.93%, DRC on
156 of 780 windows and LVS pass.
