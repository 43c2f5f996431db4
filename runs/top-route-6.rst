Routed top on the corrected floorplan
=====================================

The global route of ring2 (top-place-8, flow at commit 87920bf, zero overflow, setup -209.3 ps and hold -218.5 ps
after the tree, hold not repaired) was detail-routed on eleven threads with the flow's six passes, then filled
and streamed to GDS (``do-finish do-gds``). It is the first routed top of the corrected floorplan; its results
were copied to the ``base`` variant for sign-off. The detailed route was started outside the setup gate, to
measure the layout checks that do not depend on timing.

Detailed route
--------------

The flow's hook swapped the whole slice abstract back in before the router (``slice abstract: 4 instances of
ppb_slice ... 717 obstructions``).

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 60,984
     - 35 min
   * - 1
     - 24,256
     - 37 min
   * - 2
     - 23,074
     - 20 min
   * - 3
     - 8,594
     - 15 min
   * - 4
     - 6,261
     - 10 min
   * - 5
     - 5,217
     - 7 min

The whole stage took 7,305 s (peak 25 GB). The violations left after pass 5, from the router's report::

   3836 Lef58EolKeepOut   (3,304 on M5, 129 on M4, 115 on M3, 288 on M2)
   1008 Short
    158 Metal Spacing
    126 Lef58SpacingEndOfLine
     75 Lef58CutSpacingTable
      7 Recheck
      6 Cut Short
      1 Corner Spacing

3,286 of the 3,304 M5 end-of-line keep-out markers lie within 10 um of the north edges of the slices (y = 150 to
160 um and 300 to 310 um), where the top's M5 wires end at the slices' pins. The slice's pins stand on M5 along
its north edge, and the top's wires cannot reach them without breaking the end-of-line keep-out of their
neighbours. Most shorts are signal wires against the ``VDD`` followpin rails on M2 and M3 in the band.

The top-place-7 trial (drt7, six threads, 116 overflows) left 57,627 and 18,098 violations after its first two
passes, which took 48 and 50 minutes.
