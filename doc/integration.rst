Integration notes
=================

The design-memory engine is one hard macro, ``mme_top``, of 375.84 x
187.92 um (70,628 um2) in ASAP7. It holds the sequencer partition, four bank
partitions and 36 SRAM macros, and it is built for 900 MHz (SS, 0.63 V,
100 C). The chip places it eight times, once for each emulation processor
cluster. This document tells you how to connect, clock, reset, power and
time it. The ports and registers themselves are specified in *Interface of
the design-memory engine*, which these notes do not repeat.

Releases 1.0 and 1.1 built the top on 384.48 x 192.24 um (73,912 um2);
the smaller outline comes after release 1.1 with the same partitions, pins
and ports, and its figures below come from development run d1 (record *Top
on the smaller outline*) until the release run of 2.0 renews them. Figures
of the partitions, and those marked with an earlier run, come from the
runs named there: run r23, the clean ``make signoff`` of commit 1b920ee, and
the release runs r24 and r25, which rebuilt both revisions with the same
partitions' netlists and routing. Those of run r22 (commit 2d3c193) come
from an earlier clean build of the same partitions.

Instance
--------

Instantiate ``mme_top`` with no parameter. The operand queue depth
(``OPQ_DEPTH``, 20) is a parameter of the sequencer, fixed in its hardened
layout, and the chip must not override it.

.. code-block:: systemverilog

   mme_top u_mme0 (
     // Clocks, resets and phase
     .clk           (cluster0_clk),
     .rst_n         (cluster0_rst_n),
     .axi_rst_n     (control_rst_n),
     .axi_phase     (control_axi_phase),

     // AXI4-Lite
     .s_axi_awvalid (mme0_awvalid),
     .s_axi_awready (mme0_awready),
     .s_axi_awaddr  (mme0_awaddr),
     .s_axi_wvalid  (mme0_wvalid),
     .s_axi_wready  (mme0_wready),
     .s_axi_wdata   (mme0_wdata),
     .s_axi_wstrb   (mme0_wstrb),
     .s_axi_bvalid  (mme0_bvalid),
     .s_axi_bready  (mme0_bready),
     .s_axi_bresp   (mme0_bresp),
     .s_axi_arvalid (mme0_arvalid),
     .s_axi_arready (mme0_arready),
     .s_axi_araddr  (mme0_araddr),
     .s_axi_rvalid  (mme0_rvalid),
     .s_axi_rready  (mme0_rready),
     .s_axi_rdata   (mme0_rdata),
     .s_axi_rresp   (mme0_rresp),

     // Processor-cluster streams and trace
     .op_valid      (cluster0_op_valid),
     .op_ready      (cluster0_op_ready),
     .op_data       (cluster0_op_data),
     .rd_valid      (cluster0_rd_valid),
     .rd_ready      (cluster0_rd_ready),
     .rd_data       (cluster0_rd_data),
     .trc_issue     (cluster0_trc_issue),

     // Test
     .scan_en       (scan_en),
     .test_mode     (test_mode),
     .scan_in       (mme0_scan_in),
     .scan_out      (mme0_scan_out)
   );

=============== ============================== ============================ ===============
Group           Inputs                         Outputs                      Timed on
=============== ============================== ============================ ===============
Clock and phase ``clk``, ``axi_phase``                                      ``core_clk``
Resets          ``rst_n``, ``axi_rst_n``                                    asynchronous
AXI write       ``s_axi_awvalid``,             ``s_axi_awready``,           ``axi_clk``
                ``s_axi_awaddr[15:0]``,        ``s_axi_wready``,
                ``s_axi_wvalid``,              ``s_axi_bvalid``,
                ``s_axi_wdata[31:0]``,         ``s_axi_bresp[1:0]``
                ``s_axi_wstrb[3:0]``,
                ``s_axi_bready``
AXI read        ``s_axi_arvalid``,             ``s_axi_arready``,           ``axi_clk``
                ``s_axi_araddr[15:0]``,        ``s_axi_rvalid``,
                ``s_axi_rready``               ``s_axi_rdata[31:0]``,
                                               ``s_axi_rresp[1:0]``
Operand stream  ``op_valid[1:0]``,             ``op_ready``                 ``core_clk``
                ``op_data[191:0]``
Read stream     ``rd_ready``                   ``rd_valid``,                ``core_clk``
                                               ``rd_data[143:0]``
Trace                                          ``trc_issue[1:0]``           ``core_clk``
Test            ``scan_en``, ``test_mode``,    ``scan_out[7:0]``            ``core_clk``,
                ``scan_in[7:0]``                                            ``scan_clk`` in
                                                                            shift mode
