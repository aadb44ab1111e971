Runs
====

Each row is one run of the flow that decided something. Slack is the worst
over the slow and fast corners from ``make flow-LEVEL-report STAGE=...``,
with placement parasitics and ideal clocks before the tree and propagated
clocks after it. Area is standard cells with taps. Nothing here has been
through sign-off's extraction.

===== ========= ========= ========== ========= ========= ======== ======== ===== ========== =======================
Run   Inputs    Level     Stage      Setup WNS Setup TNS Hold WNS Overflow DRC   Cells um2  Record
===== ========= ========= ========== ========= ========= ======== ======== ===== ========== =======================
p1    a044e95   mme_bank  tree       +111.5    0         +8.3     n/a      n/a   1,751      First placement of the
      (first                                                                                partitions
      outline)
p1              mme_seq   tree       +6.3      0         +8.9     n/a      n/a   4,190
p1              mme_top   placed     -111      -13,800   n/a      n/a      n/a   channels
p2    a044e95   mme_bank  placed     +66.9     0         n/a      n/a      n/a   1,576      Placement on the
                                                                                            derived floorplan
p2              mme_seq   placed     +35.8     0         n/a      n/a      n/a   3,951
p3    866c477   mme_bank  placed     +74.5     0         n/a      n/a      n/a   1,658
p3              mme_bank  tree       +29.8     0         +7.1     n/a      n/a   1,810
p3              mme_seq   placed     +22.3     0         n/a      n/a      n/a   4,002
p3              mme_seq   tree       +8.0      0         +13.6    n/a      n/a   4,250
p3              mme_top   placed     -29.5     -34.4     n/a      n/a      n/a   channels
p4    08ec7e8   mme_bank  global     n/a       n/a       n/a      0        n/a   1,739      Global routing of the
                          route                                                             bank
r3    866c477   mme_seq   detailed   n/a       n/a       n/a      0        1,011 4,250      First detailed route of
                          route,                                                            the sequencer
                          stopped
r5    08ec7e8   mme_bank  routed     +19.7     0         +9.7     0        0     1,739      First routed bank
r6    770ecff   mme_bank  routed,    +25.2     0         +8.1     0        0     1,753      First routed bank
                          GDS
r7    c0327ac   mme_bank  signoff    +29.7     0         +10.4    0        0     1,754      First whole sign-off
                                                                                            of the bank
r8    c0327ac   mme_seq   placed     n/a       n/a       n/a      n/a      n/a   n/a        Stopped: the top's
                                                                                            scan dealing took an
                                                                                            SRAM for a block
r9    c0327ac   mme_seq   signoff    +22.0     0         +11.4    0        2     4,277      Sequencer route with
                                                                                            padded cells
r10   ef7179b   mme_seq   detailed   n/a       n/a       n/a      0        7,778 n/a        Sequencer route with
                          route,                                                            padded cells
                          stopped
t1    ef7179b   mme_top   detailed   -5.4      n/a       n/a      0        3     n/a        Trial of the top's
                          route                                                             clock tree and global
                                                                                            route
r11   ef7179b   mme_top   final,     -176.1    -882.5    -91.8    0        3     n/a        First routed top
                          partial
                          signoff
r13   ba78925   mme_top   signoff    -75.3     -326.9    -79.4    0        3     n/a        First routed top
r14   ba78925   mme_top   signoff    -75.3     -326.9    -79.4    0        3     n/a        First routed top
r15   c0327ac   mme_bank  signoff    +3.3      0         +9.1     0        0     1,756      Rebuild from the
                                                                                            committed flow
r16   a29477f   mme_seq   final,     n/a       n/a       n/a      0        0     n/a        Rebuild from the
                          stopped                                                           committed flow
r17   e06607d   mme_seq   see record n/a       n/a       n/a      n/a      n/a   n/a        Rebuild from the
                                                                                            committed flow
r18   b9a1a79   mme_top   partial    -152.2    -1,234    -104.8   0        1     n/a        Rebuild from the
                          signoff                                                           committed flow
r18   9c62379   mme_top   ECO eco3,  +0.0      0         -13.5    0        1     n/a        Rebuild from the
eco3  and this            signoff    (passes)                     (shift)           (rules              committed flow
      commit                                                                        fail)
r19   1637262   mme_seq   final      +4.6      0         +10.8    0        0     n/a        Closure of the
                          stage,                                                            sequencer and the top
                          signoff
r20   598b1b2   mme_top   ECO eco4,  +0.0      0         -14.1    0        1     n/a        Closure of the
eco4                      signoff    (passes)                     (shift)                   sequencer and the top
r20   e7e7b04   mme_top   ECO eco7,  +3.7      0         +15.4    0        0     n/a        Closure of the
eco7                      signoff                                                           sequencer and the top
r21   455f066   mme_bank  signoff    -4.3      -4.3      +10.5    0        0     1,756      Closure in the base
                          (not                                                              flow
                          recorded)
t3    02556a9   mme_top   routed,    +2.8      0         -22.8    0        0     n/a        Closure in the base
      (run r18            partial                        (shift)                            flow
      views)              signoff
