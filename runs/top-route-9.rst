Routed top on the signed-off slice
=================================

Variant ``a`` of top-place-15 (RTL change 4, flow of commit 7a40df0, views of slice-route-5) was taken from its
repaired global route through detailed route with the flow's six passes, fill, the final report and GDS, on ten
threads in a work folder of its own. Detailed route was started outside the setup gate: the repair stage had left
-193.0 ps at SS with global-route parasitics and hold at -15.1 ps. It is the first top routed on the views of the
signed-off slice, so the level check can find that slice's GDS in it.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 75,133
     - 57.5 min
   * - 1
     - 28,772
     - 61.8 min
   * - 2
     - 27,226
     - 35.0 min
   * - 3
     - 11,258
     - 33.9 min
   * - 4
     - 9,185
     - 25.4 min
   * - 5
     - 8,269
     - 22.0 min

The stage took 4 h 8 min (peak 25.3 GB), against 66 min on thirteen threads for top-route-8. For its first two
passes it shared the machine with a clock tree, a global route and the landing checks. The router's count after
the last pass, by layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      1      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    108      0     90      0     15      0     19      0
   EOL                  0    123      0     75      0     80      0     16      0      9      0      0
   Metal Spacing        4    109      0    227      0     54      0     20      0     56      0      0
   Recheck              0     44      0     29      0     12      0      2      0      4      0      1
   Short                0    700     29    990      4    396      1     14      0    162      1      5
   eolKeepOut           0    486      0    236      0    529      0   3559      0     59      0      0

The M5 end-of-line keep-out at the slices' pin edges stands as on top-route-8 (3,559 against 3,502). Shorts grew
from 733 to 2,302, on M2 to M4 in the band. The wire is 1,183,746 um. The routed top is in
``runs/ppb_top_routed.png``.

Sign-off traces the same picture (signoff-top-6): 3,610 of its 8,238 violations lie in a 40 by 20 um window at
the band's south edge over the west end of slice 1, where global route had its last horizontal overflow in
top-place-15. Setup after extraction is -243.4 ps at SS against -193.0 ps with global-route parasitics after the
repair stage, and hold at FF is -8.5 ps.