Supplies        ``VDD``, ``VSS`` (M9 straps)
=============== ============================== ============================ ===============

Tie ``scan_en`` and ``test_mode`` low in functional mode. In shift mode
both are high and ``clk`` runs at 100 MHz. The engine has eight scan chains
on ``scan_in[7:0]`` and ``scan_out[7:0]``, with 9,202 registers in all in
run r22, and ``scan_out`` follows the chains only in shift mode. Bits [31:13]
of each operand's offset (``op_data[31:13]`` and ``op_data[127:109]``) are
not read, because the word address has 13 bits.

Clocks
------

The engine has one clock pin. Everything else is made from it inside.

============= ========================== ========== ======= ===========================
Clock         Source                     Period     Mode    Notes
============= ========================== ========== ======= ===========================
``core_clk``  port ``clk``               1.111 ns   func    streams, trace, sequencer,
                                                            banks, control registers
``axi_clk``   clock gate ``u_axi_gate``  2.222 ns   func    AXI4-Lite slave, high for
              on ``clk``, enabled by                        half a core period
              the registered
              ``axi_phase``
``scan_clk``  port ``clk``               10 ns      shift   every register, with
                                                            ``scan_en`` and
                                                            ``test_mode`` high
============= ========================== ========== ======= ===========================

``axi_clk`` is synchronous to ``clk`` and has no clock of its own at the
boundary. You give it its phase through ``axi_phase``, which must be high in
alternate core cycles and comes from the chip's clock controller. The engine
registers ``axi_phase`` on ``clk``, and the register enables the clock gate.
If ``axi_phase`` is high in cycle n, it is sampled at edge n+1 (the edge
that ends cycle n), and ``axi_clk`` rises at edge n+2. Your AXI master must
launch every AXI input and sample every AXI output at exactly those edges of
``clk``. A master that works at edge n+1 is one core cycle early and is not
supported. Neither reset moves the phase.

``axi_phase`` has an input budget of 500 ps on ``core_clk``. In shift mode
``test_mode`` opens the clock gate, so every register runs on ``clk`` at
100 MHz.

Resets
------

Both resets are active low and asynchronous to the engine. Each passes a
two-flop synchronizer on its own clock and is asserted and released
synchronously inside, so you can drive them from any domain. A reset of one
domain never resets the other.

============== ================= ========================================================
Reset          Least low time    Effect
============== ================= ========================================================
``rst_n``      2 core cycles     Clears the sequencer, the banks, CTRL (RUN = 0) and
                                 LENGTH (1,024). Queued operands, operations and reads
                                 are lost. The program and descriptor memories keep
                                 their contents. The AXI readys are low throughout. A
                                 write that the slave took before they fell and had not
                                 executed is answered SLVERR after the reset and changes
                                 nothing, so start the engine with a RUN = 1 write made
                                 after the reset.
``axi_rst_n``  2 AXI cycles      Clears the AXI slave. Accepted transactions that were
                                 not answered are dropped. The streams and the sequencer
                                 keep running.
============== ================= ========================================================

Both resets need a running clock. ``clk`` must run during either reset, and
``axi_phase`` must toggle during the AXI reset, whose synchronizer samples on
``axi_clk``. You can release the two in either order, because no port
accepts a transfer while the logic behind it is in reset.

Counted from the edge that ends cycle m, at which ``rst_n`` is first sampled
high, the AXI readys can rise at the first ``axi_clk`` edge after cycle m+12
begins, and ``op_ready`` from cycle m+14. After ``axi_rst_n`` is first
sampled high at ``axi_clk`` edge B, the AXI readys can rise from edge B+4.
The full tables, including what happens to an access that meets a reset, are
in *Interface of the design-memory engine*, section Resets.

At power-up, run ``clk`` and ``axi_phase`` with both resets low, release
them, then load the descriptors, the program and LENGTH over AXI4-Lite before
the first start. A scan test writes the program, descriptor and sub-bank SRAMs
at random and changes the head register, so after it load the descriptors,
the program and LENGTH again, and treat every user memory as unknown.

Start and stop
--------------

The engine is *stopped* when CTRL.RUN is 0 and STATUS.BUSY is 0. LENGTH,
PROGRAM and DESC accept accesses only then. Any other time they answer
SLVERR and change nothing, so poll BUSY before you load.

A write of RUN = 1 starts the engine. If ``bvalid`` rises for that write at
the ``axi_clk`` edge that begins core cycle b, the fetch sees RUN from cycle
b+1, and from a stopped engine operation 0 issues in cycle b+5 and shows on
``trc_issue`` in cycle b+6, when its operand is queued and nothing stalls.