t4    44b1a53   mme_top   global     +26.1     0         +16.8    0        n/a   n/a        Closure in the base
      (run r18            route                                                             flow
      views)
e1    44b1a53's mme_top   ECO inc1,  -8.4      -8.4      +15.9    0        0     n/a        Closure in the base
      ECO                 partial                                                           flow
                          signoff
r22   2d3c193   mme_bank  signoff    -0.6      -0.6      +10.3    0        0     1,749      Closure in the base
      (clean                                                                                flow
      make
      signoff)
r22   c4bacc3's mme_bank  final      +17.5     0         +10.3    0        0     1,749      Closure in the base
      final               stage                                                             flow
      stage               again,
                          signoff
r22   2d3c193   mme_seq   signoff    +4.7      0         +13.1    0        0     4,291      Closure in the base
                                                                                            flow
r22   2d3c193   mme_top   ECO eco,   +34.0     0         +15.0    0        0     313        Closure in the base
eco                       signoff                                                           flow
                          (clocks,
                          crossings
                          fail)
t5    d4f30b6   mme_top   global     -4.9      n/a       -7.9     0        n/a   n/a        Closure in the base
      on r22's            route                                                             flow
      blocks              (before
                          repair)
t6    d8df7b1   mme_top   global     +4.2      0         +15.0    0        n/a   n/a        Closure in the base
      on r22's            route                                                             flow
      blocks
t6    d8df7b1   mme_top   ECO,       +0.3      0         +11.7    0        n/a   n/a        Closure in the base
      on r22's            signoff                                                           flow
      blocks              (stopped
                          before
                          drc)
r23   1b920ee   mme_bank  signoff    +17.5     0         +10.3    0        0     1,749      Closure in the base
      (clean                                                                                flow
      make
      signoff)
r23   1b920ee   mme_seq   signoff    +7.5      0         +13.1    0        0     4,291      Closure in the base
                                                                                            flow
r23   1b920ee   mme_top   ECO eco,   +0.3      0         +15.3    0        0     292        Closure in the base
                          signoff                                                           flow
s1    r23's     mme_seq   ECO edit   +10.5     0         +13.1    n/a      n/a   n/a        Read-sharing ECO of
      mme_seq,            and                                                               the sequencer
      ffdbc7c             repair,
      to                  placed
      6cae09f
s2    s1's      mme_seq   ECO route  n/a       n/a       n/a      0        1,861 n/a        Read-sharing ECO of
      edit,               (touched                                                          the sequencer
      698a7a0             nets'
                          guides),
                          stopped
s2    s1's      mme_seq   ECO route  n/a       n/a       n/a      0        573   n/a        Read-sharing ECO of
      edit,               (all                                                              the sequencer
      9c01f39             guides),
                          stopped
s2    s1's      mme_seq   ECO        +8.5      0         +8.1     0        0     4,321      Read-sharing ECO of
      edit,               signoff                                                           the sequencer
      2c3c044             (frozen
                          failed)
s2    s1's      mme_seq   ECO        +5.7      0         +11.6    0        0     4,321      Read-sharing ECO of
      edit,               rerouted,                                                         the sequencer
      5e2a51b             signoff
s2    r23's     mme_top   ECO top    +0.3      0         +15.3    0        0     292        Read-sharing ECO of
      top,                share,                                                            the sequencer
      5e2a51b             signoff
r24   f03e73b,  mme_bank  signoff    +17.5     0         +10.3    0        0     1,749      Release run of both
      575cd9d             (release)                                                         revisions
      (clean
      make
      signoff)
r24             mme_seq   signoff    +7.5      0         +13.1    0        0     4,291      Release run of both
                          (release)                                                         revisions
r24             mme_top   ECO eco,   +0.3      0         +15.3    0        0     292        Release run of both
                          signoff                                                           revisions
                          (release)
r24             mme_seq   ECO        +5.7      0         +11.6    0        0     4,321      Release run of both
                          share,                                                            revisions
                          signoff
                          (release)
r24             mme_top   ECO top    +0.3      0         +15.3    0        0     292        Release run of both
                          share,                                                            revisions
                          signoff
                          (release)
u1    s2's      mme_seq   ECO area   +10.7     0         n/a      n/a      n/a   n/a        Utilization of the
      slow2               recovery,                                                         read-sharing
      source,             25 ps                                                             sequencer
      scratch             (placed)
u1    s2's      mme_seq   ECO        n/a       n/a       n/a      0        304   n/a        Utilization of the
      slow2               route                                                             read-sharing
      source,             (1,333                                                            sequencer
      scratch             nets),
                          stopped
                          at 64
                          passes
u1              mme_seq   marker     n/a       n/a       +13.5    0        0     n/a        Utilization of the
                          round                                                             read-sharing
                          (178                                                              sequencer
                          nets),
                          sign-off
                          failed
                          slew and
                          frozen
