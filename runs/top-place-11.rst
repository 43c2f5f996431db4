The current RTL to global route
===============================

Variant ``rtl7`` took the top at commit effd451 (RTL change 2 merged, hold repair after the tree as in
top-place-10) from synthesis through placement, tree, hold repair, the tree ECO and global route, on four threads
(six for global route), with setup repair after the tree switched off (``TOP_SETUP_REPAIR=0``) to save its hour.
The slice views are those of the routed slice of slice-route-3.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup
     - Setup TNS
     - Worst hold
     - Cells
   * - placed, after the placement repair
     - -56.2 ps
     - -12,437 ps
     - not read
     - not read
   * - tree, before repair
     - -160.2 ps
     - -155,362 ps
     - -73.4 ps (2,958 endpoints)
     - 67,443
   * - after hold repair and legalization
     - -160.4 ps
     - -155,406 ps
     - -32.5 ps
     - 70,919

The tree came out as in rtl2b (the same figures to the hundredth), which again shows that the stages repeat.
Hold repair inserted 3,458 buffers and ended with RSZ-0064 (endpoints left within the 10 ps margin); the
post-tree script took 3,116 s in all. Hold is left at -32.5 ps on scan inputs (the repair's last line names ``u_ingress.g_entry[0].word[203]``
in the new ingress FIFO), the same kind of endpoint that stayed at -5.8 ps in ring7.

Global route ran without overflow after eight extra rounds, in 224 s (pin access 273 s)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1085080        322324           29.71%             0 /  0 /  0
   M3             1399128        530160           37.89%             0 /  0 /  0
   M4             1118946        342944           30.65%             0 /  0 /  0
   M5             1067057        257704           24.15%             0 /  0 /  0
   M6              791595        208838           26.38%             0 /  0 /  0
   M7             2077418        335762           16.16%             0 /  0 /  0
   Total          7539224       1997732           26.50%             0 /  0 /  0
   Total wirelength: 1325787 um, routed nets: 71612

The overflow gate for detailed routing is met. The setup gate (within about 5% of the period after the tree) is
not: setup is -160.4 ps, with the ordering unit's gate enables worst (rtl-change-2, classes of rtl2b). Detailed
route was therefore not started. Setup repair after the tree, which took ring4 from -195.2 to -179.7 ps and its
TNS from -167,381 to -101,457 ps, was not run here. The global-route database stands as the start of the next
routed top.