A write of RUN = 0 stops the engine at the end of a pass, never inside one.
With ``bvalid`` rising in cycle b, the engine stops after the first issue of
the program's last entry (entry LENGTH-1) in cycle b+2 or later, and BUSY is
0 from the cycle after. The cluster must therefore supply operands for the
whole pass in progress, and for the whole next pass when the issue stage
first sees the clear one cycle after the last entry issued. Operands that
the engine has accepted for later passes stay queued and go to the first
operations after the next start. Setting RUN again before the stop lands
cancels the stop. The exact rule, with every case, is in *Interface of the
design-memory engine*, section Start and stop.

Pins
----

The pins of the routed top of run r22 (variant ``eco``) lie on two edges. The
read-sharing revision has the same pins, because its top is frozen. The
origin is the macro's lower left corner.

West edge (x = 0), all on M4, each pin 0.084 x 0.024 um:

============================================ ====== =======================
Ports                                        Pins   y (um)
============================================ ====== =======================
``rst_n``                                    1      60.492
``axi_phase``                                1      72.972
``axi_rst_n``                                1      113.292
``clk``                                      1      114.636
``s_axi_awaddr[15:0]``                       16     60.300 to 191.244
``s_axi_araddr[15:0]``                       16     62.316 to 191.436
``s_axi_awvalid``, ``s_axi_awready``,        4      80.940 to 86.028
``s_axi_arvalid``, ``s_axi_arready``
``s_axi_wvalid``, ``s_axi_wready``,          38     87.468 to 103.404
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
``s_axi_bvalid``, ``s_axi_bready``,          4      92.652 to 94.668
``s_axi_bresp[1:0]``
``s_axi_rvalid``, ``s_axi_rready``,          36     95.340 to 110.988
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
============================================ ====== =======================

South edge (y = 0), from x = 158.700 to 227.728 um, under the sequencer and
the channels beside it. M5 pins are 0.024 x 0.084 um and M7 pins 0.032 x
0.069 um:

================================================ ===== ===== =====================
Ports                                            M5    M7    x (um)
================================================ ===== ===== =====================
``scan_en``, ``test_mode``, ``scan_out[7:0]``,   14    0     158.700 to 159.948
``scan_in[4]``, ``scan_in[5]``, ``scan_in[6]``,
``scan_in[7]``
``scan_in[3:0]``                                 0     4     173.584 to 174.352
``op_data[191:0]``                               64    128   167.568 to 218.000
``op_valid[1:0]``                                2     0     190.092 to 190.380
``op_ready``                                     0     1     192.272
``trc_issue[1:0]``                               2     0     207.276 to 207.948
``rd_data[143:0]``                               28    116   210.960 to 227.728
``rd_ready``                                     0     1     223.632
``rd_valid``                                     0     1     225.808
================================================ ===== ===== =====================

The top routes on M1 to M7 and carries its grid on M8 and M9. Its LEF blocks
M1 to M9 over the whole outline, so route no chip wire across the engine.

Power
-----

The supply pins are the M9 straps of the top's grid. Each is 2.0 um wide
and runs the full height of the macro. Each rail has 30 straps, 12.5 um
apart, VSS from x = 5.0 um and VDD from x = 8.2 um (centres). The M8
straps below them run east and west at the same pitch.

The engine is fed through 16 um bump pads on M9. Each rail's pads are 50 um
apart, and the two rails' arrays are offset by half a pitch, so the pads lie
on a 25 um grid with the rails alternating:

================== ==========================================================
Item               Value (floorplan of run d1, ``scripts/bump_sources.tcl``)
================== ==========================================================
Pad                16 x 16 um on M9, over one or two straps of its rail
Columns            15, centres from x = 12.9 um, 25 um apart
Rows               7, centres from y = 18.96 um, 25 um apart
Rails              VDD where column plus row is even, counted from 0 at the
                   lower left, and VSS where it is odd
Pads               53 VDD, 52 VSS (release 1.1: 8 rows, 60 of each)
================== ==========================================================

Sign-off's static drop analysis places ideal sources on the straps under
each pad (424 points on VDD and 416 on VSS). In run d1 the engine drew 241.0
mW at TT in functional mode with the testbench's workload
(``test=workload``), each partition counted with its own run's power. That
is about 0.34 A at 0.7 V.

The specification allows 3% static drop per rail over the whole engine,
shared as 0.75% inside each partition and 2.25% at the top. The top's
figures come from run d1, the partitions' from release run r25:

