Top of RTL change 6 from synthesis to GDS
=========================================

RTL change 6 (the ``SLICE_STATUS`` copies in the counter snapshot, the clamps' isolation registers set by
``rst_n`` and their enable nets kept for the UPF) was laid out with the committed flow of 6ab4703 from synthesis:
``make top-final THREADS=8 ROUTE_THREADS=12``, in the build folder of signoff-slice-5, against the views of that
rebuilt slice. No earlier database was reused, and no ECO was made. Its sign-off is signoff-top-9.

The stages took 2 h 41 min in all (log times): synthesis 4 min, floorplan and placement 12 min, the tree 19 min
with its repair, global route 14 min, the repair stage at global route 17 min, detailed route 1 h 33 min on twelve
threads, and the finishing stages 3 min.

.. code-block:: none

   floorplan: 556 clamp cells, 18 enable nets kept from repair
   clamps: 556 clamps placed in the channel between the slice rows

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-19 / top-route-11 (RTL change 5)
     - top-route-12 (RTL change 6)
   * - setup after the tree (placement parasitics)
     - -83.7 ps
     - -80.2 ps, hold -21.6 ps
   * - setup at global route, before and after the repair stage
     - -98.6 ps, -95.1 ps
     - -79.1 ps, -78.2 ps (TNS -1,350 ps), hold +10.0 ps after it
   * - global-route overflow
     - 0
     - 0
   * - router markers after pass 0 to 5
     - 68,124, 29,016, 28,009, 12,904, 10,167, 8,227
     - 69,643, 29,255, 27,801, 11,672, 8,541, 7,501
   * - detailed route time, twelve threads
     - 3 h 25 min
     - 1 h 33 min (a faster machine)
   * - markers over slice 1's ``in_hdr`` field (x = 160 to 200 um, y = 300 to 320 um)
     - 2,626
     - 2,109
   * - markers over slice 0's ``in_hdr`` field (x = 0 to 60 um, y = 308 to 360 um)
     - 2,531
     - 1,066
   * - M3 shorts with the supply
     - 1,185
     - 1,197

Largest marker classes: M3 shorts 1,518 (1,197 of them with ``VDD`` or ``VSS`` at the strap via stacks), M2 shorts
971, M2 and M4 end-of-line keep-out 843 and 840, M3 end-of-line keep-out 455, M4 shorts 430. The classes and places
are those of top-route-11. The layout was not changed to act on them, so the routing misses stay open with the same
cause: the density of the band's first rows over the ``in_hdr`` pin fields and of the flow table's rows under the
supply via stacks.

The 18 clamp enable nets came through placement, the tree, both repairs and routing unbuffered, and the clamp list
of the routed database finds each of the 556 gates enabled by the net that the UPF names for it.
