Placement on the derived floorplan
==================================

The outline was derived from the areas of the first placement, for 56% in
both partitions and a 2:1 die, with every origin on a 0.432 x 2.16 um grid.
A first try (banks 145.152 x 90.72 um, sequencer 59.184 x 181.44 um) left the
sequencer at 54.0% after the tree and the bank at 56.0%. Moving two grid steps
of width from the sequencer to the banks balanced them: banks 146.016 x 90.72
um, sequencer 57.456 x 181.44 um, die 384.48 x 192.24 um.

Figures come from ``make flow-LEVEL-report STAGE=...`` (worst slack over the
slow and fast corners, placement parasitics; propagated clocks after the
tree) and from the cell areas of each database.

========== ========= ========= =========== =========== ========== =========
Level      Outline   Stage     Cells       Utilization Setup WNS  Hold WNS
           um                  um2
========== ========= ========= =========== =========== ========== =========
mme_bank   145.152   placed    1,576       55%         +66.9 ps   n/a
           x 90.72
mme_seq    59.184    placed    3,951       52%         +35.8 ps   n/a
           x 181.44
mme_bank   146.016   placed    1,581       55%         +74.5 ps   n/a
           x 90.72   tree      1,733       56%         +29.8 ps   +7.1 ps
mme_seq    57.456    placed    3,949       54%         +22.3 ps   n/a
           x 181.44  tree      4,196       56%         +8.0 ps    +13.6 ps
========== ========= ========= =========== =========== ========== =========

The top was placed on views of the partitions taken after their clock tree
(``ABSTRACT_SOURCE=4_cts``). Its worst setup slack at placement is -29.5 ps
(TNS -34.4 ps), within 5% of the period. The worst path is a static one,
seen only because the flow SDC leaves the test pins free:

.. code-block:: text

   Startpoint: test_mode (input port clocked by core_clk)
   Endpoint: u_bank1 (rising edge-triggered flip-flop clocked by core_clk)
                      500.0  500.0 ^ input external delay
                62.5   17.3  690.6 ^ u_bank1/test_mode (mme_bank)
                     -279.5  798.5   macro clock tree delay
                     -137.4  661.1   library setup time
                             -29.5   slack (VIOLATED)

Sign-off holds ``test_mode`` constant in both modes, so this path is not
timed there. The line ``macro clock tree delay`` shows that the bank's own
tree delays its clock by about 280 ps. The top's tree must arrive that much
earlier at the partitions' clock pins than at its own registers, which is
work for the clock tree stage.

Hold repair after the tree inserted 972 buffers in the bank and 607 in the
sequencer, most of them on the SRAM input pins, whose 50 ps hold requirement
the platform's model gives at every corner. Repair stopped short of the 15 ps
margin (RSZ-0064) in both.

Not checked in this run: routing, extraction, sign-off timing, IR drop.