====== ======= ========== ======= ========================== ==============
Rail   Top     Sequencer  Bank    Top and worst partition    Left of the 3%
                                  (``scripts/ir_sum.py``)
====== ======= ========== ======= ========================== ==============
VDD    2.18%   0.62%      0.43%   2.80%                      0.20%
VSS    2.10%   0.67%      0.45%   2.77%                      0.23%
====== ======= ========== ======= ========================== ==============

On release 1.1's larger die, with eight rows of pads, the top dropped 1.93%
and 1.73%. The smaller die holds one row fewer, and its M8 and M9 straps
were widened from 1.6 to 2.0 um, the deck's maximum, to stay within the
top's share.

These figures count from the bump pads down. Drop ahead of the pads, in the
bumps, the package and the chip's own grid, is not in them and must fit the
chip's own budget.

Timing views and port budgets
-----------------------------

``make handoff HANDOFF_REVISION=base`` (or ``share``) writes one revision's
views into ``build/handoff/REVISION``, with a manifest that names each
file's source, the sign-off run that judged it, and its SHA-256:

=========== =================================================================
Folder      Contents
=========== =================================================================
``gds``     ``mme_top.gds``, the top with both partitions merged
``lef``     LEF of the top and of each partition
``lib``     Liberty of every level at slow (SS, 0.63 V, 100 C), typical (TT,
            0.7 V, 25 C) and fast (FF, 0.77 V, 0 C)
``netlist`` each level's netlist after routing
``spef``    each level's parasitics at SS, TT and FF from its sign-off run
``sdc``     each level's constraints in func and shift mode, at each corner,
            as its sign-off run read them
``eco``     for ``share``, the ECO scripts and patches
=========== =================================================================

Each Liberty view is written in an OpenROAD session with one corner loaded,
because with several corners loaded the fast view gets the slow corner's
clock-to-output. The views are written from each level's flow constraints
with the input driving cell left out, because the timing model would
otherwise count that cell into every arc. Their arcs include the clock
insertion inside the engine, 874 ps from ``clk`` to ``op_ready`` at the
slow corner and 470 ps at the fast corner (hand-off of run r22). ASAP7 has
one set of extraction rules, so the three SPEF files of a level are
identical (run r22). The SDC files come one for each corner, because a budget counts
from the mean clock arrival at the engine's port registers, and the register
nearest that mean can differ between corners.

Every pin that the engine reads or drives has a timing arc in the top's
Liberty at each corner. Only the 42 input bits that the engine does not read
have none: ``op_data[31:13]`` and ``op_data[127:109]`` (offset bits above
the 13 that the engine addresses) and bits [1:0] of ``s_axi_awaddr`` and
``s_axi_araddr`` (the byte offset). ``make handoff`` checks this for every
level and corner and puts its report in ``lib/liberty_arcs.txt``. Up to
release 1.0, 154 of the 479 signal pins had no arc: every AXI4-Lite port,
``axi_rst_n`` and ``scan_out[4]``, besides the unread bits.

The timing model can relate an arc only to a clock whose source is a port,
and ``axi_clk`` is generated on the output of the clock gate. The views are
therefore written with ``axi_clk`` removed, so that ``clk`` reaches the AXI
registers through the gate: the AXI4-Lite ports, ``axi_rst_n`` and
``scan_out[4]`` have setup, hold and clock-to-output arcs against ``clk``,
with the clock insertion through the gate included. The arcs do not say
which edges of ``clk`` the AXI registers use. They take and give data only
at the edges where ``axi_clk`` rises, every second edge of ``clk`` (edge
n+2 for ``axi_phase`` high in cycle n, see *Clocks*), so the chip times
every AXI4-Lite port of the engine as a two-cycle path of ``clk``, from the
master's launch edge to the engine's capture edge and back:

.. code-block:: tcl

   set_multicycle_path 2 -setup -to   [get_pins u_mme*/s_axi_*]
   set_multicycle_path 1 -hold  -to   [get_pins u_mme*/s_axi_*]
   set_multicycle_path 2 -setup -from [get_pins u_mme*/s_axi_*]
   set_multicycle_path 1 -hold  -from [get_pins u_mme*/s_axi_*]

with the instance names of the chip. ``axi_rst_n`` has the arc of the
synchronizer's first stage, on ``clk`` through the gate; it is
asynchronous, and the chip bounds it as in the table below rather than by
the arc's hold. ``scan_out[4]`` is timed in shift mode, where
``test_mode`` holds the gate open and every register runs on ``clk``.

