Top without rows in the column channel
======================================

The floorplan as committed at 298857a, with no rows in the column channel beside slices 0 and 1, was taken through
floorplan, placement, the tree (``TOP_HOLD_REPAIR=0``), the ECO stage and global route on eight threads, from the
synthesis of top-place-6.

Placement::

   worst slack max -38.46
   tns max -273.52

60,653 cells of 10,555 um2 fill 31.9% of the rows and 32.4% of the band's. With the column channel closed, the
placer moved the ring station (961 cells of ``u_ring``) and about 3,200 buffers and unnamed cells into the row
channel, next to the ring pins' route up the column channel, instead of the band above the column channel where
the floorplan puts it. Nothing fences the ring station.

Tree, with placement parasitics::

   clock tree: register mean 844.3 ps over 15998 registers, SRAM target 784.3 ps
   slice clocks: u_slice0 clk 523.5 ps -> 569.4 ps with 1 buffers, registers -7.8 ps from the slice's
   slice clocks: u_slice1 clk 562.8 ps -> 562.8 ps with 0 buffers, registers -1.2 ps from the slice's
   slice clocks: u_slice2 clk 513.4 ps -> 560.9 ps with 2 buffers, registers +0.7 ps from the slice's
   slice clocks: u_slice3 clk 513.0 ps -> 554.1 ps with 1 buffers, registers +7.5 ps from the slice's
   worst slack max -512.61
   worst slack min -191.32
   tns max -396197.53

The worst setup path ends at the ingress head gate (-512.6 ps), the next at the flow table's head gates at about
-260 ps, the same fault as in top-route-5: clock gates on the upper tree, ahead of the registers that launch their
enables. TNS is 20% better than in top-route-5 and the worst slack 165 ps worse. Hold was not repaired.

Global route, after the ECO stage; the congestion report of round 10 holds 895 overflows (top-route-5 had 3,501
at round 10), in horizontal tiles of the row channel (288), of the south slices' edge below it (285) and of the
north slices' edge above it (304), at x = 140 to 180 um, where the ring station's cells stand in the row channel.
The band holds 18. After its 30 rounds, global route ended with 116 overflows::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1085563        307992           28.37%             0 /  0 /  0
   M3             1399128        499475           35.70%             0 /  0 /  0
   M4             1118946        348843           31.18%             1 /  0 / 38
   M5             1067057        254929           23.89%             0 /  1 /  1
   M6              791595        193063           24.39%             1 /  0 / 76
   M7             2077418        338745           16.31%             1 /  0 /  1
   Total          7539707       1943047           25.77%             3 /  1 / 116

.. list-table::
   :header-rows: 1

   * - Global route
     - top-route-4 (65 um band)
     - top-route-5 (corrected, column rows)
     - top-place-7 (corrected, no column rows)
   * - overflow
     - 275,751
     - 1,455
     - 116

Detailed route was not started, since setup after the tree is far from the 5% gate.

Ring station fence (trial, variant ``ring``)
--------------------------------------------

The 992 cells of ``u_ring`` were put in an inclusive region of 50 x 30 um in the band above the column channel
(x = 125 to 175 um, from 1 um above the band's south edge), in a copy of the floorplan script. Global placement
then reached 9.9% and 10.8% overflow before its reverts, against 19.5% to 20% without the fence. Legalization
passed, but detailed placement's improvement stopped::

   [ERROR DPL-0400] Detailed improvement internal error: Unable to assign single height cell to segment.

The region's edges were not on the row and site grid (its south edge 1 um above the band's, which is not a
multiple of the row height), the likely cause. The same three-round global route trial on the legalized database
(``3_5_place_dp-failed.odb``) left 205 overflows, against 2,162 without the fence (M3 124, M5 28, M2 25, M4 11,
M7 9, M6 8). The fence is not in the committed floorplan: it needs its box on the row and site grid and a full
placement to show that detailed placement passes.
