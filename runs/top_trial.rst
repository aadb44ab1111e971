Trial of the top's clock tree and global route
===============================================

Run t1 took the top from synthesis to global routing on the bank's routed
views (run r7) and the sequencer's views from its clock tree (run r9,
``ABSTRACT_SOURCE=4_cts``), to find the top's own problems before the
sequencer was routed. It was restarted from the stage that each fix touched.
Its figures rest on the sequencer's pre-route view and are estimates.

Clock tree
----------

With the tree builder's defaults, the partitions' insertion delay from their
Liberty views was balanced by the builder itself: the top's core registers
came at 768 ps (slow corner, placement parasitics) and the partitions'
registers at 792 ps. The AXI registers behind the AXI clock gate, however,
came 560 to 650 ps after the core registers that feed them, because the
builder balanced the gated tree again and put thirteen delay buffers ahead
of the gate and nine more above it:

.. code-block:: text

   u_axi_slave/s_axi_rdata[1]$_SDFFE_PN0P_/D   required 1248.60  actual 813.19  slack -435.41 (hold)

The top now builds its tree without delay buffers for macros
(``-delay_buffer_derate 0``), and the tree-completion hook lets the AXI gate
skip the builder's delay buffers of its own chain while the AXI registers
are later than the core registers (17 skipped), then delays the core register
tree with buffers ahead of its root until it meets the partitions' registers
(3 added):

.. code-block:: text

   Clock tree: the AXI clock gate skips 17 delay buffers; AXI registers at 979.4 ps, core registers at 816.5 ps
   Clock tree: top registers at 816.5 ps, partition registers at 869.7 ps
   Clock tree: 3 delay buffers put the top registers at 872.2 ps

The partitions' clock pins themselves arrive between 389 ps (u_bank3) and
510 ps (u_bank0). Flat timing judges the hops between them.

Hold across the AXI gate
------------------------

After the tree, hold repair still saw the AXI registers 420 ps late. The
flow loads both corners in one session, and a divided clock then takes the
slow corner's latency up to its gate at the fast corner too. Sign-off loads
one corner at a time. The top's flow SDC therefore leaves hold between
``core_clk`` and ``axi_clk`` to sign-off, and the repair no longer ran out of
buffers (``RSZ-0060`` after 1,414 hold buffers).

Shift paths
-----------

The flow SDC leaves ``scan_en`` and ``test_mode`` free, so that shift paths get
hold repair. Their setup at the core clock is meaningless (shift runs at
100 MHz) and reached -560 ps on a lockup latch of the AXI clock feeding a core
register's scan input. The top's flow SDC now leaves setup of shift paths to
sign-off's shift mode. After the tree the worst setup slack was then -5.4 ps.

Global routing around the sequencer
-----------------------------------

The sequencer runs from the south channel to the north edge of the die and
blocks M1 to M6, and M7 runs north-south only, so a net with pins west and
east of it can cross only in the 10.8 um south channel. The global router
did not search that far outside a net's box and routed six nets (the core
reset, ``test_mode``, ``scan_en`` and three scan segments) straight over the
sequencer:

.. code-block:: text

   M2              295367         23787            8.05%             1 /  0 / 600
   M5              262470         61265           23.34%             0 /  3 / 189
   M7              222491         30527           13.72%             0 /  2 / 143
   [ERROR GRT-0116] Global routing finished with congestion.

The tree-completion hook now gives every such net a buffer in the south
channel under the sequencer's middle (17 nets), and repair keeps them
(``SKIP_BUFFER_REMOVAL``; a dont_touch buffer stopped hold repair with
``RSZ-3006``). Global routing then finished without overflow.