The views assume these budgets at the top (``constraints/mme_top_ports.sdc``
and ``constraints/test_ports.sdc``). Each counts from the mean arrival of its
clock at the engine's port registers. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loads 4 fF. Uncertainty is 33 ps for
setup and 8 ps for hold, with 5% on-chip variation (10% on the SRAMs).

============================== ======== ============ ============ ==================
Ports                          Clock    Input delay  Output delay Notes
                                        min to max   min to max
============================== ======== ============ ============ ==================
``op_*``, ``rd_*``,            core_clk 0 to 500 ps  0 to 500 ps  on ``scan_clk`` in
``trc_issue``                                                     shift mode
``axi_phase``                  core_clk 0 to 500 ps
``s_axi_*``                    axi_clk  0 to 1,000   0 to 1,000   on ``scan_clk`` in
                                        ps           ps           shift mode
``scan_en``, ``test_mode``,    core_clk 0 to 500 ps  0 to 500 ps  ``scan_clk`` in
``scan_in``, ``scan_out``                                         shift mode
``rst_n``, ``axi_rst_n``       core_clk 0 ps                      at most 1,111 ps to
                                                                  the first
                                                                  synchronizer
                                                                  stage, no hold
                                                                  check
============================== ======== ============ ============ ==================

The partitions' views assume the budgets of their own level
(``constraints/mme_seq_ports.sdc`` and ``constraints/mme_bank_ports.sdc``),
which matter only if you time the engine flat:

============================================ ============== ===================
Ports                                        Input, output  Notes
============================================ ============== ===================
Sequencer ``hold``, ``run``, ``busy``,       0 to 778 ps    hops across the top
``ld_*``, ``bc_*``, ``ret_*``                               channels
Sequencer ``op_*``, ``rd_*``, ``trc_issue``  0 to 540 ps    straight to the top
                                                            ports, ``rd_ready``
                                                            from -20 ps
Bank ``in0_*``, ``in1_*``, ``ret*``          0 to 778 ps
Reset ``rst_n`` of either partition          100 to 778 ps  from the top's reset
                                                            register
Scan ports of either partition               0 to 500 ps    sequencer
                                                            ``scan_in`` from
                                                            -20 ps
============================================ ============== ===================

Paths through an SRAM are estimates, because the SRAM views are typical
only. The SRAMs are the kit's ``fakeram`` macros, which have an abstract and
Liberty but no layout, so their cells in the GDS are empty.

Revisions
---------

The engine is delivered in two revisions, built from one repository:

=============== ========================================= =======================
Revision        What it does                              Hand-off
=============== ========================================= =======================
base            The engine as specified. Two operations   ``build/handoff/base``
                in one sub-bank never issue in one cycle.
read-sharing    Lane 1 issues a read of the word that     ``build/handoff/share``
(``share``)     lane 0 reads in the same cycle and shares
                its data instead of waiting a cycle. The
                change is in the sequencer only.
=============== ========================================= =======================

The top of the read-sharing revision is the base revision's routed top,
frozen: the same netlist, placement, clock tree, pins, grid and wires. Only
the sequencer's layout inside it differs. No register of the AXI4-Lite map
changes, and neither revision has a register that names it, so software
cannot read which revision it runs on. Over AXI4-Lite both answer every
access alike. For the same program, descriptors and operands, both return
the same data for every read in the same port order. Only the processor
cluster can see a difference, in issue cycles on ``trc_issue``, in how reads
pair into read beats, and in ``op_ready``, where a program has two reads of
one word next to each other in port order. Such a program can also finish a
pass in fewer cycles, so BUSY can fall earlier after a stop. The compiler
change that uses read sharing awaits qualification, and programs compiled
without it run on both revisions.

Keep track of the revision by its hand-off. The manifest's first line names
it, and its GDS differs from the other's only in the ``mme_seq`` cell.

Known misses
------------

The base revision has no known miss: runs r23, r24 (release 1.0) and r25
(release 1.1) gave SIGNOFF PASS at every level, and flat timing, read
latency, scan shift and the IR sum passed in the same runs. The
read-sharing revision of releases 1.0 and 1.1 signs off at every level, its
own scripts passing but for one target: its sequencer's utilization, 57.3%
of the core against 56% and the floorplan check's 55 to 57%. Its layout
resizes 258 base cells in place besides the change order's 224 added and 13
moved cells, all by the ECO's setup repair on the new compare's paths. Area
recovery reached 57.0% in run u5 only by spending the slew margin, and with
the margin kept it reaches 57.20% at best (run x1), so no release carries
it.

