Top routed with RTL change 5 and resistance-aware global route
==============================================================

The repaired global-route database of top-place-17 (RTL change 5, commit a327bbd, ``global_route -resistance_aware``
as in the flow of 4b8ba6f, views of slice-route-5) was detail-routed on ten threads with the committed stages
(``do-5_2_route do-5_3_fillcell do-5_route``, then ``do-finish do-gds``). Its sign-off is signoff-top-7.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-9
     - top-route-10
   * - router markers after pass 0, 1, 3 and 5
     - 75,133, 28,772, 11,258, 8,269
     - 71,619, 28,347, 12,255, 8,085
   * - detailed route time, ten threads
     - 4 h 8 min
     - 3 h 12 min
   * - violations traced by sign-off
     - 8,238
     - 8,041
   * - of them at x = 160 to 200 um, y = 300 to 320 um
     - 3,610
     - 1,015
   * - M5 end-of-line keep-out traced
     - 3,559 (router)
     - 3,744
   * - func setup at SS, sign-off
     - -243.4 ps, 4,125 endpoints
     - -200.5 ps, 2,424 endpoints
   * - hold, sign-off
     - -8.5 ps at FF
     - met in every mode and corner
   * - slew pins over 320 ps at SS
     - 582
     - 316
   * - LVS shorts
     - 49
     - 164

Resistance-aware global route brought setup 43 ps closer and hold to closure, and halved the slew misses. The
hotspot over slice 1 shrank to a third, but the total of router markers hardly moved. Most are M5 end-of-line
keep-out at the slices' pin edges. The slice's 633 signal pins are M5 rectangles of 0.024 by 0.4 um every 0.192 um
(every fourth M5 track), and the rule's keep-out reaches the neighbouring tracks at each pin end. Spreading them
needs a new pin plan of the slice, which was not started. The LVS shorts rose from 49 to 164 with the router's
remaining shorts.

The worst setup path is again the crossing from slice 2 to the dispatch header bits (``u_slice2/out_hdr[72]`` to
``tmd_hdr[72]``), the class that ``repair_design`` worsened at global route (top-place-17). The flow now repairs
setup there by sizing after it (top-place-19), which this route does not include.
