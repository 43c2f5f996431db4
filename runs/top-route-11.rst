Top routed from top-place-19 on the slice abstract with its pins joined
=======================================================================

The repaired global-route database of top-place-19 (RTL change 5, resistance-aware global route, ring station
region 8 um up the band, setup repair at global route bounded to 500 iterations; flow of eca98bb) was detail-routed
on twelve threads with the committed stages (``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc``, then
``do-finish do-gds``), against the slice abstract of f38b938. Its sign-off is signoff-top-8.

The slice abstract
------------------

Of top-route-10's 8,085 router markers, 3,686 were M5 end-of-line keep-outs between ``inst:u_slice0`` to
``u_slice3`` and a net, each 0.044 um tall at a slice pin's lowest end. The routed slice's abstract
(``scripts/abstract_edge.py``) keeps the exact shapes in a 1 um band below the pins, and on each pin's track one of
them is the slice's own wire of that pin's net, which runs 0.044 um into the pin (for ``out_hdr[9]``: wire
143.077 to 143.824 um, pin 143.78 to 144.18 um). In the abstract that wire was an obstruction, a shape of no net
over the pin's metal, and the router marked it against every wire that landed on the pin. The abstract now writes
that wire into the pin:

   abstract_edge: M5 above 142.78 um: 75 obstructions kept, 631 shapes joined to their pins, 633 pins

Each of the 631 joined shapes was checked against the routed slice's DEF: each lies on an M5 wire of the pin's own
net on that track (the lowest end 0.011 um below the wire, the via's enclosure). Two pins (``rsp_action[35]`` and
``rsp_action[8]``) meet a merged exact shape that spans a second pin's track; that shape stays an obstruction, cut
back to outside the pins' rectangles. No obstruction of the abstract overlaps a pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-10
     - top-route-11
   * - placement and flow
     - top-place-17 (flow of 4b8ba6f)
     - top-place-19 (flow of eca98bb), abstract of f38b938
   * - router markers after pass 0, 1, 2, 3, 4 and 5
     - 71,619, 28,347, 27,665, 12,255, 9,548, 8,085
     - 68,124, 29,016, 28,009, 12,904, 10,167, 8,227
   * - detailed route time
     - 3 h 12 min, ten threads
     - 3 h 25 min, twelve threads (beside the landing checks for the first hour)
   * - M5 end-of-line keep-out at the slices' pins
     - 3,686
     - 0
   * - shorts
     - 1,858
     - 3,492
   * - markers at x = 160 to 200 um, y = 300 to 320 um (slice 1's ``in_hdr`` pins)
     - 1,025
     - 2,626
   * - markers at x = 0 to 60 um, y = 308 to 360 um (slice 0's ``in_hdr`` pins)
     - 1,786
     - 2,531

The joined pins removed the end-of-line class entirely, but the total did not fall: the other classes grew by
about as much, most of them shorts and end-of-line keep-outs on M2 to M4. They gather over the slices' ``in_hdr``
pin fields. Each slice has 262 ``in_hdr``, ``in_l3_off`` and ``in_valid`` pins between 2.1 and 56.6 um from its west
edge, on every fourth M5 track, and the band's first rows above them are packed with their drivers: the 40 by 12
um window above slice 1's field holds 271 BUFx2 and 190 BUFx3 cells in top-route-11. Moving the ring station up the band (top-place-19) freed
those rows of ring cells, and other cells took them. This run changes the placement and the abstract together, so
it does not say how much of the growth each one caused.

Largest classes (router report): M2 shorts 1,233, M3 shorts with the supply 1,185 (the via stacks of the M7
straps, most at x = 30 to 40 um, y = 310 to 350 um and at x = 80 to 90 um, y = 360 to 410 um, in the flow table's
rows; on top-route-10 a 15 by 45 um window at x = 30 um held 59% cell area, most of it the flow table's
multiplexers), M2 end-of-line keep-out 1,077, M4 end-of-line keep-out 948, M4 shorts 504.

What it points to: the routing misses are now a density question at the ``in_hdr`` pin fields and in the flow
table, not the abstract. A next placement should hold the band's first rows over those fields below full density
(partial placement blockage or cell padding) and spread the flow table's rows; neither was run here.
