First placement of the partitions
=================================

The first run took both partitions through clock tree synthesis and the top
through detailed placement, on the plan's first outline: banks 160 x 94 um,
sequencer 42 x 188 um, die 398 x 200 um. Its inputs were the RTL of commit
``2c95260`` with OPQ_DEPTH 20 and the flow of commit ``a044e95`` with that
outline. Slack is from the slow corner with ideal clocks at placement, and
from the repair log after the tree.

========== ============= =========== ========== ========= ========= =========
Level      Cells placed  Utilization Setup WNS  Setup TNS After     Hold
           (with taps)               placed     placed    tree      after tree
========== ============= =========== ========== ========= ========= =========
mme_bank   16,341        50.2%       +111.5 ps  0         met       +8.3 ps
mme_seq    29,281        75.2%       -6.0 ps    -17.3 ps  +6.3 ps   +8.9 ps
mme_top    6,802         channels    -111 ps    -13.8 ns  not run   not run
========== ============= =========== ========== ========= ========= =========

Diagnosis
---------

The sequencer's standard cells took 3,934 um\ :sup:`2` at placement and 4,190
after the tree, against the 2,800 that the plan had derived from the first
estimate of cells. Most of it is scan flops: 4,597 SDFH registers, of which the
operand queue (20 x 77 bits), the read-return queue and the pin registers of
the 256 return bits and 192 operand bits take the largest share. The bank went
the other way, with 1,582 um\ :sup:`2` of cells in a partition sized for 2,804.

Every miss at the top ran from ``scan_en`` to the SE pins of the top's scan
flops. The flow SDC leaves ``scan_en`` free so that hold is repaired on the
shift paths, and so these paths are timed at 900 MHz, although sign-off times
them at 10 ns in shift mode and holds them constant in func mode.

Fix
---

The outline was derived again from the placed and tree areas (run record
*Placement on the derived floorplan*). The top's ``scan_en`` paths are left
to the flow's repair after the tree, since only the func and shift modes of
sign-off judge them.