u2    s2's      mme_seq   ECO area   +10.7     0         n/a      n/a      n/a   n/a        Utilization of the
      slow2               recovery                                                          read-sharing
      source,             with                                                              sequencer
      scratch             fixes
                          (placed)
u3    56671d6,  mme_seq   ECO area   +10.7     0         n/a      n/a      n/a   n/a        Utilization of the
      copy of             recovery                                                          read-sharing
      r23                 (placed)                                                          sequencer
u3              mme_seq   ECO        +5.9      0         +9.8     0        0     n/a        Utilization of the
                          route,                                                            read-sharing
                          signoff                                                           sequencer
                          (slew
                          failed)
u4    fcbca86   mme_seq   final      +6.2      0         +13.2    0        0     n/a        Utilization of the
      on u3's             stage                                                             read-sharing
      route               again,                                                            sequencer
                          signoff
u5    fcbca86   mme_seq   ECO share  +6.2      0         +13.2    0        0     4,288      Utilization of the
      (clean              with area                                                         read-sharing
      make                recovery,                                                         sequencer
      signoff)            signoff
u5              mme_top   ECO top    +0.3      0         +15.3    0        0     292        Utilization of the
                          share,                                                            read-sharing
                          signoff                                                           sequencer
v1    819cf77   all       views at   n/a       n/a       n/a      n/a      n/a   n/a        Release run of both
                          placement                                                         revisions (arc check
                                                                                            trial, doc/verification)
r25   e498946   all five  signoff,   as r24    0         as r24   0        0     as r24     Release run of both
                          --release                                                         revisions, 1.1
x1    r25's     mme_seq   ECO area,  n/a       n/a       n/a      n/a      n/a   n/a        Utilization of the
                          margin                                                            read-sharing sequencer
                          mode                                                              (57.22%, not routed)
f1    trials    mme_top   placed     n/a       n/a       n/a      n/a      n/a   n/a        Top on the smaller
      (record)                                                                              outline (c = 4.32 um,
                                                                                            AXI slave free)
f2              mme_top   placement, n/a       n/a       n/a      n/a      n/a   n/a        Top on the smaller
                          stopped                                                           outline (region kept)
f3              mme_top   global     n/a       n/a       n/a      5,866    n/a   n/a        Top on the smaller
                          route,                                                            outline
                          stopped
q1              mme_top   placed     n/a       n/a       n/a      n/a      n/a   n/a        Top on the smaller
                                                                                            outline (7.344 um)
f4-f6           mme_top   global     n/a       n/a       n/a      n/a      n/a   n/a        Top on the smaller
                          route,                                                            outline (L region)
                          stopped
f7              mme_top   global     n/a       n/a       n/a      9,284    n/a   n/a        Top on the smaller
                          route,                                                            outline
                          stopped
d0              mme_top   partial    n/a       n/a       n/a      0        n/a   n/a        Top on the smaller
                          signoff                                                           outline (IR over,
                                                                                            stopped)
d1    3667cd3   both tops signoff    +32.6     0         +7.5     0        0     304        Top on the smaller
                                                                                            outline
k1    fd1b997   all five  signoff    0.0       0         +15.4    0        0     298        Core reset and a held
                                                                                            AXI write (top's
                                                                                            figures; setup is
                                                                                            the latch borrow)
===== ========= ========= ========== ========= ========= ======== ======== ===== ========== =======================

Slack in ps. Hold is not meaningful before the tree. Run u3's second row gives its final stage's own setup at SS and hold at FF, not sign-off's. The figures of runs r5,
r7, r9, r11, r13, r14, r19, r20, r21, r22, r23, r24, t3, e1, s2's sign-off rows, u4, u5, d1, k1 and t6's ECO row are sign-off's own
(extracted parasitics, both modes, all corners), and their DRC column gives
the router's markers (the DRC deck passed on runs r7, r9, r21, r22, r23 and r24). Run t1's
slack is the flow's after the tree, on the sequencer's pre-route view, and
runs t4, t5 and t6's global-route rows the flow's own after global routing, and run s1's the ECO stage's own after its repair rounds (placement parasitics for new nets), slow corner for setup and
both corners for hold. Run s2's stopped routes give the router's markers after the last pass that each ended (the third and the second). Run t6's ECO-row hold is flat timing's at FF, since sign-off stopped before its summary.

The records in this folder are *First synthesis*, *First placement of the
partitions*, *Placement on the derived floorplan*, *Global routing of the
bank*, *First routed bank*, *First detailed route of the sequencer*, *First
whole sign-off of the bank*, *Sequencer route with padded cells*, *Trial
of the top's clock tree and global route*, *First routed top*, *Rebuild
from the committed flow*, *Closure of the sequencer and the top* and
*Closure in the base flow*, *Read-sharing ECO of the sequencer*, *Release run of both revisions*, *Utilization of the read-sharing sequencer*, *Top on the smaller outline* and *Core reset and a held AXI write*. The
picture ``mme_top_route.png`` shows the routed top of run k1. The other pictures in
this folder show the placed levels of run p3: the top with its partitions as
blocks and the top's cells in the channels, a bank, and the sequencer.
